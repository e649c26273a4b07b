# Hand-off tables and manifest

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def source_commit(judged):
    """Newest commit whose committed inputs are the ones a sign-off run read, and the commits since that change them."""
    paths = [path for path in judged if not path.startswith("build/")]
    later = []
    for commit in git("log", "--format=%h", "--", *paths).split():
        blobs = subprocess.run(["git", "cat-file", "--batch"], input="".join(f"{commit}:{path}\n" for path in paths).encode(),
                               capture_output=True, check=True).stdout
        found = []
        while blobs:
            header, _, blobs = blobs.partition(b"\n")
            if header.endswith(b"missing"):
                found.append(None)
                continue
            size = int(header.split()[2])
            found.append(hashlib.sha256(blobs[:size]).hexdigest())
            blobs = blobs[size + 1:]
        if found == [judged[path] for path in paths]:
            return commit, later
        later.append(commit)
    return None, later


def record(results, view, result, detail):
    with open(results, "a") as handle:
        handle.write(f"{view}\t{result}\t{detail}\n")
    print(f"handoff: {view}: {result}, {detail}")


def pairs(values):
    return [value.split("=", 1) for value in values]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# Files of a sign-off run that the hand-off keeps
KEPT = ["report.json", "bench/run.test=workload.log", "power/power.tcl"]


def keep_run(run, keep):
    """Copy the kept files of a run, and the activity file that its power run annotated."""
    for part in KEPT:
        os.makedirs(os.path.dirname(os.path.join(keep, part)), exist_ok=True)
        shutil.copyfile(os.path.join(run, part), os.path.join(keep, part))
    found = re.search(r'^set ::so::annotate "([^"]+)"', open(os.path.join(keep, "power", "power.tcl")).read(), re.M)
    if not found or not os.path.realpath(found.group(1)).startswith(os.path.realpath(run) + os.sep):
        raise OSError(f"the power run of {run} names no activity file of its own")
    shutil.copyfile(found.group(1), os.path.join(keep, "activity.tcl"))
    json.dump({"run": run, "activity": found.group(1)}, open(os.path.join(keep, "kept.json"), "w"))


# Check a sign-off run against the sources and against the copies of what it judged
def inputs(arguments):
    name = arguments.run
    faults = []
    report_path = os.path.join(arguments.run, "report.json")
    if arguments.keep:
        try:
            keep_run(arguments.run, arguments.keep)
            report_path = os.path.join(arguments.keep, "report.json")
        except OSError as error:
            print(f"handoff: sign-off run {name}: could not be kept: {error}")
            return 1
    report = json.load(open(report_path))
    if report.get("verdict") != "PASS":
        faults.append(f"its verdict is {report.get('verdict')}, not PASS")
    judged = report.get("inputs", {})
    copies = 0
    for original, copy in pairs(arguments.copy):
        if original not in judged:
            faults.append(f"{original} is not among the files it judged")
        elif sha256(copy) != judged[original]:
            faults.append(f"{original} differs from the file it judged")
        else:
            copies += 1
    committed = [path for path in judged if not path.startswith("build/")]
    changed = [path for path in committed if not os.path.isfile(path) or sha256(path) != judged[path]]
    if changed:
        sources, later = source_commit(judged)
        since = f" (it read them as at {sources}; changed in {', '.join(reversed(later))})" if later else ""
        faults.append(f"{len(changed)} of the files it read have changed since, such as {', '.join(changed[:3])}{since}")
    if faults:
        for fault in faults:
            print(f"handoff: sign-off run {name}: {fault}")
        print("handoff: only what sign-off judged is handed off; run 'make signoff' first")
        return 1
    print(f"handoff: sign-off run {name}: PASS, {len(committed)} committed files and {copies} copies as it read them")
    return 0


# Sustained-workload figures with their run, and the activity that power was computed from
def workload(arguments):
    os.makedirs(arguments.out_dir, exist_ok=True)
    rows = []
    notes = []
    failed = 0
    for level, keep in pairs(arguments.run):
        kept = json.load(open(os.path.join(keep, "kept.json")))
        folder = kept["run"]
        report = json.load(open(os.path.join(keep, "report.json")))
        log = os.path.join(keep, "bench", "run.test=workload.log")
        printed = dict(re.findall(r"^FIGURE (\S+) (\S+)$", open(log).read(), re.M))
        sources, later = source_commit(report["inputs"])
        if sources is None:
            print(f"handoff: {level}: no commit holds the sources that {folder} read")
            failed = 1
            continue
        if later:
            notes.append(f"The sources of {folder} have changed since {sources}, in {', '.join(reversed(later))}.")
        for figure in ("beam_msps", "pixel_ppc"):
            value = report["figures"].get(f"bench_{figure}")
            if value is None or printed.get(figure) is None or float(printed[figure]) != float(value):
                print(f"handoff: {level} {figure}: the report gives {value}, the bench log {printed.get(figure)}")
                failed = 1
                continue
            recorded = git("log", "-1", "--format=%h", f"-G^{level},bench_{figure},", "--", "runs/signoff.csv") or "not recorded"
            rows.append([figure, value, level, f"{folder}, run test=workload", sources, recorded])

        view = os.path.join(arguments.out_dir, f"{level}_activity.tcl")
        shutil.copyfile(os.path.join(keep, "activity.tcl"), view)
        entries = sum(1 for line in open(view) if line.startswith("set "))
        power = report["figures"].get("power_mw")
        record(arguments.results, view, "pass",
               f"{kept['activity']}, which the power run of {folder} annotated, {entries} signals, {power:.1f} mW")

    out = os.path.join(arguments.out_dir, "figures.txt")
    lines = ["Sustained workload", "", "Figures of the bench's workload run in the whole sign-off. The sources column",
             "gives the newest commit that holds the files the run read, as the run read",
             "them, and the last column the commit that recorded the figure in",
             "runs/signoff.csv.", ""]
    lines += table(["Figure", "Value", "Level", "Run", "Sources", "Recorded"], rows)
    lines += [""] + notes if notes else []
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed or len(rows) != 2 * len(arguments.run):
        record(arguments.results, out, "FAIL", "a figure is missing or disagrees with its bench log")
        return 1
    record(arguments.results, out, "pass", f"{len(rows)} figures, each equal in report.json and the bench log")
    return 0


DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\] -(min|max)"
                   r"(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]")


def def_placements(path, master):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:PLACED|FIXED)\s+\([^)]*\)\s+(\w+)")
    placements = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            found = pattern.match(line)
            if found:
                placements[found.group(1)] = found.group(2)
    return placements


# Port budgets of the partition, from its stand-alone SDC and the flat timing of each placement
def budgets(arguments):
    rows = []
    references = {}
    ports = 0
    faults = []
    for key, sdc in pairs(arguments.sdc):
        mode, corner = key.split("/")
        delays = {}
        for line in open(sdc):
            found = DELAY.match(line)
            if found:
                direction, value, clock, side, pin, port = found.groups()
                entry = delays.setdefault((direction, port), {"clock": clock})
                entry[side] = value
                references.setdefault((mode, corner, clock), set()).add(pin or "none")
        groups = {}
        for (direction, port), entry in delays.items():
            group = (direction, entry["clock"], entry.get("max", "none"), entry.get("min", "none"))
            groups[group] = groups.get(group, 0) + 1
        mode_rows = [[mode, direction, count, late, early, clock]
                     for (direction, clock, late, early), count in sorted(groups.items())]
        earlier = [row for row in rows if row[0] == mode]
        if not earlier:
            rows += mode_rows
        elif earlier != mode_rows:
            faults.append(f"the {corner} SDC of {mode} sets other budgets than the first corner's")
        ports = max(ports, len(delays))

    placements = def_placements(arguments.layout_def, arguments.master)
    slacks = {}
    for corner, log in pairs(arguments.flat_log):
        for instance, setup, hold in re.findall(r": (\S+) pins:\s+setup (\S+) ps.*?hold (\S+) ps", open(log).read()):
            slacks.setdefault(instance, {})[corner] = (setup, hold)
    placement_rows = []
    for instance in arguments.partitions.split():
        slow = slacks.get(instance, {}).get("slow")
        fast = slacks.get(instance, {}).get("fast")
        if instance not in placements or slow is None or fast is None:
            record(arguments.results, arguments.out, "FAIL", f"no placement or flat timing of {instance}")
            return 1
        placement_rows.append([instance, placements[instance], f"{float(slow[0]):+.1f}", f"{float(fast[1]):+.1f}"])

    lines = [f"{arguments.master} port budgets", "",
             "Every port is registered on both sides of the partition's edge, so the spine",
             "takes half the period in each direction. Each mode has one SDC a corner, and",
             "its delays count from the clock arrival at the register nearest the",
             "partition's mean arrival at that corner.", ""]
    lines += table(["Mode", "Direction", "Port bits", "Max (ps)", "Min (ps)", "Clock"], rows)
    lines += [""]
    for (mode, corner, clock), pins in sorted(references.items()):
        lines.append(f"Reference in {mode} at {corner}: {', '.join(sorted(pins))} ({clock})")
    lines += ["", "The flat timing of each placement gives the worst slack through the partition's",
              "pins, setup at the slow corner and hold at the fast corner, in the functional mode.", ""]
    lines += table(["Placement", "Orientation", "Setup (ps)", "Hold (ps)"], placement_rows)
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    negative = [row[0] for row in placement_rows if float(row[2]) < 0 or float(row[3]) < 0]
    missing = [pins for pins in references.values() if "none" in pins] + [row for row in rows if "none" in row]
    if negative:
        faults.append(f"negative slack at {', '.join(negative)}")
    if missing or not rows:
        faults.append("a budget without reference")
    if faults:
        record(arguments.results, arguments.out, "FAIL", "; ".join(faults))
        return 1
    record(arguments.results, arguments.out, "pass",
           f"{ports} ports in {len(rows)} groups, held in all {len(placement_rows)} placements")
    return 0


FLAT_FIGURE = re.compile(r"^(?:flat_timing \S+ \S+: )?(\S+)\s+(\S+)\s+(setup|hold)\s+WNS\s+(\S+) ps\s+TNS\s+(\S+) ps",
                         re.M)


