#!/usr/bin/env python3
"""Activity of a testbench window for the gate netlists, and the power ratios of three workloads."""

import argparse
import re
import sys
from collections import defaultdict

FLOP_CELLS = r"sg13g2_s?df"
CLOCK_GATE_CELLS = r"sg13g2_s?lgcp"
CLOCK_SINK_PINS = r"(CLK|A_CLK|B_CLK)$"
SKIPPED_CELLS = r"sg13g2_(fill|decap|tiehi|tielo|antennanp)"


# Netlists

def read_netlists(paths):
    """{module: {"ports": [(direction, name, msb, lsb)], "instances": [(cell, name, {pin: net})]}}"""
    modules = {}
    for path in paths:
        text = open(path, errors="replace").read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            head = re.match(r"module\s+(\S+?)\s*\(", statement)
            if head:
                module = modules.setdefault(head.group(1), {"ports": [], "instances": []})
                continue
            if module is None or not statement:
                continue
            port = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if port:
                for name in port.group(4).split(","):
                    msb = int(port.group(2)) if port.group(2) else None
                    lsb = int(port.group(3)) if port.group(3) else None
                    module["ports"].append((port.group(1), name.strip().lstrip("\\"), msb, lsb))
                continue
            if re.match(r"(wire|reg|assign|supply[01])\b", statement):
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)))
                module["instances"].append((instance.group(1), instance.group(2).lstrip("\\"), pins))
    if not modules:
        raise ValueError("no module in " + " ".join(paths))
    return modules


# Clock tree estimate

def insert_clock_tree(path, output, buffer, fanout):
    """Copy of a netlist with a buffer tree on every clock net that has more sinks than one buffer drives."""
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    buffers = 0
    sinks_moved = 0
    module_start = 0
    for index, statement in enumerate(statements):
        if re.match(r"\s*module\s", statement):
            module_start = index
        if not re.match(r"\s*endmodule", statement):
            continue

        # Clock nets and their sinks in this module
        instances = {}
        clock_nets = set()
        for position in range(module_start, index):
            instance = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statements[position], re.S)
            if not instance or instance.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
            instances[position] = (instance.group(1), pins)
            if re.match(FLOP_CELLS + "|" + CLOCK_GATE_CELLS, instance.group(1)) and pins.get("CLK"):
                clock_nets.add(pins["CLK"])
        sinks = defaultdict(list)
        for position, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net in clock_nets and re.match(CLOCK_SINK_PINS, pin):
                    sinks[net].append((position, pin))

        # Buffers in groups of fanout, level by level
        added = []
        for net, loads in sinks.items():
            while len(loads) > fanout:
                upper = []
                for first in range(0, len(loads), fanout):
                    name = f"clock_tree_{buffers}"
                    buffers += 1
                    for position, pin in loads[first:first + fanout]:
                        if position is None:
                            added[pin] = added[pin].replace(f".A({net} )", f".A({name}_net)")
                            continue
                        statements[position] = re.sub(r"(\.%s\s*\(\s*)%s(\s*\))" % (pin, re.escape(net)),
                                                      lambda match: match.group(1) + f"{name}_net" + match.group(2),
                                                      statements[position])
                        sinks_moved += 1
                    added.append(f"\n  wire {name}_net")
                    added.append(f"\n  {buffer} {name} (.A({net} ), .X({name}_net))")
                    upper.append((None, len(added) - 1))
                loads = upper
        if added:
            statements[index - 1] += ";" + ";".join(added)
    with open(output, "w") as out:
        out.write(";".join(statements))
    return buffers, sinks_moved


def tree(arguments):
    for path in arguments.netlist:
        output = f"{arguments.output}/{path.rsplit('/', 1)[-1]}"
        buffers, sinks = insert_clock_tree(path, output, arguments.buffer, arguments.fanout)
        print(f"{output}: {buffers} x {arguments.buffer} in front of {sinks} clock pins")
    return 0


# Value change dump

