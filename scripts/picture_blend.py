#!/usr/bin/env python3
import argparse
import sys

try:
    from klayout import lay
except ImportError:
    lay = None

ROUTING_WEIGHT = 0.3
MARK_COLOUR = 0xFFFFD000
BOX_COLOUR = 0xFFFFFFFF
BOX_MARGIN = 1.0
BOX_LINE = 2


def channels(value):
    return (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF


def read_marks(path):
    groups = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected a group and four numbers")
            groups.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
    if not groups:
        raise ValueError(f"{path}: no marked instances")
    return groups


def fill(picture, left, top, right, bottom, colour):
    for y in range(max(top, 0), min(bottom, picture.height())):
        for x in range(max(left, 0), min(right, picture.width())):
            picture.set_pixel(x, y, colour)


def main():
    parser = argparse.ArgumentParser(description="Blends a layout picture with its routing into one without, "
                                     "so that the routing inside the core is dimmed and macros, keep-out and pins stand out.")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--bare", required=True)
    parser.add_argument("--area", required=True, help="drawn area and core box in um, as the picture script writes them")
    parser.add_argument("--marks", help="instance boxes in um by group, as the picture script writes them")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if lay is None:
        print("picture: the klayout module is missing")
        return 1
    with open(arguments.area) as file:
        values = [float(value) for value in file.read().split()]
    if len(values) != 8:
        print(f"picture: expected 8 numbers in {arguments.area}, got {len(values)}")
        return 1
    x0, y0, x1, y1, core_x0, core_y0, core_x1, core_y1 = values

    routed = lay.PixelBuffer.read_png(arguments.routed)
    bare = lay.PixelBuffer.read_png(arguments.bare)
    if (routed.width(), routed.height()) != (bare.width(), bare.height()):
        print("picture: the two drawings differ in size")
        return 1
    scale = routed.width() / (x1 - x0)
    left = int((core_x0 - x0) * scale)
    right = int((core_x1 - x0) * scale)
    top = int((y1 - core_y1) * scale)
    bottom = int((y1 - core_y0) * scale)

    # pins and the die margin keep their routing at full strength
    for y in range(max(top, 0), min(bottom, routed.height())):
        for x in range(max(left, 0), min(right, routed.width())):
            wire = routed.pixel(x, y)
            base = bare.pixel(x, y)
            if wire == base:
                continue
            mixed = [round(ROUTING_WEIGHT * a + (1 - ROUTING_WEIGHT) * b) for a, b in zip(channels(wire), channels(base))]
            routed.set_pixel(x, y, 0xFF000000 | (mixed[0] << 16) | (mixed[1] << 8) | mixed[2])

    # marked cells filled, and a box around each group
    if arguments.marks:
        try:
            groups = read_marks(arguments.marks)
        except ValueError as error:
            print(f"picture: {error}")
            return 1

        def column(x):
            return int(round((x - x0) * scale))

        def row(y):
            return int(round((y1 - y) * scale))

        for boxes in groups.values():
            for box_x0, box_y0, box_x1, box_y1 in boxes:
                fill(routed, column(box_x0), row(box_y1), max(column(box_x1), column(box_x0) + 1),
                     max(row(box_y0), row(box_y1) + 1), MARK_COLOUR)
            left = column(min(box[0] for box in boxes) - BOX_MARGIN)
            right = column(max(box[2] for box in boxes) + BOX_MARGIN)
            top = row(max(box[3] for box in boxes) + BOX_MARGIN)
            bottom = row(min(box[1] for box in boxes) - BOX_MARGIN)
            fill(routed, left, top, right, top + BOX_LINE, BOX_COLOUR)
            fill(routed, left, bottom - BOX_LINE, right, bottom, BOX_COLOUR)
            fill(routed, left, top, left + BOX_LINE, bottom, BOX_COLOUR)
            fill(routed, right - BOX_LINE, top, right, bottom, BOX_COLOUR)
        print(f"picture: {len(groups)} groups of {sum(len(boxes) for boxes in groups.values())} instances marked")

    routed.write_png(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
