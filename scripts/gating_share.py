#!/usr/bin/env python3
"""Share of flops whose clock comes through an integrated clock gate, per level and for the whole block."""

import argparse
import re
import sys
from collections import defaultdict


def read_liberty(path):
    """{cell: {"inputs", "outputs", "flop", "gate"}}"""
    cells = {}
    text = open(path, errors="replace").read()
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        inputs, outputs = set(), set()
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            if direction and direction.group(1) == "input":
                inputs.add(pin.group(1))
            elif direction and direction.group(1) in ("output", "inout"):
                outputs.add(pin.group(1))
        cells[match.group(1)] = {
            "inputs": inputs,
            "outputs": outputs,
            "flop": re.search(r"\bff\s*\(", body) is not None,
            "gate": "clock_gating_integrated_cell" in body,
        }
    if not cells:
        raise ValueError(f"{path}: no cell")
    return cells


def read_netlist(path):
    """{module: {"inputs": set, "instances": [(cell, name, {pin: net})]}}"""
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = re.match(r"module\s+(\\\S+|[\w$]+)", statement)
        if head:
            module = modules.setdefault(head.group(1), {"inputs": set(), "instances": [], "aliases": {}})
            continue
        if module is None:
            raise ValueError(f"{path}: text outside a module: {statement[:60]}")
        port = re.match(r"input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(.+)$", statement, re.S)
        if port:
            module["inputs"].update(name.strip() for name in port.group(1).split(","))
            continue
        if re.match(r"(output|inout|wire|reg|supply[01])\b", statement):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            module["aliases"][assign.group(1).strip()] = assign.group(2).strip()
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: statement not understood: {statement[:60]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
        module["instances"].append((instance.group(1), instance.group(2), pins))
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def share(module, library, blocks):
    """(flops, gated flops, problems) of one level, other hardened levels left out."""
    drivers = {}
    problems = []
    for cell, name, pins in module["instances"]:
        if cell in blocks:
            continue
        view = library.get(cell)
        if view is None:
            problems.append(f"{name}: cell {cell} has no Liberty view")
            continue
        for pin in view["outputs"]:
            if pins.get(pin):
                drivers[pins[pin]] = (cell, name, pins)

    def through_gate(net):
        for _ in range(100):
            net = module["aliases"].get(net, net)
            if net in module["inputs"] or re.sub(r"\[\d+\]$", "", net) in module["inputs"]:
                return False
            driver = drivers.get(net)
            if driver is None:
                raise LookupError(f"clock net {net} has no driver")
            cell, name, pins = driver
            view = library[cell]
            if view["gate"]:
                return True
            inputs = [pins[pin] for pin in view["inputs"] if pins.get(pin)]
            if len(inputs) != 1:
                return False
            net = inputs[0]
        raise LookupError(f"clock net {net} is a loop")

    flops = gated = spares = 0
    for cell, name, pins in module["instances"]:
        view = library.get(cell)
        if view is None or not view["flop"]:
            continue
        if name.lstrip("\\").startswith("spare_"):
            spares += 1
            continue
        flops += 1
        clock = pins.get("CLK")
        if not clock:
            problems.append(f"{name}: no clock pin connected")
            continue
        try:
            gated += through_gate(clock)
        except LookupError as error:
            problems.append(f"{name}: {error}")
    return flops, gated, spares, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file")
    parser.add_argument("--count", action="append", default=[], help="MODULE=N copies of a hardened level")
    parser.add_argument("--limit", type=float, default=0.90, help="least share for the whole block")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        library = {}
        for path in arguments.lib:
            library.update(read_liberty(path))
        modules = {}
        for path in arguments.netlists:
            for name, module in read_netlist(path).items():
                if name not in modules or module["instances"]:
                    modules[name] = module
        copies = {module: int(count) for module, count in (entry.split("=", 1) for entry in arguments.count)}
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Functional flops make the share; spare flops sit on ungated leaves and are given apart
    print(f"{'level':<14} {'copies':>6} {'flops':>7} {'gated':>7} {'share':>7} {'spares':>7}")
    total = total_gated = total_spares = 0
    problems = []
    for module_name, module in modules.items():
        flops, gated, spares, level_problems = share(module, library, modules)
        problems += [f"{module_name}: {problem}" for problem in level_problems]
        count = copies.get(module_name, 1)
        total += count * flops
        total_gated += count * gated
        total_spares += count * spares
        print(f"{module_name:<14} {count:>6} {flops:>7} {gated:>7} {100.0 * gated / max(flops, 1):>6.1f}% {spares:>7}")
    whole = total_gated / total if total else 0.0
    print(f"{'whole':<14} {'':>6} {total:>7} {total_gated:>7} {100.0 * whole:>6.1f}% {total_spares:>7}")
    print(f"with the {total_spares} spare flops counted: {100.0 * total_gated / max(total + total_spares, 1):.1f}%")

    for problem in problems[:20]:
        print(f"unparsed: {problem}")
    if problems or total == 0:
        print(f"gating share: FAIL, {len(problems)} flops or cells not understood" if problems else "gating share: FAIL, no flops")
        return 1
    if whole < arguments.limit:
        print(f"gating share: FAIL, {100.0 * whole:.1f}% is below {100.0 * arguments.limit:.0f}%")
        return 1
    print(f"gating share: PASS, {100.0 * whole:.1f}% of at least {100.0 * arguments.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
