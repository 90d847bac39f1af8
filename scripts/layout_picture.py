#!/usr/bin/env python3
"""Picture of a GDS for the documents, with chosen layers hidden and the cells shaded by unit."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TOP_UNITS = [
    ("u_input", "input", "#d62728"),
    ("u_detector", "detector", "#9467bd"),
    ("u_burst_control", "burst ctl", "#e377c2"),
    ("u_estimator", "estimator", "#ff7f0e"),
    ("u_station_0", "stations", "#1f5fa8"),
    ("u_station_1", "stations", "#74b0e0"),
    ("u_station_2", "stations", "#1f5fa8"),
    ("u_station_3", "stations", "#74b0e0"),
    ("u_lms", "LMS", "#2ca02c"),
    ("u_output", "output", "#bcbd22"),
    ("u_regfile", "regfile", "#8c564b"),
]
SLICE_UNITS = [
    ("u_window_buffer", "window buffer", "#1f5fa8"),
    ("u_fir", "FIR", "#ff7f0e"),
    ("u_decision", "decision", "#9467bd"),
    ("u_gradient", "gradient", "#2ca02c"),
    ("taps", "taps", "#8c564b"),
    ("taps_epoch", "taps", "#8c564b"),
    ("u_tap_gate", "taps", "#8c564b"),
    ("window", "input registers", "#e377c2"),
    ("window_valid", "input registers", "#e377c2"),
    ("amp", "input registers", "#e377c2"),
    ("soft_shift", "input registers", "#e377c2"),
    ("reset_n", "input registers", "#e377c2"),
]

# The slice's register names carry their bit index and the cell's kind
# (taps\[3\]$_DFF_P_), which the top's names do not. Its own registers
# start no walk over the nets, because all its logic lies in the
# submodules.
LEVELS = {
    "top": {"units": TOP_UNITS, "head": r"[./]", "other": "buffers", "walk": None, "letters": 24, "note": None},
    "slice": {"units": SLICE_UNITS, "head": r"[./\\\[$]", "other": "buffers, other",
              "walk": {"u_window_buffer", "u_fir", "u_decision", "u_gradient"}, "letters": 40,
              "note": "unnamed logic: unit inferred over nets"},
}

# cells drawn over the shading, in this order
MARKS = {
    "decaps": (re.compile(r"^decap_\d+$"), "decaps", "#f2e394", 1),
    "clock-buffers": (re.compile(r"^(clkbuf_|sram_clock_buffer_)"), "clock buffers", "#e41a1c", 3),
    "spares": (re.compile(r"^spare_\d+_"), "spares", "#00e0ff", 3),
}
CLOCK_PIN_COLOUR = "#000000"
OTHER_COLOUR = "#8f8f8f"
SRAM_COLOUR = "#3a3a3a"
OUTLINE_COLOUR = "#000000"
GDS_COLOUR = 0xd0d0d0
DIE_AREA_LAYER = 235

SLICE_MASTER = "eq_slice"
SRAM_MASTER = re.compile(r"fakeram7_")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE)")
NEUTRAL = re.compile(r"^(clkbuf|rebuffer|hold|fanout|load_slew|input|output|max_length|scan_out_buffer|"
                     r"sram_clock_buffer)")

# nets wider than this are clock, reset or enable trees and say nothing of
# where a cell belongs
FANOUT_LIMIT = 40


def fail(message):
    sys.exit(f"layout_picture: FAIL: {message}")


def check_input(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        check_input(path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no MACRO with a SIZE in " + " ".join(paths))
    return sizes


def read_def(path):
    check_input(path)
    units_per_micron = None
    components = {}
    pins = {}
    nets = []
    section = None
    statement = []
    connections = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units_per_micron = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                elif stripped.startswith("PINS "):
                    section = "PINS"
                continue

            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    continue
                placement = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        placement = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        break
                components[words[1]] = (words[2], placement)
            elif section == "PINS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        pins[words[1]] = (int(words[index + 2]), int(words[index + 3]))
                        break
            else:
                if stripped.startswith("- "):
                    connections = []
                    nets.append(connections)
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                if connections is None:
                    continue
                head = stripped.split("+", 1)[0]
                for instance, _ in connection.findall(head):
                    if instance != "PIN":
                        connections.append(instance)
                if "+" in stripped or stripped.endswith(";"):
                    connections = None

    if units_per_micron is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not components:
        fail(f"{path} has no COMPONENTS")
    return units_per_micron, components, pins, nets


def unit_of(name, level):
    head = re.split(level["head"], name.lstrip("\\"), maxsplit=1)[0]
    for index, (prefix, _, _) in enumerate(level["units"]):
        if head == prefix:
            return index
    return None


def group_cells(components, nets, level, marked):
    group = {}
    logic = set()
    for name, (master, _) in components.items():
        if master == SLICE_MASTER or SRAM_MASTER.match(master) or PHYSICAL.match(name) or marked(name):
            continue
        unit = unit_of(name, level)
        group[name] = unit
        if unit is None and not NEUTRAL.match(name) and not name.startswith("u_"):
            logic.add(name)
    named = collections.Counter(unit for unit in group.values() if unit is not None)

    # logic without a hierarchical name joins the unit that reaches it in
    # the fewest nets, because synthesis flattened the names of all but
    # registers and a few cells. The walk passes through buffers, which
    # stay neutral.
    neighbours = collections.defaultdict(list)
    for connections in nets:
        members = [name for name in connections if name in group]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for name in members:
                neighbours[name].append(members)
    walkers = level["walk"]
    frontier = collections.deque(name for name, unit in group.items()
                                 if unit is not None and (walkers is None or level["units"][unit][0] in walkers))
    reached = {name: group[name] for name in frontier}
    while frontier:
        name = frontier.popleft()
        for members in neighbours[name]:
            for other in members:
                if other not in reached and (other in logic or NEUTRAL.match(other)):
                    reached[other] = reached[name]
                    frontier.append(other)
    for name in logic:
        group[name] = reached.get(name)
    unreached = sum(1 for name in logic if group[name] is None)
    return group, named, unreached


def cell_box(placement, size, units_per_micron):
    x, y, orientation = placement
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units_per_micron, y / units_per_micron,
                   x / units_per_micron + width, y / units_per_micron + height)


def add_layer(view, layout, number, name, colour, solid=True, width=1):
    index = layout.layer(db.LayerInfo(number, 0, name))
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


def unit_boxes(arguments):
    level = LEVELS[arguments.level]
    units = level["units"]
    marks = [MARKS[name] for name in arguments.mark]
    sizes = read_lef_sizes(arguments.lef)
    units_per_micron, components, pins, nets = read_def(arguments.def_file)

    def marked(name):
        return any(pattern.match(name) for pattern, _, _, _ in marks)

    group, named, unreached = group_cells(components, nets, level, marked)

    boxes = collections.defaultdict(list)
    marked_boxes = [[] for _ in marks]
    unsized = set()
    for name, (master, placement) in components.items():
        if placement is None or (name not in group and not marked(name)):
            continue
        if master not in sizes:
            unsized.add(master)
            continue
        box = cell_box(placement, sizes[master], units_per_micron)
        if name in group:
            boxes[group[name]].append(box)
        for index, (pattern, _, _, _) in enumerate(marks):
            if pattern.match(name):
                marked_boxes[index].append(box)
    if unsized:
        fail("no LEF size for " + ", ".join(sorted(unsized)[:5]))

    missing = [prefix for index, (prefix, _, _) in enumerate(units) if not named[index]]
    if missing:
        fail(f"no instance of {', '.join(missing)} in {arguments.def_file}")
    if level is LEVELS["top"] and not any(master == SLICE_MASTER for master, _ in components.values()):
        fail(f"no {SLICE_MASTER} instance in {arguments.def_file}")
    for (_, label, _, _), found in zip(marks, marked_boxes):
        if not found:
            fail(f"no {label} in {arguments.def_file}")
    pin = None
    if arguments.clock_pin:
        if arguments.clock_pin not in pins:
            fail(f"no placed pin {arguments.clock_pin} in {arguments.def_file}")
        x, y = pins[arguments.clock_pin]
        pin = db.DPoint(x / units_per_micron, y / units_per_micron)

    print(f"layout_picture: other: {len(boxes[None])} cells, buffers, clock tree and "
          f"{unreached} logic cells that no unit reaches")
    for index, (prefix, _, _) in enumerate(units):
        print(f"layout_picture: {prefix}: {len(boxes[index])} cells, {named[index]} of them named")
    for (_, label, _, _), found in zip(marks, marked_boxes):
        print(f"layout_picture: {label}: {len(found)} cells")
    return sizes, units_per_micron, components, boxes, marked_boxes, pin


def shade_units(view, layout, level, sizes, units_per_micron, components, boxes):
    top = layout.top_cell()

    # the view paints its list from the top down, so the neutral group goes
    # first and the outlines last
    legend = {}
    swatches = collections.defaultdict(list)
    other = add_layer(view, layout, 1000, "other", OTHER_COLOUR)
    for box in boxes[None]:
        top.shapes(other).insert(box)
    for index, (prefix, label, colour) in enumerate(level["units"]):
        layer = add_layer(view, layout, 1001 + index, prefix, colour)
        region = db.Region()
        for box in boxes[index]:
            region.insert(box.to_itype(layout.dbu))
        top.shapes(layer).insert(region.merged())
        legend.setdefault(label, [])
        if colour not in swatches[label] and len(legend[label]) < 2:
            legend[label].append(layer)
            swatches[label].append(colour)
    legend[level["other"]] = [other]

    sram_layer = add_layer(view, layout, 1020, "SRAM", SRAM_COLOUR)
    legend["SRAM"] = [sram_layer]
    slices = 0
    if level is LEVELS["top"]:
        outline_layer = add_layer(view, layout, 1021, "slice", OUTLINE_COLOUR, solid=False, width=2)
        legend["slice"] = [outline_layer]
        cell = layout.cell(SLICE_MASTER)
        if cell is None:
            fail(f"{SLICE_MASTER} is placed in the DEF but missing from the GDS")
        for master, placement in components.values():
            if master == SLICE_MASTER and placement is not None:
                x, y, _ = placement
                box = cell.dbbox()
                top.shapes(outline_layer).insert(db.DBox(x / units_per_micron, y / units_per_micron,
                                                         x / units_per_micron + box.width(),
                                                         y / units_per_micron + box.height()))
                slices += 1

    # the SRAMs' GDS cells are empty, so their outlines come from the LEF,
    # in the slices as well as in the top
    srams = 0
    for master in [name for name in sizes if SRAM_MASTER.match(name)]:
        cell = layout.cell(master)
        if cell is None:
            continue
        width, height = sizes[master]
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            transform = iterator.dtrans() * iterator.inst_dtrans()
            top.shapes(sram_layer).insert(transform * db.DBox(0, 0, width, height))
            srams += 1
            iterator.next()
    if level is LEVELS["top"]:
        print(f"layout_picture: {slices} slices, {srams} SRAMs")
    else:
        print(f"layout_picture: {srams} SRAMs")
    if not srams:
        fail("no SRAM instance found in the GDS")
    return legend


def mark_cells(view, layout, names, marked_boxes, legend):
    # a wide frame keeps a cell of one or two pixels in sight
    top = layout.top_cell()
    for index, (name, found) in enumerate(zip(names, marked_boxes)):
        _, label, colour, width = MARKS[name]
        layer = add_layer(view, layout, 1040 + index, name, colour, width=width)
        region = db.Region()
        for box in found:
            region.insert(box.to_itype(layout.dbu))
        top.shapes(layer).insert(region.merged())
        legend[label] = [layer]


def mark_pin(view, layout, name, location, die, legend):
    # an arrow outside the die that points at the pin, from its nearest edge
    top = layout.top_cell()
    layer = add_layer(view, layout, 1050, "clock pin", CLOCK_PIN_COLOUR)
    size = die.width() / 30
    distances = {
        (-1, 0): location.x - die.left,
        (1, 0): die.right - location.x,
        (0, -1): location.y - die.bottom,
        (0, 1): die.top - location.y,
    }
    outward = db.DVector(*min(distances, key=distances.get))
    across = db.DVector(-outward.y, outward.x)
    if outward.x:
        tip = db.DPoint(die.left if outward.x < 0 else die.right, location.y)
    else:
        tip = db.DPoint(location.x, die.bottom if outward.y < 0 else die.top)
    arrow = db.DPolygon([tip,
                         tip + outward * size + across * (size * 0.6),
                         tip + outward * size - across * (size * 0.6)])
    top.shapes(layer).insert(arrow)
    legend[f"clock pin {name}"] = [layer]
    return arrow.bbox()


def draw_legend(view, layout, legend, die, letters, note=None):
    # swatches and names in columns south of the die
    top = layout.top_cell()
    text_layer = add_layer(view, layout, 1030, "legend", "#000000")
    generator = db.TextGenerator.default_generator()
    size = die.width() / letters
    pitch = size * 1.6
    texts = [generator.text(label, layout.dbu, size / generator.dheight()) for label in legend]
    column_width = size * 2.4 + max(text.bbox().width() for text in texts) * layout.dbu
    columns = max(1, int(die.width() // column_width))
    rows = -(-len(texts) // columns)
    gap = (die.width() - columns * column_width) / 2

    for entry, ((label, layers), text) in enumerate(zip(legend.items(), texts)):
        left = die.left + gap + (entry // rows) * column_width + size * 0.5
        bottom = die.bottom - pitch * (entry % rows + 1)
        share = size / len(layers)
        for part, layer in enumerate(layers):
            top.shapes(layer).insert(db.DBox(left + part * share, bottom, left + (part + 1) * share, bottom + size))
        text.move(db.DVector(left + size * 1.4, bottom).to_itype(layout.dbu))
        top.shapes(text_layer).insert(text)
    if note:
        rows += 1
        text = generator.text(note, layout.dbu, size / generator.dheight())
        text.move(db.DVector(die.center().x - text.bbox().width() * layout.dbu / 2,
                             die.bottom - pitch * rows).to_itype(layout.dbu))
        top.shapes(text_layer).insert(text)
    return db.DBox(die.left, die.bottom - pitch * rows - size * 0.6, die.right, die.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("image")
    parser.add_argument("--hide", default="", help="GDS layer numbers to hide, for example 80,85,90")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for --shade-units")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--shade-units", action="store_true", help="fill the cells in one colour per unit")
    parser.add_argument("--level", choices=sorted(LEVELS), default="top", help="which units to shade")
    parser.add_argument("--mark", type=lambda value: value.split(","), default=[],
                        help=f"groups of cells to draw over the shading, of {','.join(MARKS)}")
    parser.add_argument("--clock-pin", help="the clock port to point at, for example clk")
    arguments = parser.parse_args()
    if arguments.shade_units and (not arguments.def_file or not arguments.lef):
        fail("--shade-units needs --def and --lef")
    if (arguments.mark or arguments.clock_pin) and not arguments.shade_units:
        fail("--mark and --clock-pin need --shade-units")
    unknown = [name for name in arguments.mark if name not in MARKS]
    if unknown:
        fail(f"no group of cells named {', '.join(unknown)}")

    check_input(arguments.gds)
    if arguments.shade_units:
        cells = unit_boxes(arguments)
    hidden = {int(number) for number in arguments.hide.split(",") if number}
    view = lay.LayoutView()
    view.set_config("drawing-workers", "4")
    view.load_layout(arguments.gds, 0)
    view.max_hier()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    if box.empty():
        fail(f"{arguments.gds} has an empty top cell")

    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer in hidden:
            properties.visible = False
        else:
            shown += 1
            if arguments.shade_units and properties.source_layer == DIE_AREA_LAYER:
                properties.frame_color = int(OUTLINE_COLOUR[1:], 16)
                properties.dither_pattern = 1
                properties.width = 2
            elif arguments.shade_units:
                properties.fill_color = GDS_COLOUR
                properties.frame_color = GDS_COLOUR
                properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    if shown == 0:
        fail("every layer is hidden")

    if arguments.shade_units:
        level = LEVELS[arguments.level]
        sizes, units_per_micron, components, boxes, marked_boxes, pin = cells
        die = box
        legend = shade_units(view, layout, level, sizes, units_per_micron, components, boxes)
        mark_cells(view, layout, arguments.mark, marked_boxes, legend)
        arrow = None
        if pin:
            arrow = mark_pin(view, layout, arguments.clock_pin, pin, die, legend)
        box = draw_legend(view, layout, legend, die, level["letters"], level["note"])
        if arrow:
            box += arrow

    height = round(arguments.width * box.height() / box.width())
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(box)
    view.save_image(arguments.image, arguments.width, height)
    print(f"layout_picture: {arguments.image}, {arguments.width} x {height} px, {shown} layers shown")


if __name__ == "__main__":
    main()