class Dump:
    """Toggle counts and time at 1 of chosen bits, from $dumpvars to $dumpoff."""

    def __init__(self, path, root):
        self.path = path
        self.root = root.split(".")
        self.variables = {}
        self.scopes = set()
        self.start = None
        self.end = None
        self.timescale = None
        self._read_header()

    def _read_header(self):
        scope = []
        self.stream = open(self.path, errors="replace")
        words = []
        for line in self.stream:
            words += line.split()
            if "$enddefinitions" in words:
                break
            if words and words[-1] != "$end":
                continue
            if words[:1] == ["$scope"]:
                scope.append(words[2])
                self.scopes.add(".".join(scope))
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"]:
                width, code, name = int(words[2]), words[3], words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6 and re.match(r"\[-?\d+(:-?\d+)?\]$", words[5]):
                    bounds = [int(value) for value in words[5][1:-1].split(":")]
                    msb, lsb = bounds[0], bounds[-1]
                self.variables[".".join(scope + [name])] = (code, width, msb, lsb)
            elif words[:1] == ["$timescale"]:
                self.timescale = "".join(words[1:-1])
            words = []
        if self.timescale is None:
            raise ValueError(f"{self.path}: no $timescale")

    def find(self, path, bit):
        """(code, position) of a bit under the root, position 0 being the leftmost character."""
        entry = self.variables.get(".".join(self.root + path))
        if entry is None:
            return None
        code, width, msb, lsb = entry
        if bit is None:
            return (code, 0) if width == 1 else None
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            return None
        return code, (msb - bit if msb >= lsb else bit - msb)

    def has_scope(self, path):
        return ".".join(self.root + path) in self.scopes

    def count(self, wanted):
        """{(code, position): [toggles, time at 1]} for the wanted bits."""
        widths = {}
        for code, position in wanted:
            widths[code] = max(widths.get(code, 0), position + 1)
        width_of = {entry[0]: entry[1] for entry in self.variables.values()}
        value = {code: "x" * width_of[code] for code in widths}
        since = {code: [0] * width_of[code] for code in widths}
        toggles = {code: [0] * width_of[code] for code in widths}
        high = {code: [0] * width_of[code] for code in widths}
        now = None
        for line in self.stream:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                if self.start is None:
                    self.start = now
                continue
            if head == "$":
                if line.startswith("$dumpoff"):
                    break
                continue
            if head in "01xzXZ":
                code, bits = line[1:].strip(), head.lower()
            elif head in "bB":
                bits, code = line[1:].split()
                bits = bits.lower()
            else:
                continue
            if code not in widths:
                continue
            width = len(value[code])
            if len(bits) < width:
                bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
            old = value[code]
            if bits == old:
                continue
            for position in range(width):
                before, after = old[position], bits[position]
                if before != after:
                    if before == "1":
                        high[code][position] += now - since[code][position]
                    if before in "01" and after in "01":
                        toggles[code][position] += 1
                    since[code][position] = now
            value[code] = bits
        self.end = now
        for code in widths:
            for position, bit in enumerate(value[code]):
                if bit == "1":
                    high[code][position] += self.end - since[code][position]
        self.stream.close()
        if self.start is None or self.end is None or self.end <= self.start:
            raise ValueError(f"{self.path}: no window between $dumpvars and $dumpoff")
        return {(code, position): (toggles[code][position], high[code][position]) for code, position in wanted}


# Mapping of netlist pins to dumped signals

def signal_path(name):
    """Register instance name to (scopes, variable, bit), e.g. a.b.count[3]$_DFF_PN0_ to (['a', 'b'], 'count', 3)."""
    name = name.split("$", 1)[0]
    parts = name.split(".")
    last = re.match(r"(.+?)((?:\[\d+\])*)$", parts[-1])
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", last.group(2))]
    variable = last.group(1)
    if len(indices) > 1:
        variable += "".join(f"[{index}]" for index in indices[:-1])
    return parts[:-1], variable, indices[-1] if indices else None


