import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--count", action="append", default=[], help="CELL=N, placements of CELL under the top")
parser.add_argument("gds")
options = parser.parse_args()
prefix = "handoff_check:"


def unexpected(kind, value, trace):
    print(f"{prefix} FAIL gds: {kind.__name__}: {value}")


sys.excepthook = unexpected


def fail(message):
    print(f"{prefix} FAIL gds: {message}")
    sys.exit(1)


if not os.path.isfile(options.gds):
    fail(f"{options.gds} is missing")
try:
    import klayout.db as db
    layout = db.Layout()
    layout.read(options.gds)
except Exception as error:
    fail(f"{options.gds} does not read: {error}")

problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [options.top]:
    fail(f"top cells {tops}, expected {options.top} alone")
top = layout.cell(options.top)

# placements of every cell under the top, arrays counted by their size
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    if index not in placements:
        placements[index] = 0
    count = placements[index]
    if count == 0:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * instance.size()

for entry in options.count:
    name, expected = entry.split("=")
    found = placements.get(layout.cell_by_name(name), 0) if layout.has_cell(name) else 0
    if found != int(expected):
        problems.append(f"{found} placements of {name}, expected {expected}")
    else:
        print(f"{prefix} PASS gds: {options.gds}: {found} placements of {name}")

# a placed cell without a shape or a child is a hole in the layout
empty = sorted(layout.cell(index).name for index, count in placements.items()
               if count > 0 and layout.cell(index).is_empty())
if empty:
    problems.append(f"{len(empty)} placed cells are empty ({' '.join(empty[:5])})")
else:
    print(f"{prefix} PASS gds: {options.gds}: no placed cell is empty, "
          f"{sum(1 for count in placements.values() if count > 0)} cells placed")

for problem in problems:
    print(f"{prefix} FAIL gds: {options.gds}: {problem}")
sys.exit(1 if problems else 0)
