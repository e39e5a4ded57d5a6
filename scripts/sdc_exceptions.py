"""Compare the timing exceptions of a written SDC file with a reference.

The exceptions are false paths, multicycle paths, max and min delays, case
values, disabled arcs, clock groups and path groups. Both files are read as
write_sdc writes them: each statement joined over its continuation lines, each
object list put in one order. The two files' exceptions must be equal, count
for count. The check fails on a command it does not know, on a file without a
clock or a current design, and on a file it cannot read.

Usage: sdc_exceptions.py WRITTEN REFERENCE
"""

import argparse
import collections
import re
import sys

EXCEPTIONS = {
    "set_false_path",
    "set_multicycle_path",
    "set_max_delay",
    "set_min_delay",
    "set_case_analysis",
    "set_disable_timing",
    "set_clock_groups",
    "group_path",
}
# Commands that write_sdc gives and that are not exceptions
OTHERS = {
    "current_design",
    "create_clock",
    "create_generated_clock",
    "set_clock_uncertainty",
    "set_clock_latency",
    "set_clock_transition",
    "set_propagated_clock",
    "set_input_delay",
    "set_output_delay",
    "set_timing_derate",
    "set_load",
    "set_driving_cell",
    "set_input_transition",
    "set_max_transition",
    "set_max_capacitance",
    "set_max_fanout",
    "set_units",
}

OBJECT = re.compile(r"\[get_(\w+) (?:\{([^{}]*)\}|([^\s{}\[\]]+))\]")
OBJECT_LIST = re.compile(r"\[list((?: @[^ \]]+)+)\]")


class SdcError(Exception):
    pass


def statements(path):
    """Yield (line number, statement) with continuation lines joined."""
    try:
        with open(path, encoding="ascii") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SdcError(f"{path}: cannot read: {error}") from error
    text, start = "", 0
    for number, line in enumerate(lines, 1):
        if not text and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not text:
            start = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text += line
        yield start, " ".join(text.split())
        text = ""
    if text:
        raise SdcError(f"{path}:{start}: statement continues past the end of the file")


def quoted(name):
    """A name with its brackets quoted, so that they cannot end an object list"""
    return name.replace("%", "%25").replace("[", "%5B").replace("]", "%5D")


def canonical(statement):
    """One form for a statement: objects as @kind:name, lists sorted."""
    form = OBJECT.sub(lambda m: "@" + m.group(1) + ":" + "|".join(sorted(map(quoted, (m.group(2) or m.group(3)).split()))), statement)
    while True:
        changed = OBJECT_LIST.sub(lambda m: " ".join(sorted(m.group(1).split())), form)
        if changed == form:
            break
        form = changed
    if "[" in form or "]" in form:
        raise SdcError(f"unparsed object in: {statement}")
    return form


def exceptions(path):
    found = collections.Counter()
    commands = collections.Counter()
    for number, statement in statements(path):
        command = statement.split()[0]
        commands[command] += 1
        if command in EXCEPTIONS:
            try:
                found[canonical(statement)] += 1
            except SdcError as error:
                raise SdcError(f"{path}:{number}: {error}") from error
        elif command not in OTHERS:
            raise SdcError(f"{path}:{number}: unknown command {command}")
    for needed in ("current_design", "create_clock"):
        if not commands[needed]:
            raise SdcError(f"{path}: no {needed}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("written")
    parser.add_argument("reference")
    args = parser.parse_args()
    try:
        written = exceptions(args.written)
        reference = exceptions(args.reference)
    except SdcError as error:
        print(f"SDC exceptions FAIL: {error}")
        return 1
    extra = written - reference
    missing = reference - written
    label = f"{args.written} against {args.reference}"
    if not extra and not missing:
        print(f"SDC exceptions PASS: {label}: {sum(written.values())} exceptions, equal")
        return 0
    print(f"SDC exceptions FAIL: {label}")
    for form, count in sorted(extra.items()):
        print(f"  only in the written file ({count}x): {form}")
    for form, count in sorted(missing.items()):
        print(f"  only in the reference ({count}x): {form}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