def collect(modules, module_name, dump, prefix, hierarchy, pins, statistics):
    """Fill pins {(hierarchy path, pin): (code, position)} for one instance of module_name."""
    module = modules[module_name]
    level = statistics[module_name]
    for direction, name, msb, lsb in module["ports"] if not hierarchy else []:
        if direction != "input":
            continue
        bits = [None] if msb is None else range(min(msb, lsb), max(msb, lsb) + 1)
        for bit in bits:
            found = dump.find(prefix + [name], bit)
            if found:
                pins[(tuple(hierarchy), name if bit is None else f"{name}[{bit}]")] = found
    for cell, name, connections in module["instances"]:
        if cell in modules:
            collect(modules, cell, dump, prefix + name.split("."), hierarchy + [name], pins, statistics)
            continue
        if re.match(SKIPPED_CELLS, cell):
            continue
        scopes = name.split(".")
        if re.match(FLOP_CELLS, cell):
            level["flops"] += 1
            path, variable, bit = signal_path(name)
            found = dump.find(prefix + path + [variable], bit)
            if found and "Q" in connections:
                pins[(tuple(hierarchy + [name]), "Q")] = found
                level["flops annotated"] += 1
                continue
        if dump.has_scope(prefix + scopes):
            level["cell instances"] += 1
            hit = False
            for pin in connections:
                found = dump.find(prefix + scopes + [pin], None)
                if found:
                    pins[(tuple(hierarchy + [name]), pin)] = found
                    hit = True
            level["cell instances annotated"] += hit


def write_saif(path, scope, pins, counts, duration, timescale):
    tree = {}
    for (hierarchy, pin), found in pins.items():
        node = tree
        for name in hierarchy:
            node = node.setdefault(name, {})
        node.setdefault(None, []).append((pin, counts[found]))

    def emit(out, node, indent):
        nets = node.get(None, [])
        if nets:
            out.write(f"{indent}(NET\n")
            for pin, (toggles, high) in sorted(nets):
                out.write(f"{indent}  ({pin} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))\n")
            out.write(f"{indent})\n")
        for name in sorted(key for key in node if key is not None):
            out.write(f"{indent}(INSTANCE {name}\n")
            emit(out, node[name], indent + "  ")
            out.write(f"{indent})\n")

    number, unit = re.match(r"(\d+)\s*(\w+)", timescale).groups()
    with open(path, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {number} {unit})\n(DURATION {duration})\n")
        root = {}
        node = root
        for name in scope.split("."):
            node = node.setdefault(name, {})
        node.update(tree)
        emit(out, root, "")
        out.write(")\n")


