#!/usr/bin/env python3
"""Port slacks through a timing view against flat timing, port by port."""

import argparse
import re
import sys

GROUPS = [
    ("record inputs", re.compile(r"rec\d_(valid|data|meta)")),
    ("record ready", re.compile(r"rec\d_ready")),
    ("export outputs", re.compile(r"exp_(valid|data|sop|eop|empty)")),
    ("export ready", re.compile(r"exp_ready")),
]


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"view_compare: {path} line {number}: unparsed line")
            port, direction, setup, hold = fields
            try:
                slacks[port] = (direction, float(setup), float(hold))
            except ValueError:
                sys.exit(f"view_compare: {path} line {number}: no slack for {port}")
    if not slacks:
        sys.exit(f"view_compare: {path} holds no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()
    flat = read_slacks(arguments.flat)
    view = read_slacks(arguments.view)
    if set(flat) != set(view):
        sys.exit(f"view_compare: the two runs time different ports ({len(flat)} and {len(view)})")

    worst = 0.0
    print(f"VIEW {arguments.corner}: slack through the view minus flat slack, ps")
    print(f"{'group':16s} {'ports':>5s} {'setup min':>9s} {'setup max':>9s} {'hold min':>9s} {'hold max':>9s}"
          f" {'flat setup':>10s} {'flat hold':>9s}")
    for name, pattern in GROUPS:
        ports = [port for port in flat if pattern.match(port)]
        if not ports:
            sys.exit(f"view_compare: no port of group {name}")
        setup = [view[port][1] - flat[port][1] for port in ports]
        hold = [view[port][2] - flat[port][2] for port in ports]
        worst = max(worst, max(abs(value) for value in setup + hold))
        print(f"{name:16s} {len(ports):5d} {min(setup):9.1f} {max(setup):9.1f} {min(hold):9.1f} {max(hold):9.1f}"
              f" {min(flat[port][1] for port in ports):10.1f} {min(flat[port][2] for port in ports):9.1f}")
    verdict = "PASS" if worst <= arguments.tolerance else "FAIL"
    print(f"VIEW {arguments.corner} {verdict}: largest difference {worst:.1f} ps (at most {arguments.tolerance:g})")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
