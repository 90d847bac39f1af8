#!/usr/bin/env python3
"""Picture of a GDS for the documents, with chosen layers hidden."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("image")
    parser.add_argument("--hide", default="", help="GDS layer numbers to hide, for example 80,85,90")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    hidden = {int(number) for number in arguments.hide.split(",") if number}
    view = lay.LayoutView()
    view.load_layout(arguments.gds, 0)
    view.max_hier()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    if box.empty():
        sys.exit(f"layout_picture: FAIL: {arguments.gds} has an empty top cell")

    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer in hidden:
            properties.visible = False
        else:
            shown += 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    if shown == 0:
        sys.exit("layout_picture: FAIL: every layer is hidden")

    height = int(arguments.width * box.height() / box.width())
    view.set_config("background-color", "#ffffff")
    view.zoom_box(box)
    view.save_image(arguments.image, arguments.width, height)
    print(f"layout_picture: {arguments.image}, {arguments.width} x {height} px, {shown} layers shown")


if __name__ == "__main__":
    main()