def activity(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise ValueError(f"module {arguments.top} is not in the netlists")
    dump = Dump(arguments.vcd, arguments.scope)
    pins = {}
    statistics = defaultdict(lambda: defaultdict(int))
    collect(modules, arguments.top, dump, [], [], pins, statistics)
    counts = dump.count(set(pins.values()))
    duration = dump.end - dump.start
    write_saif(arguments.output, arguments.scope, pins, counts, duration, dump.timescale)

    print(f"window {dump.start} to {dump.end} ({dump.timescale} units), {len(pins)} pins annotated")
    print(f"{'level':<12} {'flops':>7} {'annotated':>10} {'cells':>6} {'annotated':>10}")
    for module, figures in statistics.items():
        print(f"{module:<12} {figures['flops']:>7} {figures['flops annotated']:>10} "
              f"{figures['cell instances']:>6} {figures['cell instances annotated']:>10}")
    flops = sum(figures["flops"] for figures in statistics.values())
    annotated = sum(figures["flops annotated"] for figures in statistics.values())
    if flops == 0 or annotated < arguments.least_flops * flops:
        print(f"FAIL: {annotated} of {flops} flops found in the dump")
        return 1
    return 0


# Power ratios

def standard_cell_power(path):
    """Total less macros and pads, in W, from a report_power table."""
    groups = {}
    for line in open(path, errors="replace"):
        row = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+((?:[-\d.eE+]+\s+){3}[-\d.eE+]+)", line)
        if row:
            groups[row.group(1)] = [float(value) for value in row.group(2).split()]
    if "Total" not in groups or "Macro" not in groups:
        raise ValueError(f"{path}: no power table")
    annotation = dict(re.findall(r"^(saif|vcd|unannotated)\s+(\d+)", open(path, errors="replace").read(), re.M))
    pins = sum(int(count) for count in annotation.values())
    pad = groups.get("Pad", [0.0] * 4)
    return {
        "cells": groups["Total"][3] - groups["Macro"][3] - pad[3],
        "clock": groups.get("Clock", [0.0] * 4)[3],
        "macro": groups["Macro"][3],
        "annotated": int(annotation.get("saif", 0)) + int(annotation.get("vcd", 0)),
        "pins": pins,
    }


def check(arguments):
    figures = {}
    for workload in ("full", "partial", "idle"):
        figures[workload] = standard_cell_power(getattr(arguments, workload))
    full = figures["full"]["cells"]
    limits = {"full": None, "partial": arguments.partial_limit, "idle": arguments.idle_limit}
    margins = {"full": None, "partial": arguments.partial_limit, "idle": arguments.idle_margin}
    failed = False
    print(f"{'workload':<10} {'cells mW':>9} {'clock mW':>9} {'SRAM mW':>8} {'pins annotated':>15} {'of full':>8} "
          f"{'limit':>6} {'target':>7}")
    for workload, power in figures.items():
        ratio = power["cells"] / full if full > 0 else float("inf")
        limit, margin = limits[workload], margins[workload]
        verdict = ""
        if limit is not None:
            if ratio > limit:
                verdict = "FAIL, over the limit"
            elif ratio > margin:
                verdict = "FAIL, over the target"
            else:
                verdict = "ok"
            failed |= ratio > min(limit, margin)
        share = power["annotated"] / power["pins"] if power["pins"] else 0.0
        print(f"{workload:<10} {1e3 * power['cells']:>9.2f} {1e3 * power['clock']:>9.2f} {1e3 * power['macro']:>8.2f} "
              f"{100 * share:>14.1f}% {100 * ratio:>7.1f}% {'' if limit is None else f'{100 * limit:.0f}%':>6} "
              f"{'' if margin is None else f'{100 * margin:.0f}%':>7} {verdict}")
        if not power["annotated"]:
            print(f"{workload}: FAIL, no pin has activity from the testbench")
            failed = True
        elif share < arguments.least_annotated:
            print(f"{workload}: FAIL, {100 * share:.1f}% of pins have activity from the testbench, "
                  f"under {100 * arguments.least_annotated:.0f}%")
            failed = True
    print("power ratios: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    convert = commands.add_parser("activity", help="SAIF of netlist pins from a dump of the RTL")
    convert.add_argument("--vcd", required=True)
    convert.add_argument("--scope", default="tpg_tb.dut", help="the design in the dump")
    convert.add_argument("--top", required=True, help="top module of the netlists")
    convert.add_argument("--netlist", action="append", required=True)
    convert.add_argument("--least-flops", type=float, default=0.9, help="share of flops that must be found")
    convert.add_argument("-o", "--output", required=True)

    ratios = commands.add_parser("check", help="ratios of three power reports")
    ratios.add_argument("--full", required=True)
    ratios.add_argument("--partial", required=True)
    ratios.add_argument("--idle", required=True)
    ratios.add_argument("--partial-limit", type=float, default=0.45)
    ratios.add_argument("--idle-limit", type=float, default=0.16, help="the specification's limit")
    ratios.add_argument("--idle-margin", type=float, default=0.14, help="this project's target under the limit")
    ratios.add_argument("--least-annotated", type=float, default=0.0,
                        help="share of pins whose activity must come from the activity file")

    estimate = commands.add_parser("tree", help="netlist copies with an estimated clock tree")
    estimate.add_argument("--netlist", action="append", required=True)
    estimate.add_argument("--buffer", default="sg13g2_buf_8")
    estimate.add_argument("--fanout", type=int, default=20)
    estimate.add_argument("-o", "--output", required=True, help="folder of the copies")

    arguments = parser.parse_args()
    try:
        return {"activity": activity, "check": check, "tree": tree}[arguments.command](arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
