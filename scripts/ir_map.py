#!/usr/bin/env python3
# IR drop map from a voltage table
import argparse
import csv
import math
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_points(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        names = [name.strip().lower() for name in header]
        columns = {}
        for key, choices in (("x", ("x location", "x")), ("y", ("y location", "y")), ("v", ("voltage", "v"))):
            found = [index for index, name in enumerate(names) if name in choices]
            if not found:
                fail(f"{path} has no {choices[0]} column (header {header})")
            columns[key] = found[0]
        points = []
        for number, row in enumerate(reader, start=2):
            try:
                x, y, v = (float(row[columns[key]]) for key in ("x", "y", "v"))
            except (IndexError, ValueError):
                fail(f"{path} line {number} can't be read: {row}")
            if not all(math.isfinite(value) for value in (x, y, v)):
                fail(f"{path} line {number} holds a value that is not a number: {row}")
            points.append((x, y, v))
    if not points:
        fail(f"{path} has no points")
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop in each cell of a grid")
    parser.add_argument("voltages", help="voltage table with X location, Y location and Voltage columns")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal voltage of the net")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--scale-mv", type=float, help="drop drawn in red (default: the worst drop)")
    parser.add_argument("--cell", type=float, default=2.0, help="grid cell in um")
    args = parser.parse_args()

    print(f"ir_map: reading {args.voltages}")
    points = read_points(args.voltages)

    # Drop in millivolts at each point
    if args.ground:
        drops = [(x, y, 1000.0 * v) for x, y, v in points]
    else:
        drops = [(x, y, 1000.0 * (args.supply - v)) for x, y, v in points]
    worst = max(drops, key=lambda point: point[2])
    x_min = min(point[0] for point in drops)
    y_min = min(point[1] for point in drops)
    x_max = max(point[0] for point in drops)
    y_max = max(point[1] for point in drops)
    print(f"ir_map: {len(drops)} points over {x_max - x_min:.1f} x {y_max - y_min:.1f} um, "
          f"worst drop {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f})")

    # Keep the worst drop of each cell
    width = int((x_max - x_min) / args.cell) + 1
    height = int((y_max - y_min) / args.cell) + 1
    cells = {}
    for x, y, drop in drops:
        key = (int((x - x_min) / args.cell), int((y_max - y) / args.cell))
        if key not in cells or drop > cells[key]:
            cells[key] = drop

    # Colour the cells, white where the grid has no point
    # Each cell is drawn as a square of pixels, so that the picture is about 1,000 pixels wide.
    scale = args.scale_mv if args.scale_mv else max(worst[2], 1e-6)
    zoom = max(1, 1000 // width)
    image_width = width * zoom
    image_height = height * zoom
    pixels = bytearray([255] * (image_width * image_height * 3))
    for (column, row), drop in cells.items():
        rgb = bytes(colour(drop / scale))
        for line in range(row * zoom, (row + 1) * zoom):
            offset = (line * image_width + column * zoom) * 3
            pixels[offset:offset + 3 * zoom] = rgb * zoom
    write_png(args.out, pixels, image_width, image_height)
    print(f"ir_map: wrote {args.out}, {image_width} x {image_height} pixels, {args.cell} um cells, "
          f"red at {scale:.2f} mV")


if __name__ == "__main__":
    main()
