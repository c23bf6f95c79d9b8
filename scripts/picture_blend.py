#!/usr/bin/env python3
import argparse
import sys

try:
    from klayout import lay
except ImportError:
    lay = None

ROUTING_WEIGHT = 0.3


def channels(value):
    return (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF


def main():
    parser = argparse.ArgumentParser(description="Blends a layout picture with its routing into one without, "
                                     "so that the routing inside the core is dimmed and macros, keep-out and pins stand out.")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--bare", required=True)
    parser.add_argument("--area", required=True, help="drawn area and core box in um, as the picture script writes them")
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
    routed.write_png(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
