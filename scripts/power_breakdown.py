#!/usr/bin/env python3
"""Sign-off power of one level, by group, by unit and by clock gate."""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys
import textwrap
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.01
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SYNTHESIZED = re.compile(r"^_\d+_$")
ECO = re.compile(r"^eco_")
FLOW_PATTERNS = [
    ("clock_tree", "clkbuf_*, clkmem_*", re.compile(r"^clk(buf|mem)_")),
    ("hold", "hold*, hold_endpoint*", re.compile(r"^hold(_endpoint)?\d+$")),
    ("repair", "rebuffer*, split*, load_slew*", re.compile(r"^(rebuffer|split|load_slew)\d+$")),
    ("port", "input*, output*", re.compile(r"^(input|output)\d+$")),
    ("scan_enable", "scan_en_tree_*", re.compile(r"^scan_en_tree_")),
]
FLOW_LABELS = {key: label for key, label, _ in FLOW_PATTERNS}
GROUP_LABELS = {
    "clock_tree": "Clock-tree buffers and inverters",
    "clock_gates": "Clock gates (ICG)",
    "clock_pins": "Flop clock pins (estimate)",
    "registers": "Registers, data",
    "logic": "Combinational logic",
    "ties": "Tie cells",
    "hold": "Hold buffers",
    "repair": "Repair buffers",
    "port": "Port buffers",
    "scan_enable": "Scan-enable tree buffers",
    "physical": "Fill, decap and tap cells",
}
# The closing block of activity.tcl, which hands every value to the timer
ACTIVITY_APPLY = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def existing(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<name>[\w.]+)\s*(?:
        :\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n)
      | \((?P<arguments>[^)]*)\)\s*(?P<open>\{|;)?
    )
)""", re.X)
LIBERTY_CELL = re.compile(r"(?m)^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.name = arguments.strip().strip('"')
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text, start, path):
    root = Group("cell", "")
    stack = [root]
    position = start
    while stack:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unparsed Liberty text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("close"):
            stack.pop()
        elif match.group("value") is not None:
            stack[-1].attributes[match.group("name")] = match.group("value").strip('"')
        elif match.group("open") == "{":
            group = Group(match.group("name"), match.group("arguments"))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[match.group("name")] = match.group("arguments")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def power_table(group, path, cell):
    if group is None:
        return None
    if "index_2" in group.attributes:
        fail(f"{path}: {cell} has a two-dimensional clock pin power table")
    values = numbers(group.attributes.get("values", ""))
    index = numbers(group.attributes.get("index_1", "")) or [0.0]
    if not values or len(values) != len(index) and len(values) != 1:
        fail(f"{path}: {cell} has a power table whose index and values do not match")
    return index, values


def lookup(table, slew):
    if table is None:
        return 0.0
    index, values = table
    if len(values) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and slew > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (slew - low) / (high - low) * (values[segment + 1] - values[segment])


class Cell:
    def __init__(self, name, group, library, units, macro):
        self.name = name
        self.library = library
        self.energy_unit, self.time_unit = units
        self.macro = macro
        self.area = float(group.attributes.get("area", "nan"))
        self.pins = {}
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                fail(f"{library}: {name} pin {pin.name} has no direction")
            clock = pin.attributes.get("clock") == "true"
            powers = []
            for power in pin.find("internal_power") if clock else []:
                rise = next(iter(power.find("rise_power")), None)
                fall = next(iter(power.find("fall_power")), None)
                powers.append((power.attributes.get("when"), power_table(rise, library, name),
                               power_table(fall, library, name)))
            self.pins[pin.name] = {
                "direction": direction,
                "clock": clock,
                "gate_clock": pin.attributes.get("clock_gate_clock_pin") == "true",
                "gate_enable": pin.attributes.get("clock_gate_enable_pin") == "true",
                "gate_out": pin.attributes.get("clock_gate_out_pin") == "true",
                "function": pin.attributes.get("function", "").replace(" ", ""),
                "powers": powers,
            }
        self.input_pins = [pin for pin, data in self.pins.items() if data["direction"] == "input"]
        self.output_pins = [pin for pin, data in self.pins.items() if data["direction"] in ("output", "inout")]
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.register = not self.gate and bool(group.find("ff") or group.find("latch"))
        self.buffer = self.tie = False
        if len(self.output_pins) == 1 and not macro:
            function = self.pins[self.output_pins[0]]["function"].strip("()")
            if len(self.input_pins) == 1:
                source = self.input_pins[0]
                self.buffer = function in (source, f"!{source}", f"!({source})")
            self.tie = not self.input_pins and function in ("0", "1")

    def pin_where(self, flag):
        found = [pin for pin, data in self.pins.items() if data[flag]]
        if len(found) != 1:
            fail(f"{self.library}: {self.name} has {len(found)} pins marked {flag}")
        return found[0]


def units(header, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", header)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(m?V)\"?", header)
    time = re.search(r"time_unit\s*:\s*\"?([\d.]+)\s*(ps|ns)\"?", header)
    if not capacitance or not voltage or not time:
        fail(f"{path}: no capacitive_load_unit, voltage_unit or time_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    if farads is None:
        fail(f"{path}: unknown capacitance unit {capacitance.group(2)}")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    seconds = float(time.group(1)) * (1e-12 if time.group(2) == "ps" else 1e-9)
    return float(capacitance.group(1)) * farads * volts * volts, seconds


def read_liberty(paths, wanted, macro_paths):
    cells = {}
    for path in map(pathlib.Path, paths):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(existing(path), "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            fail(f"{path}: no cells")
        library_units = units(text[:starts[0].start()], path)
        for start in starts:
            name = start.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, parse_group(text, start.end(), path), path, library_units,
                                   str(path) in macro_paths)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty for {', '.join(missing[:5])}")
    return cells


# Run files

def read_instances(path):
    rows = {}
    with open(existing(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            # The timer sums in single precision, so the parts match the total to about 1e-7.
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the total differs from the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = {"cell": fields[1], "internal": internal * 1e3, "switching": switching * 1e3,
                               "leakage": leakage * 1e3, "total": total * 1e3}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    text = existing(path).read_text()
    if not text.endswith(ACTIVITY_APPLY):
        fail(f"{path}: the closing block that applies the activity is not the expected one")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(text[:-len(ACTIVITY_APPLY)].splitlines(), 1):
        match = pattern.match(line)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: unparsed line {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clock_instances(path):
    text = existing(path).read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the clock listing did not finish")
    clock_instances = set()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            if fields[1] == "clock":
                clock_instances.add(fields[2])
        elif not (fields[0] == "CLOCK" and len(fields) == 3 or line == "SCRIPT FINISHED"):
            fail(f"{path}:{number}: unparsed line {line!r}")
    return clock_instances


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", existing(path).read_text(), flags=re.S)
    if len(re.findall(r"(?m)^\s*module\s", text)) != 1:
        fail(f"{path}: expected one module, a flat netlist")
    statements = text[text.index("module"):text.rindex("endmodule")].split(";")
    inputs, outputs, instances = set(), set(), {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^(){}\s]*)\s*\)")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if high is None:
                bits = [plain(name)]
            else:
                first, last = sorted((int(high), int(low)))
                bits = [f"{plain(name)}[{bit}]" for bit in range(first, last + 1)]
            (inputs if kind == "input" else outputs).update(bits)
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, text = instance.groups()
        pins = {}
        for pin, nets in connection.findall(text):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [plain(net) for net in nets[1:-1].split(",")]
            else:
                pins[pin] = [plain(nets)] if nets else []
        if connection.sub("", text).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {plain(name)}")
        instances[plain(name)] = (cell, pins)
    return inputs, outputs, instances


def read_libraries(script):
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", existing(script).read_text())
    if not match:
        fail(f"{script}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


# Clock pin energy, with each condition's pins taken as independent, as the timer does

def condition_duty(expression, instance, activity):
    tokens = re.findall(r"[\w\[\]]+|[!*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression):
        fail(f"unparsed Liberty condition {expression!r}")
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            position += 1
            return value
        if token in ("0", "1"):
            return float(token)
        key = f"{instance}.{token}"
        if key not in activity:
            fail(f"no activity for {key}, which a power condition reads")
        return activity[key][1]

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = both()
            value = value + other - (2 if operator == "^" else 1) * value * other
        return value

    return either()


def clock_pin_mw(cell, pin, instance, activity, slew_ps):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    slew = slew_ps * 1e-12 / cell.time_unit
    energy = 0.0
    for when, rise, fall in cell.pins[pin]["powers"]:
        duty = condition_duty(when, instance, activity) if when else 1.0
        energy += duty * (lookup(rise, slew) + lookup(fall, slew)) / 2
    return energy * cell.energy_unit * activity[key][0] * 1e3


# Document

def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=100) + "\n"


def rst_table(headers, rows):
    def text(value):
        if isinstance(value, float):
            return f"{value:.3f}"
        return str(value)

    numeric = re.compile(r"^([-+]?[\d.]+( \w+)?|n/a|)$")
    rows = [[text(value) for value in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    right = [all(numeric.match(row[column]) for row in rows) for column in range(len(headers))]
    right[0] = False

    def line(cells):
        return "  ".join(cell.rjust(width) if flush else cell.ljust(width)
                         for cell, width, flush in zip(cells, widths, right)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def share(value, whole):
    return f"{100 * value / whole:.1f}" if whole else "n/a"


def span(names):
    names = sorted(names)
    return names[0] if len(names) == 1 else f"{names[0]} to {names[-1]} ({len(names)})"


class Run:
    def __init__(self, folder, level):
        self.folder = folder
        report = json.loads(existing(folder / "report.json").read_text())
        if report.get("top") != level:
            fail(f"{folder / 'report.json'} is a run of {report.get('top')}, not {level}")
        self.name = report.get("name", level)
        self.figures = report.get("figures", {})
        needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                  "placed_cells", "cell_area_um2", "clock_slew_ps", "workload_ns"]
        missing = [name for name in needed if not isinstance(self.figures.get(name), (int, float))]
        if missing:
            fail(f"report.json lacks {', '.join(missing)}")
        checks = report.get("checks", {})
        self.notes = [note for check in checks.values() for note in check.get("notes", [])]
        total = [item["text"] for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"]
        scene = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", total[0]) if total else None
        if not scene:
            fail("report.json's power check does not name its workload, mode and corner")
        self.workload, self.mode, self.corner = scene.groups()

        self.instances = read_instances(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.clock_instances = read_clock_instances(folder / "power" / "clocks.log")
        self.port_inputs, self.port_outputs, self.netlist = read_netlist(folder / "layout" / "final.v")
        libraries = read_libraries(folder / "power" / "power.tcl")
        macro_paths = {path for path in libraries if re.search(r"/power/macro\d*\.lib$", path)}
        wanted = {row["cell"] for row in self.instances.values() if not PHYSICAL_CELL.match(row["cell"])}
        self.cells = read_liberty(libraries, wanted, macro_paths)

        for name, row in self.instances.items():
            if PHYSICAL_CELL.match(row["cell"]):
                continue
            if name not in self.netlist:
                fail(f"{name} is in instances.tsv but not in final.v")
            if self.netlist[name][0] != row["cell"]:
                fail(f"{name} is {row['cell']} in instances.tsv but {self.netlist[name][0]} in final.v")
        extra = sorted(set(self.netlist) - set(self.instances))
        if extra:
            fail(f"{len(extra)} instances of final.v are missing from instances.tsv, e.g. {extra[0]}")

        self.drivers, self.loads = {}, collections.defaultdict(list)
        for name, (cell_name, pins) in self.netlist.items():
            cell = self.cells[cell_name]
            for pin, nets in pins.items():
                if pin not in cell.pins:
                    fail(f"{name}: {cell_name} has no pin {pin}")
                for net in nets:
                    if pin in cell.output_pins:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append(name)

    def cell(self, name):
        return self.cells[self.instances[name]["cell"]]

    def net(self, name, pin):
        nets = self.netlist[name][1].get(pin, [])
        if not nets:
            fail(f"{name} has its pin {pin} unconnected")
        return nets[0]

    def trace(self, net):
        """Clock gates met on the way back from a clock net, nearest first, and the root."""
        gates, seen = [], set()
        while True:
            if net in seen:
                fail(f"the clock path through {net} is a loop")
            seen.add(net)
            if net not in self.drivers:
                if net in self.port_inputs:
                    return gates, net
                fail(f"clock net {net} has no driver")
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if cell.gate and cell.pins[pin]["gate_out"]:
                gates.append(name)
                net = self.net(name, cell.pin_where("gate_clock"))
            elif cell.buffer:
                net = self.net(name, cell.input_pins[0])
            else:
                return gates, f"{name} ({cell.name})"


def classify(run, estimates):
    classes, unclassified = {}, []
    for name, row in run.instances.items():
        if PHYSICAL_CELL.match(row["cell"]):
            classes[name] = "physical"
            continue
        cell = run.cells[row["cell"]]
        group = None
        if cell.macro:
            group = ("memory:" if cell.name in estimates else "block:") + cell.name
        elif cell.gate:
            group = "clock_gates"
        elif cell.register:
            group = "registers"
        elif name in run.clock_instances:
            group = "clock_tree" if cell.buffer else None
        else:
            for key, _, pattern in FLOW_PATTERNS:
                if pattern.match(name):
                    group = key if cell.buffer else None
                    break
            else:
                if cell.tie:
                    group = "ties"
                elif SYNTHESIZED.match(name) or ECO.match(name) or "." in name:
                    group = "logic"
        if group is None:
            unclassified.append(f"{name} ({cell.name})")
        classes[name] = group
    if unclassified:
        fail(f"{len(unclassified)} instances could not be classified: {', '.join(unclassified[:10])}")
    stray = sorted(name for name in run.clock_instances if classes.get(name) not in ("clock_tree", "clock_gates"))
    if stray:
        fail(f"{len(stray)} instances on the clock network are neither buffers nor clock gates, e.g. {stray[0]}")
    return classes


class Breakdown:
    def __init__(self, run, level, slice_folder):
        self.run = run
        self.level = level
        self.slice_folder = slice_folder
        self.figures = run.figures
        self.power_mw = self.figures["power_mw"]
        self.slew_ps = self.figures["clock_slew_ps"]
        limits = tomllib.loads(existing(ROOT / "signoff" / f"{level}.limits.toml").read_text())
        self.estimates = limits.get("power", {}).get("macro_mw", {})
        self.classes = classify(run, self.estimates)
        self.counts = collections.Counter(self.classes.values())
        macros = {run.instances[name]["cell"] for name, group in self.classes.items()
                  if group.startswith(("memory:", "block:"))}
        self.memories = sorted(macros & set(self.estimates))
        self.blocks = sorted(macros - set(self.estimates))
        if len(self.blocks) > 1:
            fail(f"several hardened blocks without a fixed estimate: {', '.join(self.blocks)}")
        self.flop_clocks()
        self.groups()
        self.check_report()
        self.units()
        self.gating()
        self.macro_clocks()

    def flop_clocks(self):
        run = self.run
        self.flop_clock_mw, self.gated_by, self.clock_root = {}, {}, {}
        for name, group in self.classes.items():
            if group == "registers":
                cell = run.cell(name)
                pin = cell.pin_where("clock")
                self.flop_clock_mw[name] = clock_pin_mw(cell, pin, name, run.activity, self.slew_ps)
                gates, self.clock_root[name] = run.trace(run.net(name, pin))
                self.gated_by[name] = gates[0] if gates else None
        self.flops = sorted(self.gated_by)

        # The estimate against flops whose other pins never toggle
        self.quiet = []
        for name in self.flops:
            cell = run.cell(name)
            others = [pin for pin in cell.input_pins + cell.output_pins if not cell.pins[pin]["clock"]]
            if all(run.activity.get(f"{name}.{pin}", (0, 0))[0] == 0 for pin in others):
                self.quiet.append(name)
        self.quiet_estimate = sum(self.flop_clock_mw[name] for name in self.quiet)
        self.quiet_listed = sum(run.instances[name]["internal"] for name in self.quiet)

    def add(self, key, label="", cells=0, internal=0.0, switching=0.0, leakage=0.0, total=0.0, split=True):
        entry = self.rows.setdefault(key, {"label": label, "cells": 0, "internal": 0.0, "switching": 0.0,
                                           "leakage": 0.0, "total": 0.0, "split": split})
        entry["cells"] += cells
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += total

    def groups(self):
        self.rows = {}
        for key in ("clock_tree", "clock_gates", "clock_pins", "registers", "logic", "ties", "hold", "repair",
                    "port", "scan_enable"):
            self.add(key, GROUP_LABELS[key])
        for memory in self.memories:
            self.add(f"memory:{memory}", f"Memory {memory}, Liberty part")
        for memory in self.memories:
            self.add(f"estimate:{memory}", f"Memory {memory}, fixed estimate", split=False)
        for block in self.blocks:
            self.add(f"block:{block}", f"{block} macros", split=False)
        self.add("physical", GROUP_LABELS["physical"])

        for name, group in self.classes.items():
            row = self.run.instances[name]
            parts = {part: row[part] for part in ("internal", "switching", "leakage", "total")}
            if group == "registers":
                estimate = self.flop_clock_mw[name]
                self.add("clock_pins", cells=1, internal=estimate, total=estimate)
                parts["internal"] -= estimate
                parts["total"] -= estimate
            if group.startswith("block:"):
                if row["total"] != 0.0:
                    fail(f"{name} shows {row['total']} mW in instances.tsv where 0 is expected")
                self.add(group, cells=1)
                continue
            self.add(group, cells=1, **parts)
            if group.startswith("memory:"):
                self.add(f"estimate:{row['cell']}", cells=1, total=self.estimates[row["cell"]])

    def check_report(self):
        figures = self.figures
        self.listed = {part: sum(row[part] for row in self.run.instances.values())
                       for part in ("internal", "switching", "leakage")}
        for part, value in self.listed.items():
            if abs(value - figures[f"{part}_power_mw"]) > TOLERANCE_MW:
                fail(f"instances.tsv sums to {value:.4f} mW {part}, report.json says "
                     f"{figures[part + '_power_mw']:.4f}")
        memory_mw = sum(self.rows[f"{kind}:{memory}"]["total"]
                        for memory in self.memories for kind in ("memory", "estimate"))
        block_mw = figures["macro_power_mw"] - memory_mw
        self.block_each_mw = self.slice_note = None
        if self.blocks:
            block = self.blocks[0]
            count = self.rows[f"block:{block}"]["cells"]
            self.block_each_mw = block_mw / count
            for note in self.run.notes:
                match = re.match(rf"each {block} counts with the ([\d.]+) mW of its own run", note)
                if match:
                    self.slice_note = float(match.group(1))
            if self.slice_folder:
                report = json.loads(existing(pathlib.Path(self.slice_folder) / "report.json").read_text())
                slice_mw = report.get("figures", {}).get("power_mw")
                if report.get("top") != block or not isinstance(slice_mw, (int, float)):
                    fail(f"{self.slice_folder} is not a finished run of {block}")
                if abs(count * slice_mw - block_mw) > TOLERANCE_MW:
                    fail(f"{count} x {slice_mw:.4f} mW of the slice run differs from the macros' {block_mw:.4f} mW")
            elif self.slice_note is None:
                fail(f"report.json does not state the power that each {block} counts with")
            if self.slice_note is not None and abs(self.slice_note - self.block_each_mw) > 0.005 + 1e-9:
                fail(f"macro_power_mw gives {self.block_each_mw:.4f} mW for each {block}, "
                     f"the run's note {self.slice_note} mW")
            self.rows[f"block:{block}"]["total"] = block_mw
        elif abs(block_mw) > TOLERANCE_MW:
            fail(f"macro_power_mw {figures['macro_power_mw']:.4f} differs from the memories' Liberty part and "
                 f"fixed estimates, {memory_mw:.4f}")
        self.group_sum = sum(entry["total"] for entry in self.rows.values())
        if abs(self.group_sum - self.power_mw) > TOLERANCE_MW:
            fail(f"the groups sum to {self.group_sum:.4f} mW, report.json's power_mw is {self.power_mw:.4f}")

        self.slacks = {}
        for key, value in figures.items():
            match = re.match(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$", key)
            if match:
                check, mode, corner = match.groups()
                if (check, mode) not in self.slacks or value < self.slacks[check, mode][0]:
                    self.slacks[check, mode] = (value, corner)
        self.modes = sorted({mode for _, mode in self.slacks})
        if not self.modes or any((check, mode) not in self.slacks
                                 for check in ("setup", "hold") for mode in self.modes):
            fail("report.json lacks a setup or hold slack of some mode")

    def unit_of(self, name):
        group = self.classes[name]
        if group.startswith("block:"):
            return f"{group[6:]} macros"
        return name.split(".", 1)[0] if "." in name else None

    def unit_label(self, name):
        group = self.classes[name]
        if self.unit_of(name):
            return self.unit_of(name)
        if SYNTHESIZED.match(name):
            return "Synthesized logic (_N_)"
        if ECO.match(name):
            return "ECO cells (eco_*)"
        if group == "registers":
            return f"{self.level}'s own registers"
        if group in FLOW_LABELS:
            return f"{GROUP_LABELS[group]} ({FLOW_LABELS[group]})"
        return GROUP_LABELS[group]

    def attribute(self, start):
        # An unnamed cell follows the unit that most of its loads belong to, through other unnamed cells.
        run, stack, visiting = self.run, [start], set()
        while stack:
            name = stack[-1]
            if name in self.attributed:
                stack.pop()
                continue
            outputs = [net for pin in run.cell(name).output_pins for net in run.netlist[name][1].get(pin, [])]
            successors = [load for net in outputs for load in run.loads.get(net, [])]
            pending = [load for load in successors
                       if self.unit_of(load) is None and load not in self.attributed and load not in visiting]
            if pending and name not in visiting:
                visiting.add(name)
                stack.extend(pending)
                continue
            votes = collections.Counter(self.unit_of(load) or self.attributed.get(load) for load in successors)
            votes.update("ports" for net in outputs if net in run.port_outputs)
            votes.pop(None, None)
            self.attributed[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "ports"
            stack.pop()

    def units(self):
        self.unit_rows, self.attributed = {}, {}
        for name, group in self.classes.items():
            if group == "physical":
                continue
            row = self.run.instances[name]
            entry = self.unit_rows.setdefault(self.unit_label(name), {
                "cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
            entry["cells"] += 1
            for part in ("internal", "switching", "leakage", "total"):
                entry[part] += row[part]
            if group.startswith("memory:"):
                entry["total"] += self.estimates[row["cell"]]
            if group.startswith("block:"):
                entry["total"] += self.block_each_mw
            if group == "logic" and self.unit_of(name) is None:
                self.attribute(name)
        self.logic_by_unit = collections.Counter()
        for name, unit in self.attributed.items():
            if self.classes[name] == "logic" and self.unit_of(name) is None:
                self.logic_by_unit[unit] += self.run.instances[name]["total"]
        self.unit_sum = sum(entry["total"] for entry in self.unit_rows.values())
        if abs(self.unit_sum - self.power_mw) > TOLERANCE_MW:
            fail(f"the units sum to {self.unit_sum:.4f} mW, report.json's power_mw is {self.power_mw:.4f}")

    def gating(self):
        run = self.run
        self.gates = [name for name, group in self.classes.items() if group == "clock_gates"]
        self.enable_duty = {}
        for gate in self.gates:
            key = f"{gate}.{run.cell(gate).pin_where('gate_enable')}"
            if key not in run.activity:
                fail(f"no activity for {key}")
            self.enable_duty[gate] = run.activity[key][1]
        self.chained = [gate for gate in self.gates
                        if run.trace(run.net(gate, run.cell(gate).pin_where("gate_clock")))[0]]
        self.idle_gates = [gate for gate in self.gates if gate not in set(self.gated_by.values())]
        by_root, by_unit = collections.defaultdict(list), collections.defaultdict(list)
        for name in self.flops:
            by_root[self.clock_root[name]].append(name)
            by_unit[self.unit_label(name)].append(name)
        self.root_rows = [self.gating_row(root, by_root[root]) for root in sorted(by_root)]
        self.root_rows.append(self.gating_row("All flops", self.flops))
        self.unit_gating_rows = [self.gating_row(unit, by_unit[unit])
                                 for unit in sorted(by_unit, key=lambda unit: -len(by_unit[unit]))]
        self.unit_gating_rows.append(self.gating_row("All flops", self.flops))
        self.odd_roots = sorted({root for root in self.clock_root.values() if root not in run.port_inputs})

    def gating_row(self, label, members):
        gated = [name for name in members if self.gated_by[name]]
        weights = collections.Counter(self.gated_by[name] for name in gated)
        weighted = sum(self.enable_duty[gate] * weights[gate] for gate in weights) / len(gated) if gated else None
        mean = sum(self.enable_duty[gate] for gate in weights) / len(weights) if weights else None
        return [label, len(members), len(gated), share(len(gated), len(members)), len(weights),
                "n/a" if weighted is None else f"{weighted:.4f}", "n/a" if mean is None else f"{mean:.4f}",
                sum(self.flop_clock_mw[name] for name in members)]

    def macro_clocks(self):
        run = self.run
        self.macro_pins = collections.defaultdict(list)
        self.macro_pin_mw = 0.0
        for name, group in self.classes.items():
            if not group.startswith(("memory:", "block:")):
                continue
            cell = run.cell(name)
            for pin in (pin for pin, data in cell.pins.items() if data["clock"]):
                found, root = run.trace(run.net(name, pin))
                rate_mhz = run.activity.get(f"{name}.{pin}", (0, 0))[0] / 2e6
                if group.startswith("memory:"):
                    pin_mw = clock_pin_mw(cell, pin, name, run.activity, self.slew_ps)
                    self.macro_pin_mw += pin_mw
                    pin_text = f"{pin_mw:.3f}"
                else:
                    pin_text = "own run"
                key = (cell.name, pin, f"yes, {found[0]}" if found else "no", root, f"{rate_mhz:.1f}", pin_text)
                self.macro_pins[key].append(name)

    def document(self):
        run, figures, rows, counts = self.run, self.figures, self.rows, self.counts
        power_mw = self.power_mw
        title = f"Power breakdown of {run.name}"
        out = [title, "=" * len(title), ""]
        out.append(paragraph(
            f"The run ``{run.folder.name}`` of ``{self.level}`` reports {power_mw:.3f} mW in mode {run.mode} at "
            f"the {run.corner} corner on the workload {run.workload} ({figures['workload_ns']:.0f} ns). The "
            f"standard cells' figures are the rows of ``power/instances.tsv``, and the groups below sum to "
            f"{self.group_sum:.4f} mW against report.json's {power_mw:.4f} mW."))
        if self.memories:
            fixed = ", ".join(f"{memory} {self.estimates[memory]} mW" for memory in self.memories)
            out.append(paragraph(
                f"Each memory counts with its Liberty power and with the specification's fixed estimate for each "
                f"instance ({fixed}). The estimate rows therefore have a total only."))
        if self.blocks:
            block = self.blocks[0]
            out.append(paragraph(
                f"Each {block} shows 0 in ``instances.tsv`` and counts with {self.block_each_mw:.4f} mW, which is "
                f"report.json's macro_power_mw over its {rows['block:' + block]['cells']} instances"
                + (f". The run's note gives {self.slice_note} mW" if self.slice_note is not None else "")
                + (f", and the slice run ``{pathlib.Path(self.slice_folder).name}`` agrees" if self.slice_folder
                   else "") + "."))
        out.append(paragraph(
            f"The flop clock pins are an estimate. For every flop we take the internal energy of its clock pin from "
            f"Liberty, weight each ``when`` condition by the duties in ``activity.tcl`` (pins taken as independent, "
            f"as the timer does), read the tables at the report's clock slew of {self.slew_ps:.1f} ps and multiply "
            f"by the clock pin's toggle rate in ``activity.tcl``. That power moves from the flops to its own row, "
            f"and the rest stays under \"registers, data\". On the {len(self.quiet)} flops whose other pins never "
            f"toggle, the estimate gives {self.quiet_estimate:.4f} mW where ``instances.tsv`` lists "
            f"{self.quiet_listed:.4f} mW of internal power."))

        out += ["Power by group", "--------------", ""]
        table = []
        for entry in rows.values():
            split = [entry[part] for part in ("internal", "switching", "leakage")] if entry["split"] else ["", "", ""]
            table.append([entry["label"], entry["cells"], *split, entry["total"], share(entry["total"], power_mw)])
        table.append(["Total without fill, decap and tap", len(run.instances) - counts["physical"],
                      *self.listed.values(), self.group_sum, share(self.group_sum, power_mw)])
        out.append(rst_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
                             table))
        text = f"The flop clock pins and the registers' data rows count the same {counts['registers']} flops"
        out.append(paragraph(text + (", and the memories' two rows the same instances." if self.memories else ".")))

        out += ["Classification", "~~~~~~~~~~~~~~", ""]
        out.append(paragraph("The first rule that fits an instance takes it, in this order:"))
        table = [
            ["Liberty macro with a fixed estimate", "Memory rows",
             sum(counts[f"memory:{memory}"] for memory in self.memories)],
            ["Liberty macro without a fixed estimate", "Hardened block macros",
             sum(counts[f"block:{block}"] for block in self.blocks)],
            ["Liberty clock_gating_integrated_cell", GROUP_LABELS["clock_gates"], counts["clock_gates"]],
            ["Liberty ff or latch", "Flop clock pins and registers", counts["registers"]],
            ["Buffer or inverter in clocks.log's clock group, or named clkbuf_*, clkmem_*",
             GROUP_LABELS["clock_tree"], counts["clock_tree"]],
        ]
        table += [[f"Name {FLOW_LABELS[key]}, a buffer or inverter", GROUP_LABELS[key], counts[key]]
                  for key in FLOW_LABELS if key != "clock_tree"]
        table += [
            ["Liberty tie cell", GROUP_LABELS["ties"], counts["ties"]],
            ["Name _N_, eco_* or a hierarchical name", GROUP_LABELS["logic"], counts["logic"]],
            ["Cell FILLER*, DECAP*, TAPCELL*", GROUP_LABELS["physical"], counts["physical"]],
        ]
        out.append(rst_table(["Rule", "Group", "Cells"], table))
        off_pattern = sum(1 for name, group in self.classes.items()
                          if group == "clock_tree" and not FLOW_PATTERNS[0][2].match(name))
        out.append(paragraph(
            f"The timer's clock group in ``clocks.log`` holds only buffers, inverters and clock gates, and "
            f"{off_pattern} of its buffers carry a name other than {FLOW_LABELS['clock_tree']}. An instance that "
            f"no rule takes, or a flow name on a cell other than a buffer or inverter, stops the script."))

        out += ["Power by unit", "-------------", ""]
        out.append(paragraph(
            "A unit is the first component of an instance's hierarchical name. Cells that synthesis or the flow "
            "named without a unit have their own rows, and the totals hold the memories' fixed estimates. The last "
            "column is an estimate. It gives each unnamed logic cell to the unit that most of its loads belong "
            "to, looking through other unnamed cells and flow buffers."))
        table = [[unit, entry["cells"], entry["internal"], entry["switching"], entry["leakage"], entry["total"],
                  share(entry["total"], power_mw), self.logic_by_unit.get(unit, 0.0)]
                 for unit, entry in sorted(self.unit_rows.items(), key=lambda item: -item[1]["total"])]
        if self.logic_by_unit.get("ports"):
            table.append(["Logic that only drives ports", "", "", "", "", "", "", self.logic_by_unit["ports"]])
        table.append(["Total", sum(entry["cells"] for entry in self.unit_rows.values()), *self.listed.values(),
                      self.unit_sum, share(self.unit_sum, power_mw), sum(self.logic_by_unit.values())])
        out.append(rst_table(["Unit or name", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                              "Share %", "Unnamed logic feeding it mW"], table))

        out += ["Clock gating", "------------", ""]
        mean = (f", whose enables have a mean duty of {sum(self.enable_duty.values()) / len(self.gates):.4f}"
                if self.gates else "")
        out.append(paragraph(
            f"Each flop's clock pin is traced back through buffers and inverters to the nearest clock gate's "
            f"output or to a clock port. The enable duty is the duty of the gate's enable pin in "
            f"``activity.tcl``, weighted by the flops that the gate drives or taken once for each gate. The last "
            f"column is the clock pin estimate. The level has {len(self.gates)} clock gates{mean}. Of these, "
            f"{len(self.chained)} sit behind another gate and {len(self.idle_gates)} drive no flop."))
        if self.odd_roots:
            out.append(paragraph(f"Some clock pins trace back to another cell: {', '.join(self.odd_roots[:5])}."))
        headers = ["Flops", "Gated", "Gated %", "Gates", "Duty weighted", "Duty per gate", "Clock pins mW"]
        out.append(rst_table(["Clock root"] + headers, self.root_rows))
        out.append(rst_table(["Unit or name"] + headers, self.unit_gating_rows))
        if self.macro_pins:
            text = "The macros' clock pins, with their rate in rising edges"
            if self.memories:
                text += (f" and, for a memory, the clock pin's own power from Liberty (in all "
                         f"{self.macro_pin_mw:.3f} mW, which is part of the memories' Liberty rows)")
            out.append(paragraph(text + ":"))
            table = [[span(names), *key]
                     for key, names in sorted(self.macro_pins.items(), key=lambda item: (item[1], item[0]))]
            out.append(rst_table(["Instances", "Cell", "Pin", "Gated", "Root", "Clock MHz", "Pin mW each"], table))

        out += ["Counts", "------", ""]
        placed = [name for name, group in self.classes.items()
                  if group != "physical" and not group.startswith(("memory:", "block:"))]
        area = sum(run.cell(name).area for name in placed)
        vt_count, vt_area = collections.Counter(), collections.Counter()
        for name in placed:
            match = VT_SUFFIX.search(run.cell(name).name)
            if not match:
                fail(f"{name} ({run.cell(name).name}) has no threshold-voltage suffix")
            vt_count[match.group(1)] += 1
            vt_area[match.group(1)] += run.cell(name).area
        table = [
            ["Placed cells without fill, decap, tap and macros", len(placed),
             f"report.json {figures['placed_cells']}"],
            ["Cell area um2 from Liberty", f"{area:.3f}", f"report.json {figures['cell_area_um2']:.3f}"],
            ["Flops", counts["registers"], ""],
            ["Clock gates", counts["clock_gates"], ""],
            ["Clock-tree buffers and inverters", counts["clock_tree"], ""],
            ["Hold buffers", counts["hold"], ""],
            ["Repair buffers", counts["repair"], ""],
            ["Port buffers", counts["port"], ""],
        ]
        for suffix, label in (("R", "regular"), ("L", "low"), ("SL", "super-low")):
            table.append([f"Cells _{suffix} ({label} Vt)", vt_count[suffix],
                          f"{share(vt_count[suffix], len(placed))} % of cells, "
                          f"{share(vt_area[suffix], area)} % of area"])
        for mode in self.modes:
            for check in ("setup", "hold"):
                value, corner = self.slacks[check, mode]
                table.append([f"Worst {check} slack, mode {mode}", f"{value * 1000:.1f} ps", f"corner {corner}"])
        out.append(rst_table(["Figure", "Value", "Note"], table))
        return "\n".join(out)

    def summary(self):
        lines = [f"{self.level}: {self.power_mw:.3f} mW in report.json, the groups sum to {self.group_sum:.3f} mW"]
        for entry in sorted(self.rows.values(), key=lambda entry: -entry["total"])[:5]:
            percent = share(entry["total"], self.power_mw)
            lines.append(f"  {entry['label']:<42} {entry['total']:8.3f} mW {percent:>5} %")
        gated = sum(1 for name in self.flops if self.gated_by[name])
        lines.append(f"  {len(self.flops)} flops, {gated} behind a clock gate ({share(gated, len(self.flops))} %)")
        if self.memories:
            ungated = sum(len(names) for key, names in self.macro_pins.items() if key[2] == "no")
            total = sum(len(names) for names in self.macro_pins.values())
            lines.append(f"  memory clock pins {self.macro_pin_mw:.3f} mW, {ungated} of {total} pins ungated")
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a finished signoff run folder")
    parser.add_argument("--level", required=True, choices=["export_slice", "flow_exporter"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", help="the slice's own run folder, to check the slices' share exactly")
    arguments = parser.parse_args()

    breakdown = Breakdown(Run(pathlib.Path(arguments.run), arguments.level), arguments.level, arguments.slice)
    pathlib.Path(arguments.out).write_text(breakdown.document())
    print(breakdown.summary())
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
