#!/usr/bin/env python3
"""Layout targets of the specification"""

import argparse
import gzip
import json
import os
import re
import sys


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef(paths):
    """{macro: (width, height, class)} and {site: (width, height)} in microns."""
    macros = {}
    sites = {}
    for path in paths:
        kind = name = None
        shape = {}
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                kind, name, shape = words[0], words[1], {"class": []}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                if "size" in shape:
                    if kind == "MACRO":
                        macros[name] = (*shape["size"], shape["class"])
                    else:
                        sites[name] = shape["size"]
                name = None
            elif words[0] == "SIZE" and len(words) >= 4 and "size" not in shape:
                shape["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not shape["class"]:
                shape["class"] = [word for word in words[1:] if word != ";"]
    return macros, sites


def read_def(path):
    """Units, rows and placed components of a DEF."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path} gives no distance units")
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)))
            for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)",
                                     text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        components.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)),
                           int(match.group(4)), match.group(5)))
    return int(units.group(1)), rows, components


def footprint(size, orientation):
    width, height = size[0], size[1]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def utilization(args):
    """Share of the core that cells and macros take, fill left out."""
    units, rows, components = read_def(args.def_file)
    macros, sites = read_lef(args.lef)
    print(f"utilization: {args.def_file}: {len(components)} placed components, {len(rows)} rows")
    if not rows:
        raise CheckError(f"{args.def_file} has no rows")

    # Core: the box round the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up in rows:
        if site not in sites:
            raise CheckError(f"no LEF size for site {site}")
        width, height = sites[site]
        left, bottom = min(left, x / units), min(bottom, y / units)
        right, top = max(right, x / units + across * width), max(top, y / units + up * height)
    core = (right - left) * (top - bottom)

    cell_area = macro_area = 0.0
    cells = fill = 0
    missing = set()
    for _, master, _, _, _ in components:
        if master not in macros:
            missing.add(master)
            continue
        width, height, kind = macros[master]
        if kind[:1] == ["BLOCK"]:
            macro_area += width * height
        elif kind[:2] == ["CORE", "SPACER"]:
            fill += 1
        else:
            cells += 1
            cell_area += width * height
    if missing:
        raise CheckError(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    share = 100 * (cell_area + macro_area) / core
    print(f"utilization: core {right - left:.3f} x {top - bottom:.3f} um = {core:.1f} um2")
    print(f"utilization: {cells} cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, {fill} fill cells left out")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    print(f"utilization: {share:.1f}% of the core, target {args.target:g}% +- {args.tolerance:g} points")
    if not low <= share <= high:
        raise CheckError(f"{share:.1f}% lies outside {low:g}% to {high:g}%")


def channels(args):
    """Gap from each partition to its nearest neighbour partition."""
    units, _, components = read_def(args.def_file)
    macros, _ = read_lef(args.lef)
    boxes = {}
    for name, master, x, y, orientation in components:
        if master != args.master:
            continue
        if master not in macros:
            raise CheckError(f"no LEF size for {master}")
        width, height = footprint(macros[master], orientation)
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    print(f"channels: {args.def_file}: {len(boxes)} instances of {args.master}: {', '.join(sorted(boxes))}")
    if len(boxes) < 2:
        raise CheckError(f"fewer than two {args.master} instances placed")

    # Facing edges overlap along one axis; the gap is measured along the other
    wrong = []
    for name, box in sorted(boxes.items()):
        nearest = None
        for other, facing in boxes.items():
            if other == name:
                continue
            overlap_x = min(box[2], facing[2]) - max(box[0], facing[0])
            overlap_y = min(box[3], facing[3]) - max(box[1], facing[1])
            if overlap_x > 0 and overlap_y > 0:
                raise CheckError(f"{name} overlaps {other}")
            if overlap_x > 0:
                gap = max(facing[1] - box[3], box[1] - facing[3])
            elif overlap_y > 0:
                gap = max(facing[0] - box[2], box[0] - facing[2])
            else:
                continue
            if nearest is None or gap < nearest[0]:
                nearest = (gap, other)
        if nearest is None:
            raise CheckError(f"{name} faces no other partition")
        gap, other = nearest
        print(f"channels: {name} to {other}: {gap:.3f} um (at most {args.limit:g})")
        if gap > args.limit:
            wrong.append(f"{name} to {other} {gap:.3f} um")
    if wrong:
        raise CheckError(f"channels wider than {args.limit:g} um: {'; '.join(wrong)}")


def threshold(args):
    """Share of SLVT cells in a level's netlist."""
    text = read_text(args.netlist)
    counts = {"R": 0, "L": 0, "SL": 0}
    for match in re.finditer(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s", text, re.M):
        if re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"no standard cells in {args.netlist}")
    share = 100 * counts["SL"] / total
    print(f"threshold: {args.netlist}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"threshold: SLVT {share:.1f}% of the cells (at most {args.limit:g}%)")
    if share > args.limit:
        raise CheckError(f"SLVT takes {share:.1f}% of the cells, more than {args.limit:g}%")


def ir_drop(args):
    """Static drop from the sign-off report of a level."""
    if not os.path.isfile(args.report):
        raise CheckError(f"no IR report: {args.report} does not exist")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"no IR report: {args.report} is not JSON ({error})")
    print(f"ir: {args.report}: run of {report.get('name')}, verdict {report.get('verdict')}")
    if args.level and report.get("top") not in (None, args.level):
        raise CheckError(f"{args.report} is a run of {report.get('top')}, not {args.level}")
    check = (report.get("checks") or {}).get("ir")
    if not check:
        raise CheckError(f"no IR report: {args.report} has no ir check")
    for item in check.get("items", []):
        print(f"ir: {item.get('name')}: {item.get('status')}: {item.get('text', '')[:160]}")
    figure = (check.get("figures") or {}).get("ir_drop_pct")
    if not figure or not isinstance(figure.get("value"), (int, float)):
        raise CheckError(f"no IR report: the ir check ended '{check.get('status')}' without a drop figure")
    drop = figure["value"]
    print(f"ir: worst static drop {drop:.3f}% of the supply (at most {args.limit:g}%)")
    if drop > args.limit:
        raise CheckError(f"static drop {drop:.3f}% exceeds {args.limit:g}%")


def latency(args):
    """The testbench's latency run passed, with its beam latencies checked."""
    text = read_text(args.log)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    print(f"latency: {args.log}: {len(lines)} lines")
    if not any(re.search(r"\blatency: start\b", line) for line in lines):
        raise CheckError("the log is not of the latency run")
    checked = [int(match.group(1)) for line in lines
               for match in [re.search(r"latency: (\d+) beam latencies checked", line)] if match]
    if not checked or checked[-1] == 0:
        raise CheckError("the run checked no beam latency")
    print(f"latency: {checked[-1]} beam latencies checked against the step rule")
    errors = [line for line in lines if re.search(r"\bERROR\b|%Error|Assertion failed|BENCH FAIL", line)]
    for line in errors[:5]:
        print(f"latency: {line}")
    if errors:
        raise CheckError(f"{len(errors)} error lines in the run")
    if not lines or lines[-1].strip() != "BENCH PASS":
        raise CheckError(f"the run ends with '{lines[-1].strip() if lines else ''}', not BENCH PASS")
    print("latency: BENCH PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--target", type=float, default=54.0)
    # Allow 3 points either way. The core was sized for 54% with an estimate of about 1,100 um2 of hold buffers,
    # 6 points of the core, and the count that repair really needs is known only after routing.
    command.add_argument("--tolerance", type=float, default=3.0)

    command = commands.add_parser("channels")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--master", required=True)
    command.add_argument("--limit", type=float, required=True)

    command = commands.add_parser("threshold")
    command.add_argument("--netlist", required=True)
    command.add_argument("--limit", type=float, required=True)

    command = commands.add_parser("ir")
    command.add_argument("--report", required=True)
    command.add_argument("--level")
    command.add_argument("--limit", type=float, required=True)

    command = commands.add_parser("latency")
    command.add_argument("--log", required=True)

    args = parser.parse_args()
    run = {"utilization": utilization, "channels": channels, "threshold": threshold, "ir": ir_drop,
           "latency": latency}[args.command]
    try:
        run(args)
    except CheckError as error:
        print(f"{args.command}: FAIL: {error}")
        return 1
    print(f"{args.command}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
