import argparse
import csv
import hashlib
import io
import os
import sys

NOTES = {
    "eq_slice/eq_slice.gds": "as streamed by the flow; its two fakeram7_64x256 cells are empty, since the kit has no layout for the SRAM",
    "eq_slice/eq_slice.lef": "pins on the spine-facing (left) edge, M1 to M6 closed over the outline, VDD and VSS on M6",
    "eq_slice/eq_slice.v": "final netlist with scan chains",
    "kokako_eq/kokako_eq.v": "final netlist with scan chains; instantiates eq_slice",
    "kokako_eq/eq_slice.v": "final netlist of the slice with scan chains",
    "kokako_eq/kokako_eq.f": "netlist files in reading order",
    "kokako_eq/kokako_eq.spef": "top nets only; each eq_slice instance takes eq_slice.spef at its own path",
    "kokako_eq/kokako_eq.gds": "one top cell kokako_eq with eight eq_slice and seventeen fakeram7_64x256. "
        "The kit has no layout for fakeram7_64x256, so its cell is an abstract drawn from the kit's LEF: "
        "outline on 100/0, pins on their metal layers (datatype 0 and pin datatype 251, names on datatype 2), "
        "obstructions on metal blockage datatype 4",
    "kokako_eq/kokako_eq.lef": "signal pins on M5; VDD and VSS with one M9 port a bump pad (the strap pieces under the 16 um pad); "
        "M1 to M9 closed over the outline except the 20 x 20 um monitor keep-out at the south-west corner; nothing on the bump layer",
}
for level in ("eq_slice", "kokako_eq"):
    for corner in ("ss", "tt", "ff"):
        for mode in ("func", "shift"):
            NOTES[f"{level}/{level}_{mode}_{corner}.sdc"] = (
                f"plain constraints, {mode} mode, {corner.upper()} corner: port budgets from the named register clock pin "
                "nearest the mean clock arrival at this corner; generated, reads with nothing else sourced")
            view = f"{level}/{level}{'_shift' if mode == 'shift' else ''}_{corner}.lib"
            note = f"{corner.upper()} corner, {mode} mode, written with this corner alone loaded and without set_driving_cell"
            if level == "eq_slice" and mode == "func":
                note += ", as the flow wrote it"
            else:
                note += "; inputs of a gate that share a net timed one by one"
            if level == "kokako_eq":
                note += (f"; slices from eq_slice{'_shift' if mode == 'shift' else ''}_{corner}.lib; "
                         "no arc at the asynchronous reset inputs rst_n and hresetn")
            NOTES[view] = note


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("entries", nargs="+", help="TARGET:PATH:SOURCE")
options = parser.parse_args()

text = io.StringIO()
writer = csv.writer(text, lineterminator="\n")
writer.writerow(["file", "target", "commit", "sha256", "source", "note"])
for entry in options.entries:
    target, path, source = entry.split(":", 2)
    if not os.path.isfile(path):
        sys.exit(f"handoff: {path} is missing")
    name = os.path.relpath(path, options.root)
    writer.writerow([name, target, options.commit, digest(path), source, NOTES.get(name, "")])

old = open(options.out).read() if os.path.isfile(options.out) else None
if old != text.getvalue():
    with open(options.out, "w") as file:
        file.write(text.getvalue())
    print(f"handoff: {options.out} written, {len(options.entries)} files at {options.commit}")