# Results of the flat timing runs, for their reports, against the own check's figures
def timing(arguments):
    failed = 0
    for report, log in pairs(arguments.report):
        text = open(log).read() if os.path.isfile(log) else ""
        corner, mode, check = re.match(r"(\w+)_(\w+)_(setup|hold)\.txt$", os.path.basename(report)).groups()
        figure = next((found for found in FLAT_FIGURE.findall(text) if found[:3] == (corner, mode, check)), None)
        own_path = os.path.join(arguments.own, f"{corner}_{mode}.txt")
        own_text = open(own_path).read() if os.path.isfile(own_path) else ""
        own = next((found for found in FLAT_FIGURE.findall(own_text) if found[:3] == (corner, mode, check)), None)
        if not (re.search(r"^flat_timing \S+ \S+: pass$", text, re.M) and os.path.isfile(report) and figure):
            record(arguments.results, report, "FAIL", f"flat_timing.tcl did not pass, see {log}")
            failed = 1
        elif own is None:
            record(arguments.results, report, "FAIL",
                   f"no {corner} {mode} {check} figure of the own check in {own_path}")
            failed = 1
        elif abs(float(figure[3]) - float(own[3])) > arguments.tolerance:
            record(arguments.results, report, "FAIL", f"{corner} {mode} {check} WNS {figure[3]} ps, "
                   f"but the own flat timing check reads {own[3]} ps")
            failed = 1
        else:
            record(arguments.results, report, "pass", f"flat_timing.tcl: {corner} {mode} {check} WNS {figure[3]} ps "
                   f"TNS {figure[4]} ps, as the own flat timing check reads")
    return failed


# The manifest, and the verdict of the whole hand-off
def manifest(arguments):
    results = {}
    for name in sorted(os.listdir(arguments.results)):
        for line in open(os.path.join(arguments.results, name)):
            parts = line.rstrip("\n").split("\t")
            if len(parts) == 3:
                results.setdefault(os.path.normpath(parts[0]), []).append((parts[1], parts[2]))
    rows = []
    faults = []
    for view in arguments.view:
        key = os.path.normpath(view)
        size = os.path.getsize(view) if os.path.isfile(view) else 0
        found = results.get(key, [])
        if not size:
            verdict = "FAIL: missing or empty"
        elif not found:
            verdict = "FAIL: no read-back result"
        elif any(result != "pass" for result, _ in found):
            verdict = "FAIL: " + "; ".join(detail for result, detail in found if result != "pass")
        else:
            details = []
            for _, detail in found:
                if detail not in details:
                    details.append(detail)
            verdict = "pass: " + "; ".join(details)
        if not verdict.startswith("pass"):
            faults.append(view)
        rows.append((os.path.relpath(view, arguments.root), f"{size:,}", verdict))

    head = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--", "flow", "constraints", "tools", "tests/own").splitlines()
    if changed:
        head += f", with {len(changed)} files under flow, constraints, tools and tests/own not committed"
    lines = ["Hylia-BF hand-off", "",
             f"Written by make handoff at commit {head},",
             f"from {', '.join(arguments.source[:-1])} and {arguments.source[-1]}.",
             "ASAP7's extraction rules hold one RC corner, so the three SPEF files of a level",
             "are one extraction. The last column gives each view's read-back, with the",
             "slack that the integrator's timing tool reads on it.", ""]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'View'.ljust(width)}  {'Bytes':>13}  Read back")
    lines += [f"{name.ljust(width)}  {size:>13}  {verdict}" for name, size, verdict in rows]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    if faults:
        print(f"handoff: FAIL: {len(faults)} of {len(rows)} views failed: {' '.join(faults)}")
        return 1
    print(f"handoff: all {len(rows)} views present and read back, manifest in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("inputs")
    command.add_argument("--run", required=True, help="sign-off folder")
    command.add_argument("--keep", help="folder for the kept files of the run")
    command.add_argument("--copy", nargs="*", default=[], help="ORIGINAL=COPY")
    command = commands.add_parser("workload")
    command.add_argument("--run", nargs="+", required=True, help="LEVEL=KEPT_FOLDER")
    command.add_argument("--out-dir", required=True)
    command.add_argument("--results", required=True)
    command = commands.add_parser("budgets")
    command.add_argument("--sdc", nargs="+", required=True, help="MODE=SDC")
    command.add_argument("--flat-log", nargs="+", required=True, help="CORNER=LOG")
    command.add_argument("--layout-def", required=True)
    command.add_argument("--master", required=True)
    command.add_argument("--partitions", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--results", required=True)
    command = commands.add_parser("timing")
    command.add_argument("--report", nargs="+", required=True, help="REPORT=LOG")
    command.add_argument("--own", required=True, help="folder of the own flat timing results")
    command.add_argument("--tolerance", type=float, default=0.1, help="ps")
    command.add_argument("--results", required=True)
    command = commands.add_parser("manifest")
    command.add_argument("--view", nargs="+", required=True)
    command.add_argument("--results", required=True, help="folder of read-back results")
    command.add_argument("--source", nargs="+", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return globals()[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
