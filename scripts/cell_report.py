#!/usr/bin/env python3
"""Cell report of gate netlists: cells, buffers, area, flops and clock gating.

usage: cell_report.py --lib FILE.lib [--lib ...] [--count MODULE=N ...] NETLIST.v [...]

A flop counts as gated when its clock pin traces back, through buffers and
inverters, to the output of an integrated clock gate. --count gives the number
of copies of a hardened block, so that the whole block can be added up.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_liberty(path):
    """{cell: {"area", "flop", "gate", "outputs"}} from one Liberty file."""
    cells = {}
    text = open(path, errors="replace").read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth, index = 1, start
        while depth and index < len(text):
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth, index = depth + 1, next_open + 1
            else:
                depth, index = depth - 1, next_close + 1
        body = text[start:index]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        outputs = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                outputs.add(pin.group(1))
        cells[name] = {
            "area": float(area.group(1)) if area else 0.0,
            "flop": re.search(r"\bff\s*\(", body) is not None,
            "gate": "clock_gating_integrated_cell" in body,
            "outputs": outputs,
        }
    return cells


def read_netlist(path):
    """{module: [(cell, instance, {pin: net})], ...} and {module: {net: net}} for assigns."""
    modules, aliases = {}, {}
    module = None
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in re.split(r";", text):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"module\s+(\\\S+|[\w$]+)", statement)
        if head:
            module = head.group(1)
            modules[module], aliases[module] = [], {}
            continue
        if statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            module = None
            head = re.match(r"module\s+(\\\S+|[\w$]+)", rest)
            if head:
                module = head.group(1)
                modules[module], aliases[module] = [], {}
            continue
        if module is None or re.match(r"(input|output|inout|wire|reg|supply[01])\b", statement):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[module][assign.group(1).strip()] = assign.group(2).strip()
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if instance:
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
            modules[module].append((instance.group(1), instance.group(2), pins))
    return modules, aliases


def report(module, instances, aliases, library):
    counts = defaultdict(int)
    area = 0.0
    unknown = defaultdict(int)
    drivers = {}
    for cell, name, pins in instances:
        counts[cell] += 1
        view = library.get(cell)
        if view is None:
            unknown[cell] += 1
            continue
        area += view["area"]
        for pin, net in pins.items():
            if pin in view["outputs"] and net:
                drivers[net] = (cell, pins)

    def gated(net):
        for _ in range(64):
            net = aliases.get(net, net)
            driver = drivers.get(net)
            if driver is None:
                return False
            cell, pins = driver
            view = library[cell]
            if view["gate"]:
                return True
            inputs = [pins[pin] for pin in pins if pin not in view["outputs"]]
            if not re.match(r"sg13g2_(buf|inv)_", cell) or len(inputs) != 1:
                return False
            net = inputs[0]
        return False

    flops = gated_flops = 0
    for cell, name, pins in instances:
        view = library.get(cell)
        if view and view["flop"]:
            flops += 1
            clock = pins.get("CLK", "")
            gated_flops += gated(clock)
    total = sum(counts.values())
    buffers = sum(count for cell, count in counts.items() if re.match(r"sg13g2_buf_", cell))
    inverters = sum(count for cell, count in counts.items() if re.match(r"sg13g2_inv_", cell))
    gates = sum(count for cell, count in counts.items() if library.get(cell, {}).get("gate"))
    return {
        "module": module,
        "cells": total - sum(unknown.values()),
        "buffers": buffers,
        "inverters": inverters,
        "area": area,
        "flops": flops,
        "clock_gates": gates,
        "gated_flops": gated_flops,
        "blocks": dict(unknown),
    }


def main():
    parser = argparse.ArgumentParser(description="Cell report of gate netlists")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (stdcells, macros)")
    parser.add_argument("--count", action="append", default=[], help="MODULE=N copies of a hardened block")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.lib:
        for name, view in read_liberty(path).items():
            library.setdefault(name, view)

    results = {}
    for path in arguments.netlists:
        modules, aliases = read_netlist(path)
        for module, instances in modules.items():
            results[module] = report(module, instances, aliases[module], library)

    header = f"{'level':<12} {'cells':>8} {'no bufs':>8} {'buffers':>8} {'area um2':>11} {'flops':>7} {'gates':>6} {'gated':>7}"
    print(header)
    for result in results.values():
        share = 100.0 * result["gated_flops"] / result["flops"] if result["flops"] else 0.0
        print(f"{result['module']:<12} {result['cells']:>8} {result['cells'] - result['buffers']:>8} {result['buffers']:>8} "
              f"{result['area']:>11.0f} {result['flops']:>7} {result['clock_gates']:>6} {share:>6.1f}%")
        for block, count in sorted(result["blocks"].items()):
            print(f"{'':<12} holds {count} x {block} (no Liberty view)")

    copies = dict(entry.split("=", 1) for entry in arguments.count)
    if copies:
        whole = defaultdict(float)
        for result in results.values():
            factor = int(copies.get(result["module"], 1))
            for key in ("cells", "buffers", "area", "flops", "clock_gates", "gated_flops"):
                whole[key] += factor * result[key]
        share = 100.0 * whole["gated_flops"] / whole["flops"] if whole["flops"] else 0.0
        print(f"{'whole':<12} {int(whole['cells']):>8} {int(whole['cells'] - whole['buffers']):>8} {int(whole['buffers']):>8} "
              f"{whole['area']:>11.0f} {int(whole['flops']):>7} {int(whole['clock_gates']):>6} {share:>6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
