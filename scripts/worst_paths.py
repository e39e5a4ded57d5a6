"""The worst setup and hold endpoints of a sign-off run, from its timing reports.

Reads setup.rpt and hold.rpt of every mode and corner under the run's timing
folder and lists, for each mode and check, the endpoints with the least slack
over all corners and path groups: start, end, slack and the cells on the
path (the launching register and each gate after it, or each gate after an
input port). A
report that holds no path, or a path without a slack line, stops the listing.

Usage: worst_paths.py TIMING_FOLDER [--count N] [--out FILE]
"""

import argparse
import pathlib
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = block.split("data arrival time")[0]
        port = re.search(rf"{re.escape(start)} \((in|inout)\)\n", arrival)
        if port:
            arrival = arrival[port.end():]
        if not end or not group or not slack:
            fail(f"a path in {report} lacks its endpoint, group or slack")
        # The clock's own buffers come before the launching register's clock pin.
        instances = []
        for pin in re.findall(r"[v^] (\S+)/\S+ \((\w+)\)", arrival):
            if pin[0] not in instances:
                instances.append(pin[0])
        if start in instances:
            instances = instances[instances.index(start):]
        cells = len([name for name in instances if name != end.group(1)])
        found.append({"start": start, "end": end.group(1), "group": group.group(1).strip(),
                      "slack_ps": float(slack.group(1)) * 1000, "cells": cells})
    if not found:
        fail(f"no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.folder)
    modes = sorted(path.name for path in root.iterdir() if path.is_dir())
    if not modes:
        fail(f"no modes under {root}")
    lines = []
    for mode in modes:
        for check in ("setup", "hold"):
            reports = sorted(root.glob(f"{mode}/*/{check}.rpt"))
            if not reports:
                fail(f"no {check}.rpt for mode {mode}")
            worst = {}
            for report in reports:
                corner = report.parent.name
                for path in paths(report):
                    path["corner"] = corner
                    if path["end"] not in worst or path["slack_ps"] < worst[path["end"]]["slack_ps"]:
                        worst[path["end"]] = path
            ranked = sorted(worst.values(), key=lambda path: path["slack_ps"])[:arguments.count]
            lines.append(f"{mode} {check}: {len(reports)} corners, {len(worst)} endpoints reported")
            for path in ranked:
                lines.append(f"  {path['slack_ps']:+7.1f} ps  {path['corner']}  {path['group']}  "
                             f"{path['start']} -> {path['end']}  ({path['cells']} cells)")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
