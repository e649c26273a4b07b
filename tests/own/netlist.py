"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, path):
        self.stream = tokens(path)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, "")
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}'")
        return token

    def statement(self):
        """The tokens up to the next semicolon."""
        words = []
        while self.peek() not in (";", ""):
            words.append(self.take())
        self.take(";")
        return words


def bits(module, name):
    """Bit net names of a whole net, most significant first."""
    if name not in module.width:
        return [name]
    high, low = module.width[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(module, words):
    """Bit net names of a connection, most significant first. Constants become '0' and '1'."""
    result = []
    position = 0

    def one():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            inner = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                inner += one()
            position += 1
            return inner
        position += 1
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
            digits = value[value.lower().index(base) + 1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            count = int(size) if size else 32
            return [str((number >> index) & 1) for index in range(count - 1, -1, -1)]
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{word}[{high}]"]
        return bits(module, word)

    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        result += one()
    return result


def read(paths):
    """Return {module name: Module} of every module in the files."""
    modules = {}
    for path in paths:
        reader = Reader(path)
        while reader.peek():
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            header = reader.statement()
            module.ports = [word for word in header if re.match(r"[A-Za-z_]", word)]
            while reader.peek() not in ("endmodule", ""):
                words = reader.statement()
                if not words:
                    continue
                head = words[0]
                if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                    names = words[1:]
                    width = None
                    if names and names[0] == "[":
                        width = (int(names[1]), int(names[3]))
                        names = names[5:]
                    for name in names:
                        if name == ",":
                            continue
                        if head in ("input", "output", "inout"):
                            module.direction[name] = head
                        if width:
                            module.width[name] = width
                elif head == "assign":
                    split = words.index("=")
                    left = expression(module, words[1:split])
                    right = expression(module, words[split + 1:])
                    module.aliases += list(zip(left, right))
                else:
                    instance = Instance(head, words[1])
                    position = 3
                    while position < len(words):
                        if words[position] == ".":
                            pin = words[position + 1]
                            depth = 0
                            end = position + 2
                            while True:
                                if words[end] == "(":
                                    depth += 1
                                elif words[end] == ")":
                                    depth -= 1
                                    if depth == 0:
                                        break
                                end += 1
                            instance.pins[pin] = expression(module, words[position + 3:end])
                            position = end + 1
                        else:
                            position += 1
                    module.instances.append(instance)
            reader.take()
            modules[module.name] = module
    return modules
