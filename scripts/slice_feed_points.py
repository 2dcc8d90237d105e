#!/usr/bin/env python3
import argparse
import math
import re
import sys

# top m7 straps, as flow/scripts/pdn.tcl builds them
top_core_margin = 0.54
strap_offset = 2.0
strap_pitch = 10.8
strap_width = 0.544


# pdngen starts a grid with its ground net and measures the offset to the first
# strap's centre line, so VSS lies at the offset and VDD half a pitch east.
def first_centre(net, pitch):
    return top_core_margin + strap_offset + (pitch / 2 if net == "VDD" else 0.0)


def read_pins(lef_path):
    pins = {"VDD": [], "VSS": []}
    net = None
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) > 1:
                net = words[1] if words[1] in pins else None
                layer = None
            elif words[0] == "END" and net is not None and words[1:2] == [net]:
                net = None
            elif net is not None and words[0] == "LAYER":
                layer = words[1]
            elif net is not None and layer == "M6" and words[0] == "RECT":
                pins[net].append(tuple(float(value) for value in words[1:5]))
    return pins


def width_of(lef_path):
    with open(lef_path) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", lef.read(), re.MULTILINE)
    return float(match.group(1))


def straps_over(net, x_offset, slice_width, pitch):
    # strap centre lines in slice coordinates, for every strap that touches the slice
    first = first_centre(net, pitch) - x_offset
    k = math.ceil((-strap_width / 2 - first) / pitch)
    centres = []
    while first + k * pitch - strap_width / 2 < slice_width:
        centres.append(first + k * pitch)
        k += 1
    return centres


def feed_points(pins, x_offset, slice_width, pitch):
    points = {}
    for net, boxes in pins.items():
        # The abstract repeats each strap as short end pieces at both edges, so only
        # the box that spans the width is kept, once per y.
        rows = sorted({(box[1], box[3]) for box in boxes
                       if box[2] - box[0] > slice_width / 2})
        chosen = []
        for centre in straps_over(net, x_offset, slice_width, pitch):
            low = max(centre - strap_width / 2, 0.0)
            high = min(centre + strap_width / 2, slice_width)

            # A strap whose centre line lies off the slice is left out, because only a
            # cut-down via array would fit under its edge.
            if not 0.0 <= centre <= slice_width:
                continue
            for y_low, y_high in rows:
                chosen.append((round((low + high) / 2, 3), round((y_low + y_high) / 2, 3)))
        points[net] = chosen
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    parser.add_argument("--lef", default="build/sbm_slice/sbm_slice.lef")
    parser.add_argument("--output", default="-")
    parser.add_argument("--pitch", type=float, default=strap_pitch)
    arguments = parser.parse_args()

    slice_width = width_of(arguments.lef)
    pins = read_pins(arguments.lef)
    for net, boxes in pins.items():
        if not boxes:
            sys.exit(f"no M6 pin shapes of {net} in {arguments.lef}")

    # The M7 straps run the full height of every slice, so the y offset moves no point.
    points = feed_points(pins, arguments.x, slice_width, arguments.pitch)

    lines = [
        f"# feed points of sbm_slice at ({arguments.x:.3f}, {arguments.y:.3f}) um from the bump lattice,"
        f" m7 pitch {arguments.pitch:g} um",
        "[power.sources]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        lines.extend(f'  ["M6", {x:.3f}, {y:.3f}],' for x, y in points[net])
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if arguments.output == "-":
        sys.stdout.write(text)
    else:
        with open(arguments.output, "w") as output:
            output.write(text)
    counts = ", ".join(f"{net} {len(points[net])}" for net in ("VDD", "VSS"))
    print(f"feed points at ({arguments.x:.3f}, {arguments.y:.3f}): {counts}", file=sys.stderr)


if __name__ == "__main__":
    main()
