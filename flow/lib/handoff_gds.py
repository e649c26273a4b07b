# GDS read-back
#
# Run with klayout -zz -r, with gds, top, lef, macro and results given by -rd, and layout_def for a level that holds
# the macro.

import re
import sys

import pya

# DEF orientation to KLayout's fixed transformation
ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270", "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}


def record(result, detail):
    with open(results, "a") as handle:
        handle.write(f"{gds}\t{result}\t{detail}\n")
    print(f"readback gds: {gds}: {result}, {detail}")


def lef_size(path, name):
    text = open(path).read()
    found = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        raise RuntimeError(f"no size of {name} in {path}")
    return float(found.group(1)), float(found.group(2))


def def_placements(path, master):
    """Die area and each placement of master, in microns."""
    units = 1000.0
    die = None
    placements = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = pattern.match(line)
                if found:
                    name, x, y, orient = found.groups()
                    placements.append((name, float(x) / units, float(y) / units, orient))
    return die, placements


def close(a, b):
    return abs(a - b) < 0.001


def check():
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        record("FAIL", f"top cells {tops}, not {top} alone")
        return 1
    cell = layout.cell(top)
    box = cell.dbbox()
    width, height = lef_size(lef, macro)
    placed_in = globals().get("layout_def", "")

    # Partition alone: its outline is the LEF's
    if not placed_in:
        if not (close(box.left, 0) and close(box.bottom, 0) and close(box.right, width) and close(box.top, height)):
            record("FAIL", f"{top} spans {box}, the LEF gives {width} x {height} um")
            return 1
        record("pass", f"top cell {top}, {box.width():.3f} x {box.height():.3f} um as in the LEF, {layout.cells()} cells")
        return 0

    # Top: the die and each placement of the partition as the layout has them
    die, placements = def_placements(placed_in, macro)
    if die is None or not all(close(a, b) for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
        record("FAIL", f"{top} spans {box}, the die is {die}")
        return 1
    block_cell = layout.cell(macro)
    if block_cell is None:
        record("FAIL", f"no cell {macro} in the GDS")
        return 1
    block_box = block_cell.dbbox()
    if not (close(block_box.width(), width) and close(block_box.height(), height)):
        record("FAIL", f"{macro} is {block_box.width()} x {block_box.height()} um, the LEF gives {width} x {height}")
        return 1
    found = []
    for instance in cell.each_inst():
        if instance.cell.name == macro:
            found.append((str(instance.dcplx_trans).split()[0], instance.dbbox()))
    missing = []
    for name, x, y, orient in placements:
        matches = [1 for code, placed in found
                   if code == ORIENTATIONS.get(orient) and close(placed.left, x) and close(placed.bottom, y)]
        if not matches:
            missing.append(f"{name} {orient} at ({x}, {y})")
    if len(found) != len(placements) or missing or not placements:
        record("FAIL", f"{len(found)} {macro} instances in the GDS for {len(placements)} in the layout; not found: {missing}")
        return 1
    where = ", ".join(f"{name} {orient} ({x:.3f}, {y:.3f})" for name, x, y, orient in placements)
    record("pass", f"top cell {top}, die {box.width():.3f} x {box.height():.3f} um, {len(found)} {macro} as placed: {where}")
    return 0


try:
    status = check()
except Exception as error:
    record("FAIL", f"could not be read: {error}")
    status = 1
sys.exit(status)
