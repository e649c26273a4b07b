#!/usr/bin/env python3
"""Cell models for netlist simulation, from Liberty"""

import argparse
import gzip
import re
import sys

CELL_PATTERN = re.compile(r"\b([A-Za-z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+)\s+\\?\S+\s*\(")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = CELL_PATTERN.match(line.strip())
                if match:
                    cells.add(match.group(1))
    return cells


def group_body(text, start):
    """Return the text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level_groups(body, kind):
    """Yield (name, body) of the groups of one kind directly inside body."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", body):
        yield match.group(1).strip(), group_body(body, match.end() - 1)


def read_cells(liberty_files, wanted):
    cells = {}
    for path in liberty_files:
        if wanted <= cells.keys():
            break
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin, pin_body in top_level_groups(body, "pin"):
                # Drop the timing and power tables before reading attributes
                head = re.split(r"\b(timing|internal_power)\s*\(", pin_body)[0]
                pins[pin] = {
                    "direction": attribute(head, "direction"),
                    "function": attribute(head, "function"),
                    "state_function": attribute(head, "state_function"),
                    "gate": [key for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                             "clock_gate_test_pin", "clock_gate_out_pin")
                             if re.search(r"\b" + key + r"\s*:\s*true", head)],
                }
            flops = [(names, attribute(ff, "clocked_on"), attribute(ff, "next_state"))
                     for names, ff in top_level_groups(body, "ff")]
            latches = [(names, attribute(latch, "enable"), attribute(latch, "data_in"))
                       for names, latch in top_level_groups(body, "latch")]
            cells[name] = {
                "pins": pins,
                "flops": flops,
                "latches": latches,
                "gating": attribute(body, "clock_gating_integrated_cell"),
            }
        print(f"cell_models: {path.split('/')[-1]}: {len(cells)} of {len(wanted)} cells found so far")
    return cells


def expression(text):
    """Liberty Boolean expression to Verilog."""
    text = re.sub(r"(\w+)'", r"!\1", text.strip())
    words = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "0": "1'b0", "1": "1'b1"}
    tokens = re.findall(r"\w+|[!*&+|^()]", text)
    return " ".join(words.get(token, token) for token in tokens)


def model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, info in pins.items() if info["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    # Integrated clock gate: latch open while the clock is low
    if cell["gating"]:
        role = {}
        for pin, info in pins.items():
            for key in info["gate"]:
                role[key] = pin
        if not cell["gating"].startswith("latch_posedge") or len(role) < 3:
            raise ValueError(f"{name}: clock gate '{cell['gating']}' is not modelled")
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += [
            "  reg open;",
            f"  always @(*) if (!{clock}) open = {enable};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & open;",
            "endmodule",
        ]
        return "\n".join(lines)

    # Internal state of flops and latches
    for names, clocked_on, next_state in cell["flops"]:
        state, inverse = [part.strip() for part in names.split(",")]
        clocked_on = clocked_on.strip()
        edge = f"negedge {clocked_on[1:]}" if clocked_on.startswith("!") else f"posedge {clocked_on}"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= {expression(next_state)};"]
    for names, enable, data in cell["latches"]:
        state, inverse = [part.strip() for part in names.split(",")]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @(*) if ({expression(enable)}) {state} = {expression(data)};"]

    for pin in ports:
        info = pins[pin]
        if info["direction"] != "output":
            continue
        function = info["function"] or info["state_function"]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist)
    print(f"cell_models: {len(wanted)} cell types in {' '.join(args.netlist)}")
    cells = read_cells(args.liberty, wanted)

    # Physical cells carry no logic and get empty modules
    missing = sorted(wanted - cells.keys())
    physical = [name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    unknown = [name for name in missing if name not in physical]
    if unknown:
        print(f"cell_models: FAIL: no Liberty view for {', '.join(unknown[:10])}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("// Cell models from Liberty\n\n")
        for name in sorted(cells):
            handle.write(model(name, cells[name]) + "\n\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")
    print(f"cell_models: {len(cells)} logic and {len(physical)} physical models written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
