#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}
        self.views = {}

    def view(self, name):
        """Loads by net and the driven net of each output pin, with assigns folded in."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        loads = {}
        for instance in module.instances:
            ports = self.modules[instance.master] if instance.master in self.modules else None
            for pin, nets in instance.pins.items():
                if ports is not None and pin in ports.width:
                    names = [f"{pin}[{index}]" for index in pin_range(ports.width[pin])]
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(names, nets):
                    loads.setdefault(root(net), []).append((instance, bit))
        self.views[name] = (root, loads)
        return self.views[name]

    def output_net(self, instance, pin, module_name):
        root, _ = self.view(module_name)
        base, index = split_bit(pin)
        nets = instance.pins.get(base)
        if nets is None:
            raise ChainError(f"{instance.name} has no {base} connection")
        if index is None:
            return root(nets[0])
        master = self.modules.get(instance.master)
        high, low = master.width[base]
        order = list(pin_range((high, low)))
        return root(nets[order.index(index)])

    def next_stop(self, module_name, net, tail):
        """Follow buffers and inverters from net to the next scan input."""
        root, loads = self.view(module_name)
        found = []
        frontier = [(root(net), 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == root(tail):
                found.append(("tail", None, None, parity))
            for instance, pin in loads.get(current, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, parity))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, parity))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((self.output_net(instance, "Y", module_name), parity))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((self.output_net(instance, "Y", module_name), parity ^ 1))
        return found

    def chain(self, module_name, number):
        """(flops, inversions, segments) of chain number, from scan_in to scan_out."""
        key = (module_name, number)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        head = f"scan_in[{number}]"
        tail = f"scan_out[{number}]"
        net = head
        flops = 0
        parity = 0
        segments = []
        visited = set()
        while True:
            stops = self.next_stop(module_name, net, tail)
            if not stops:
                raise ChainError(f"{module_name} chain {number}: broken after {flops} flops, net {net} reaches no scan input")
            if len(stops) > 1:
                names = ", ".join(stop[0] + (f" {stop[1].name}" if stop[1] else "") for stop in stops[:4])
                raise ChainError(f"{module_name} chain {number}: forks after {flops} flops at net {net} ({names})")
            kind, instance, pin, inversions = stops[0]
            parity ^= inversions
            if kind == "tail":
                break
            if instance.name in visited:
                raise ChainError(f"{module_name} chain {number}: loops back to {instance.name}")
            visited.add(instance.name)
            if kind == "flop":
                flops += 1
                parity ^= 1
                net = self.output_net(instance, "QN", module_name)
            else:
                inner = int(split_bit(pin)[1])
                length, inverted, _ = self.chain(instance.master, inner)
                flops += length
                parity ^= inverted
                segments.append(f"{instance.name}/{pin}")
                net = self.output_net(instance, f"scan_out[{inner}]", module_name)
        if tail not in [f"scan_out[{index}]" for index in pin_range(module.width.get("scan_out", (0, 0)))]:
            raise ChainError(f"{module_name} has no port {tail}")
        self.cache[key] = (flops, parity, segments)
        return self.cache[key]


def pin_range(width):
    high, low = width
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def split_bit(pin):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def write_bench_files(out_dir, module, chains, clocks):
    """Chain table and DUT instance for the shift bench."""
    count = len(chains)
    with open(os.path.join(out_dir, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains) + "};\n")
        handle.write(f"localparam int LONGEST = {max(length for length, _ in chains)};\n")
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(f".{port}(scan_enable)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(out_dir, "dut.svh"), "w") as handle:
        handle.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise ChainError(f"no chain lengths in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--recorded", help="chain lengths that the flow recorded for this level, 'chain length' a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"scan_chains: FAIL: no netlist {path}")
            return 1
    modules = netlist.read(args.netlist)
    print(f"scan_chains: read {', '.join(args.netlist)}: modules {', '.join(sorted(modules))}")
    if args.top not in modules:
        print(f"scan_chains: FAIL: no module {args.top}")
        return 1
    module = modules[args.top]
    if "scan_in" not in module.width:
        print(f"scan_chains: FAIL: {args.top} has no scan_in bus")
        return 1
    numbers = sorted(pin_range(module.width["scan_in"]))
    tracer = Tracer(modules)
    chains = []
    failed = False
    for number in numbers:
        try:
            length, parity, segments = tracer.chain(args.top, number)
        except ChainError as error:
            print(f"scan_chains: FAIL: {error}")
            failed = True
            chains.append((0, 0))
            continue
        through = f", through {' '.join(segments)}" if segments else ""
        print(f"scan_chains: chain {number}: {length} flops, {'inverting' if parity else 'not inverting'}{through}")
        chains.append((length, parity))

    if args.recorded:
        try:
            recorded = read_lengths(args.recorded)
        except (OSError, ChainError) as error:
            print(f"scan_chains: FAIL: {error}")
            return 1
        for number, (length, _) in zip(numbers, chains):
            if recorded.get(number) != length:
                print(f"scan_chains: FAIL: chain {number} holds {length} flops, the flow recorded {recorded.get(number)}")
                failed = True
        print(f"scan_chains: compared with the lengths recorded in {args.recorded}")

    if failed:
        return 1
    os.makedirs(args.out, exist_ok=True)
    write_bench_files(args.out, module, chains, args.clocks)
    print(f"scan_chains: {len(chains)} chains, {sum(length for length, _ in chains)} flops, "
          f"longest {max(length for length, _ in chains)}; bench files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
