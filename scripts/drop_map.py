#!/usr/bin/env python3
"""Picture of a static drop map from the voltage file of a drop analysis."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def colour(fraction):
    # dark blue through green and yellow to red
    stops = numpy.array([[20, 30, 90], [30, 150, 200], [60, 190, 80], [240, 220, 40], [220, 30, 30]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage file: instance, terminal, layer, x, y, voltage")
    parser.add_argument("image")
    parser.add_argument("--supply", type=float, required=True, help="the net's voltage, 0 for a ground net")
    parser.add_argument("--scale", type=float, required=True, help="drop in volts drawn in full red")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--step", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--blocks", default="", help="instance prefix of hardened blocks, drawn as squares")
    arguments = parser.parse_args()

    columns = int(round(arguments.width / arguments.step)) + 1
    rows = int(round(arguments.height / arguments.step)) + 1
    drop = numpy.full((rows, columns), numpy.nan)
    blocks = []
    points = 0
    with open(arguments.voltages) as file:
        reader = csv.reader(file)
        heading = next(reader, None)
        if heading is None or len(heading) < 6 or "Voltage" not in heading[5]:
            sys.exit(f"drop_map: FAIL: {arguments.voltages} has no voltage heading")
        for record in reader:
            if not record:
                continue
            try:
                x, y, volts = float(record[3]), float(record[4]), float(record[5])
            except (IndexError, ValueError):
                sys.exit(f"drop_map: FAIL: unreadable line {reader.line_num} of {arguments.voltages}")
            column = int(x / arguments.step)
            row = rows - 1 - int(y / arguments.step)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"drop_map: FAIL: point ({x}, {y}) lies outside the die")
            value = abs(arguments.supply - volts)
            if arguments.blocks and record[0].startswith(arguments.blocks):
                blocks.append((row, column, value))
            if numpy.isnan(drop[row, column]) or value > drop[row, column]:
                drop[row, column] = value
            points += 1
    if points == 0:
        sys.exit(f"drop_map: FAIL: {arguments.voltages} holds no points")

    pixels = numpy.zeros((rows, columns, 3), numpy.uint8)
    known = ~numpy.isnan(drop)
    pixels[known] = colour(drop[known] / arguments.scale)
    pixels[~known] = (235, 235, 235)

    # a block's current meets the grid at one node, so it gets a square
    for row, column, value in blocks:
        pixels[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = colour(numpy.array(value / arguments.scale))
    write_png(arguments.image, pixels)
    worst = numpy.nanmax(drop)
    print(f"drop_map: {points} points, worst {worst * 1000:.2f} mV, full scale {arguments.scale * 1000:.2f} mV")


if __name__ == "__main__":
    main()
