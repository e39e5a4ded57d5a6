#!/usr/bin/env python3
"""Writes the top's supply feed points for the drop analysis from its DEF.

Bumps stand on a square grid with the pitch below, the two rails alternating
like a checkerboard. Each bump feeds its rail's M9 straps where they pass
under its pad, at points a routing pitch apart along each strap.
"""
import argparse
import re
import sys

BUMP_PITCH = 43.2
PAD_WIDTH = 20.0
POINT_STEP = 2.16


def read_straps(path, layer):
    straps = {"VDD": [], "VSS": []}
    units = None
    die = None
    net = None
    in_special = False
    shape = re.compile(r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)" % layer)
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = shape.search(line)
            if found and net in straps:
                x1, y1 = int(found.group(2)), int(found.group(3))
                x2 = x1 if found.group(4) == "*" else int(found.group(4))
                y2 = y1 if found.group(5) == "*" else int(found.group(5))
                if x1 == x2:
                    straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None or die is None:
        sys.exit("no UNITS or DIEAREA line in %s" % path)
    return straps, (die[2] - die[0]) / units, (die[3] - die[1]) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    straps, width, height = read_straps(args.def_file, "M9")
    # Straps run the die's height; shorter M9 stripes are left out.
    for net in straps:
        straps[net] = [strap for strap in straps[net] if strap[2] - strap[1] >= height / 2]
    for net, found in straps.items():
        if len(found) < 10:
            sys.exit("only %d M9 straps of %s found" % (len(found), net))

    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    # As many bumps as fit with their pads on the die, centred on it
    columns = int((width - PAD_WIDTH) / BUMP_PITCH) + 1
    rows = int((height - PAD_WIDTH) / BUMP_PITCH) + 1
    first_x = (width - (columns - 1) * BUMP_PITCH) / 2
    first_y = (height - (rows - 1) * BUMP_PITCH) / 2
    for row in range(rows):
        y = first_y + row * BUMP_PITCH
        for column in range(columns):
            x = first_x + column * BUMP_PITCH
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            points = []
            for strap_x, low, high in straps[net]:
                if abs(strap_x - x) > PAD_WIDTH / 2:
                    continue
                steps = int(PAD_WIDTH / POINT_STEP)
                for step in range(steps + 1):
                    point_y = y - PAD_WIDTH / 2 + step * POINT_STEP
                    if low <= point_y <= high:
                        points.append((strap_x, point_y))
            if not points:
                sys.exit("bump at %.2f %.2f reaches no %s strap" % (x, y, net))
            sources[net].extend(points)
            bumps[net] += 1

    with open(args.out, "w") as out:
        out.write("# Supply feed points of flow_exporter's bumps, written by scripts/bump_sources.py\n")
        out.write("# from the routed DEF: %d VDD and %d VSS bumps on a %.1f um grid\n\n"
                  % (bumps["VDD"], bumps["VSS"], BUMP_PITCH))
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            items = ", ".join('["M9", %.3f, %.3f]' % point for point in sources[net])
            out.write("sources.%s = [%s]\n" % (net, items))
    print("%d VDD bumps, %d points; %d VSS bumps, %d points"
          % (bumps["VDD"], len(sources["VDD"]), bumps["VSS"], len(sources["VSS"])))


if __name__ == "__main__":
    main()
