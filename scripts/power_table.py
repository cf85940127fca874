#!/usr/bin/env python3
"""Breaks a sign-off power run down by kind, unit and flop group, as reStructuredText tables."""
import argparse
import collections
import fnmatch
import glob
import json
import math
import os
import re
import sys

# Flop groups, where the first match wins. [*] stands for one index and * for any text, and the
# suffix that synthesis adds to a register name ($_DFF_P_) may follow.
GROUPS = [
    ("register file ratio shadows", ["u_ahb.u_regs.g_ratio[*].rx_ratio[*]", "u_ahb.u_regs.g_ratio[*].tx_ratio[*]"]),
    ("receive ratio registers", ["u_rx.g_pin[*].ratio[*]"]),
    ("transmit ratio registers", ["u_tx.g_pin[*].ratio[*]"]),
    ("receive holding flops", ["u_rx.g_pin[*].g_half[*].*slot_bit[*]"]),
    ("crossbar lane select copies", ["u_crossbar.g_pair[*].select_q[*]", "u_crossbar.g_pair[*].g_lane[*].select_q[*]"]),
    ("transmit frame buffer", ["u_tx.g_half[*].*group_bit[*]", "u_tx.g_half[*].*group_valid[*]"]),
]

# units whose first level is split by the second
SPLIT_UNITS = ["u_ahb", "g_*"]

CLOCK_GATE_CELLS = ["sg13g2_slgcp_*"]

