#!/usr/bin/env python3
"""Routing usage map from global-route guides: per 10 um bin and layer, the guides' length along
the layer's direction over the tracks left after the global router's layer adjustments. Guides
are wider than the wires they hold, so a bin can read above 100% without overflow: the map is
for comparing runs, not for judging one."""
import argparse
import collections
import math

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ADJUSTMENT = {"M2": 0.40, "M3": 0.30, "M4": 0.10, "M5": 0.10, "M6": 0.10, "M7": 0.10}


def usage(guide_file, bin_size, dbu):
    length = collections.defaultdict(float)
    with open(guide_file) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
            layer = fields[4]
            if layer in HORIZONTAL:
                start, end, across = x0, x1, (y0 + y1) / 2
            else:
                start, end, across = y0, y1, (x0 + x1) / 2
            for step in range(int(start // bin_size), int(end // bin_size) + 1):
                overlap = min(end, (step + 1) * bin_size) - max(start, step * bin_size)
                if overlap <= 0:
                    continue
                key = (step, int(across // bin_size)) if layer in HORIZONTAL else (int(across // bin_size), step)
                length[(layer,) + key] += overlap
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("--width", type=float, default=228.96)
    parser.add_argument("--height", type=float, default=118.80)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()

    length = usage(args.guide, args.bin, args.dbu)
    if not length:
        raise SystemExit(f"{args.guide}: no guides read")
    columns = math.ceil(args.width / args.bin)
    rows = math.ceil(args.height / args.bin)
    for layer in PITCH:
        capacity = (args.bin / PITCH[layer]) * (1 - ADJUSTMENT[layer]) * args.bin
        print(f"{layer}: guide length over capacity, %")
        for row in reversed(range(rows)):
            cells = (round(100 * length[(layer, column, row)] / capacity) for column in range(columns))
            print(f"y {row * args.bin:3.0f} " + " ".join(f"{value:3d}" for value in cells))


if __name__ == "__main__":
    main()
