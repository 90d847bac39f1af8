import argparse
import re
import sys

import klayout.db as db

# the kit's layer properties give each metal's blockage as datatype 4
BLOCKAGE_DATATYPE = 4


def layer_map(tech):
    text = open(tech).read()
    section = text[text.index("<lefdef>"):text.index("</lefdef>")]
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", section)}


def read_macro(path, name):
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    in_obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions.append((layer, box))
            elif pin is not None:
                pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
    if size is None:
        sys.exit(f"sram_abstract_gds: no MACRO {name} with a SIZE in {path}")
    return size, pins, obstructions


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("input")
parser.add_argument("output")
options = parser.parse_args()

layers = layer_map(options.tech)
size, pins, obstructions = read_macro(options.lef, options.cell)

layout = db.Layout()
layout.read(options.input)
if not layout.has_cell(options.cell):
    sys.exit(f"sram_abstract_gds: {options.input} has no cell {options.cell}")
cell = layout.cell(options.cell)
if not cell.is_empty():
    sys.exit(f"sram_abstract_gds: {options.cell} in {options.input} already has a layout")


def index(name, datatype=None):
    if name not in layers:
        sys.exit(f"sram_abstract_gds: the layer map has no {name}")
    number, default = layers[name]
    return layout.layer(number, default if datatype is None else datatype)


def box(values):
    return db.DBox(*values)


# outline
cell.shapes(index("BOUNDARY")).insert(db.DBox(0, 0, *size))

# pins, drawn and as pins, with their names
shapes = 0
for name, rectangles in pins.items():
    for metal, values in rectangles:
        cell.shapes(index(metal)).insert(box(values))
        cell.shapes(index(metal + ".PIN")).insert(box(values))
        shapes += 1
    if rectangles:
        metal, values = rectangles[0]
        centre = box(values).center()
        cell.shapes(index(metal + ".LABEL")).insert(db.DText(name, centre.x, centre.y))

# obstructions
for metal, values in obstructions:
    cell.shapes(index(metal, BLOCKAGE_DATATYPE)).insert(box(values))

# no date in the header, so that the same inputs give the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(options.output, save)
print(f"sram_abstract_gds: {options.cell} drawn from {options.lef}: outline {size[0]} x {size[1]} um, "
      f"{len(pins)} pins in {shapes} shapes, {len(obstructions)} obstructions; {options.output} written")