# sign-off's own total and its figures by kind
TOLERANCE_MW = 0.1
KINDS = [
    ("sequential", "sequential_power_mw"),
    ("clock network", "clock_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def pattern_regex(pattern):
    parts = []
    for piece in re.split(r"(\[\*\]|\*)", pattern):
        if piece == "[*]":
            parts.append(r"\[\d+\]")
        elif piece == "*":
            parts.append(r".*")
        else:
            parts.append(re.escape(piece))
    return re.compile("".join(parts) + r"(\$\S*)?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# power table
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise Failure(f"{path}: the first line is not the header {' '.join(TABLE_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise Failure(f"{path} line {number}: {len(fields)} fields where {len(TABLE_HEADER)} are expected: {line[:120]!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: a power is not a number: {line[:120]!r}")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {number}: a power is not finite: {line[:120]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            raise Failure(f"{path} line {number}: instance {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], values[3])
    if not instances:
        raise Failure(f"{path}: the table lists no instance")
    return instances


# sign-off's grouping of instances and its clock sources
def read_clocks(path):
    sequential, clock, sources = set(), set(), set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("GROUP "):
            match = re.fullmatch(r"GROUP (sequential|clock) (\S+)", line)
            if not match:
                raise Failure(f"{path} line {number}: cannot read {line[:120]!r}")
            (sequential if match[1] == "sequential" else clock).add(match[2])
        elif line.startswith("CLOCK "):
            match = re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)
            if not match:
                raise Failure(f"{path} line {number}: cannot read {line[:120]!r}")
            sources.add(match[1])
    if not sequential or not sources:
        raise Failure(f"{path}: no register or clock source is listed")
    return sequential, clock, sources


def read_macro_cells(folder):
    cells = set()
    for path in glob.glob(os.path.join(folder, "macro*.lib")):
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", read_text(path), re.M))
    return cells


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = report["checks"]["power"]["figures"]
        found = {name: figures[name]["value"] for name in ["power_mw", "pad_power_mw"] + [key for _, key in KINDS]}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figures can be read ({error})")
    items = {item.get("name"): item.get("text", "") for item in report["checks"]["power"].get("items", [])}
    return found, items.get("total", "")


# pin directions
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not outputs:
        raise Failure("the LEF files define no cell")
    return outputs


# flat Verilog netlist
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    statements, current = [], []
    for token in re.findall(r"\\\S+|[^\\;]+|;", text):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    if "".join(current).strip() not in ("", "endmodule"):
        raise Failure(f"{path}: the netlist ends inside a statement")
    connection = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(,|$)")
    instances = {}
    assigns = {}
    for statement in statements:
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "module":
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not match:
                raise Failure(f"{path}: cannot read {statement[:120]!r}")
            assigns[plain(match[1])] = plain(match[2])
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read {statement[:120]!r}")
        pins, body, position = {}, match[3], 0
        while position < len(body.strip()):
            part = connection.match(body, position)
            if not part:
                raise Failure(f"{path}: cannot read the connections of {plain(match[2])}: {body[position:position + 80]!r}")
            value = part[2].strip()
            if value.startswith("{"):
                nets = [plain(net.strip()) for net in value.strip("{}").split(",") if net.strip()]
            else:
                nets = [plain(value)] if value else []
            pins[part[1]] = nets
            position = part.end()
        instances[plain(match[2])] = (match[1], pins)
    if not instances:
        raise Failure(f"{path}: the netlist has no instance")
    return instances, assigns


class ClockTracer:
    """Follows a clock net up through buffers to a clock gate or a clock source."""

    def __init__(self, netlist, assigns, outputs, clock_instances, sources):
        self.netlist, self.assigns, self.sources = netlist, assigns, sources
        self.driver = {}
        for name, (cell, pins) in netlist.items():
            if cell not in outputs:
                raise Failure(f"no LEF defines the cell {cell} of {name}")
            for pin in outputs[cell]:
                for net in pins.get(pin, []):
                    self.driver[net] = name
        self.clock_instances = clock_instances
        self.gate_of = {}

    def is_clock_net(self, net):
        net = self.assigns.get(net, net)
        return net in self.sources or self.driver.get(net) in self.clock_instances

    def clock_inputs(self, name):
        cell, pins = self.netlist[name]
        return [net for pin, nets in pins.items() for net in nets if self.is_clock_net(net) and self.driver.get(net) != name]

    def gate(self, net):
        """The nearest clock gate above a net, or None where it comes straight from a source."""
        path = []
        while True:
            net = self.assigns.get(net, net)
            if net in self.gate_of:
                found = self.gate_of[net]
                break
            if net in self.sources:
                found = None
                break
            name = self.driver.get(net)
            if name is None or name not in self.clock_instances:
                raise Failure(f"clock net {net} has no driver in the clock network")
            if is_clock_gate(self.netlist[name][0]):
                found = name
                break
            if net in path:
                raise Failure(f"clock net {net} lies on a loop")
            path.append(net)
            inputs = self.clock_inputs(name)
            if not inputs:
                raise Failure(f"clock cell {name} has no clock input")
            net = inputs[0]
        for seen in path:
            self.gate_of[seen] = found
        return found


def is_clock_gate(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in CLOCK_GATE_CELLS)


def unit_of(name, is_clock):
    levels = name.split(".")
    if len(levels) == 1:
        if is_clock:
            return "clock tree"
        return "top level ``" + re.sub(r"\d+", "*", name) + "``"
    first = re.sub(r"\[\d+\]", "[*]", levels[0])
    if len(levels) > 2 and any(fnmatch.fnmatchcase(first, pattern) for pattern in SPLIT_UNITS):
        return "``" + first + "." + re.sub(r"\[\d+\]", "[*]", levels[1]) + "``"
    return "``" + first + "``"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    text = f"{watts * 1e3:.2f}"
    return "0.00" if text == "-0.00" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder (with report.json and power/), or its power folder")
    parser.add_argument("--netlist", default="build/flow/final/piddock_tdm.v", help="routed Verilog netlist")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the platform's)")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("-o", "--output", help="file for the tables instead of standard output")
    options = parser.parse_args()

    folder = options.run.rstrip("/")
    if os.path.basename(folder) != "power" and os.path.isdir(os.path.join(folder, "power")):
        folder = os.path.join(folder, "power")
    report_path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    lefs = options.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/ihp-sg13g2/lef/*.lef")))

    figures, total_text = read_report(report_path)
    power = read_instances(os.path.join(folder, "instances.tsv"))
    registers, clock_instances, sources = read_clocks(os.path.join(folder, "clocks.log"))
    macro_cells = read_macro_cells(folder)
    netlist, assigns = read_netlist(options.netlist)
    tracer = ClockTracer(netlist, assigns, read_lef_outputs(lefs), clock_instances, sources)

    # kinds, as sign-off groups them
    kind_of = {}
    for name, (cell, _) in power.items():
        if cell in macro_cells:
            kind_of[name] = "macros"
        elif name in clock_instances:
            kind_of[name] = "clock network"
        elif name in registers:
            kind_of[name] = "sequential"
        else:
            kind_of[name] = "combinational"
    missing = (registers | clock_instances) - power.keys()
    if missing:
        raise Failure(f"clocks.log names {len(missing)} instances that the power table lacks, such as {sorted(missing)[0]}")
    if figures["pad_power_mw"]:
        raise Failure(f"sign-off counts {figures['pad_power_mw']:.2f} mW of pads, which this table does not separate")

    kind_watts = collections.Counter()
    kind_count = collections.Counter()
    for name, (cell, watts) in power.items():
        kind_watts[kind_of[name]] += watts
        kind_count[kind_of[name]] += 1
    total = sum(kind_watts.values())
    disagree = []
    if abs(total * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        disagree.append(f"total {total * 1e3:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")
    for kind, key in KINDS:
        if abs(kind_watts[kind] * 1e3 - figures[key]) > TOLERANCE_MW:
            disagree.append(f"{kind} {kind_watts[kind] * 1e3:.3f} mW against sign-off's {figures[key]:.3f} mW")
    if disagree:
        raise Failure("the table disagrees with sign-off: " + "; ".join(disagree))

    # clock of every flop and clock buffer
    flops = sorted(name for name, kind in kind_of.items() if kind == "sequential")
    gate_of = {}
    for name in flops + sorted(name for name, kind in kind_of.items() if kind == "clock network"):
        if name not in netlist:
            raise Failure(f"{name} is in the power table but not in {options.netlist}")
        if is_clock_gate(netlist[name][0]):
            continue
        inputs = tracer.clock_inputs(name)
        if len(inputs) != 1:
            raise Failure(f"{name} has {len(inputs)} clock inputs where one is expected")
        gate_of[name] = tracer.gate(inputs[0])

    # units
    units = collections.defaultdict(collections.Counter)
    for name, (cell, watts) in power.items():
        unit = units[unit_of(name, kind_of[name] == "clock network")]
        unit[kind_of[name]] += watts
        unit["instances"] += 1
        unit["flops"] += kind_of[name] == "sequential"

    # flop groups
    compiled = [(title, [pattern_regex(pattern) for pattern in patterns]) for title, patterns in GROUPS]
    members = collections.defaultdict(list)
    for name in flops:
        title = next((title for title, regexes in compiled if any(regex.match(name) for regex in regexes)), "other flops")
        members[title].append(name)
    empty = [title for title, _ in GROUPS if not members[title]]
    if empty:
        raise Failure("no flop matches the group " + ", ".join(empty))

    # tables
    out = [options.title, "=" * len(options.title), ""]
    out.append(f"Workload power from sign-off ({total_text}), read from ``{os.path.relpath(folder)}`` "
               f"with the clock connections of ``{os.path.relpath(options.netlist)}``.")
    out.append("")
    rows = [[kind, kind_count[kind], milliwatts(kind_watts[kind]), f"{figures[key]:.2f}",
             f"{100 * kind_watts[kind] / total:.1f}"] for kind, key in KINDS]
    rows.append(["**total**", sum(kind_count.values()), f"**{milliwatts(total)}**", f"{figures['power_mw']:.2f}", "100.0"])
    out.append(list_table("Power by kind", ["kind", "instances", "mW", "sign-off mW", "share %"], rows))

    header = ["unit", "instances", "flops", "sequential mW", "clock mW", "combinational mW", "macro mW", "total mW"]
    rows = []
    for label, unit in sorted(units.items(), key=lambda item: -sum(item[1][kind] for kind, _ in KINDS)):
        rows.append([label, unit["instances"], unit["flops"]] + [milliwatts(unit[kind]) for kind, _ in KINDS]
                    + [milliwatts(sum(unit[kind] for kind, _ in KINDS))])
    out.append(list_table("Power by unit", header, rows))

    header = ["group", "names", "flops", "through a gate", "from the tree", "gates", "mW", "uW per flop"]
    rows = []
    for title, patterns in GROUPS + [("other flops", [])]:
        names = members[title]
        watts = sum(power[name][1] for name in names)
        gated = [name for name in names if gate_of[name]]
        rows.append([title, ", ".join(f"``{pattern}``" for pattern in patterns) or "all other registers",
                     len(names), len(gated), len(names) - len(gated), len({gate_of[name] for name in gated}),
                     milliwatts(watts), f"{watts / len(names) * 1e6:.2f}" if names else "-"])
    watts = sum(power[name][1] for name in flops)
    gated = sum(1 for name in flops if gate_of[name])
    rows.append(["**all flops**", "", len(flops), gated, len(flops) - gated, "", milliwatts(watts),
                 f"{watts / len(flops) * 1e6:.2f}"])
    out.append(list_table("Flop groups", header, rows))

    clock_cells = [name for name, kind in kind_of.items() if kind == "clock network"]
    parts = [
        ("clock gates", [name for name in clock_cells if is_clock_gate(power[name][0])]),
        ("clock buffers below a gate", [name for name in clock_cells if gate_of.get(name)]),
        ("clock buffers from the root", [name for name in clock_cells if name in gate_of and not gate_of[name]]),
    ]
    rows = []
    for title, names in parts:
        watts = sum(power[name][1] for name in names)
        rows.append([title, len(names), milliwatts(watts), f"{watts / len(names) * 1e6:.2f}" if names else "-"])
    watts = sum(power[name][1] for name in clock_cells)
    rows.append(["**clock network**", len(clock_cells), milliwatts(watts), f"{watts / len(clock_cells) * 1e6:.2f}"])
    out.append(list_table("Clock network", ["part", "cells", "mW", "uW per cell"], rows))

    text = "\n".join(out)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_table: {failure}")
