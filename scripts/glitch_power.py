#!/usr/bin/env python3
"""Glitch power of the lanes, from testbench runs with one tile's delays against zero-delay runs."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0] if "/" in __file__ else ".")
from net_activity import read_activity  # noqa: E402
from power_breakdown import (BUFFER, CLOCK_GATE, FLOP, OUTPUT_PINS, Level, read_netlists, read_power,  # noqa: E402
                             tile_port_unit, tile_unit)

LANES = [f"lane L{stage}" for stage in range(8)]


# Delay file with an ideal clock network

def sdf_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    """(instance, pin) of an SDF pin name, or ("", port) for a port of the level."""
    name = sdf_name(name)
    if "/" not in name:
        return "", name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def clock_network(modules, top, ports):
    """Buffers, inverters and clock gates that the clock ports reach through buffers, inverters and clock gates."""
    loads = collections.defaultdict(list)
    cells = {}
    for cell, name, pins in modules[top]["instances"]:
        cells[name] = (cell, pins)
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net.lstrip("\\").strip()].append((name, pin))
    network = set()
    for port in ports:
        if port not in loads:
            raise ValueError(f"clock port {port} drives nothing in {top}")
        stack = [port]
        while stack:
            for name, pin in loads.get(stack.pop(), []):
                cell, pins = cells[name]
                if name in network:
                    continue
                if (BUFFER.match(cell) and pin == "A") or (CLOCK_GATE.match(cell) and pin == "CLK"):
                    network.add(name)
                    stack.extend(net.lstrip("\\").strip() for output in OUTPUT_PINS for net in pins.get(output, []))
    return network


def ideal_clock(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise ValueError(f"module {arguments.top} is not in the netlists")
    network = clock_network(modules, arguments.top, arguments.clock)

    out = []
    counts = collections.Counter()
    block = []
    depth = 0
    for number, line in enumerate(open(arguments.sdf).read().split("\n"), 1):
        text = line.strip()
        opens, closes = text.count("("), text.count(")")
        if depth == 1 and text == "(CELL":
            block = [line]
            depth += 1
            continue
        if depth < 2:
            depth += opens - closes
            out.append(line)
            continue

        depth += opens - closes
        if text.startswith("(INTERCONNECT"):
            fields = text.split()
            if len(fields) < 4 or opens != closes:
                raise ValueError(f"{arguments.sdf}:{number}: unparsed line: {text}")
            source, load = split_pin(fields[1]), split_pin(fields[2])
            if source[0] in network or (source[0] == "" and source[1] in arguments.clock):
                counts["clock wires made ideal"] += 1
                continue
            # A wire to an output port acts only as a delay on the port, which the simulator handles many times
            # slower than a cell's; it merely shifts when the zero-delay top sees the output.
            if load[0] == "":
                counts["wires to output ports left out"] += 1
                continue
            counts["wires kept"] += 1
        block.append(line)
        if depth == 1:
            instance = re.search(r"\(INSTANCE ?(\S*)\)", "\n".join(block[:3]))
            if not instance:
                raise ValueError(f"{arguments.sdf}:{number}: cell without INSTANCE")
            if sdf_name(instance.group(1)) in network:
                counts["clock cells made ideal"] += 1
            else:
                counts["cells kept"] += 1
                out.extend(block)
    if depth != 0:
        raise ValueError(f"{arguments.sdf}: ends inside a block (file cut short?)")
    if counts["clock cells made ideal"] != len(network):
        raise ValueError(f"{len(network)} clock network cells in the netlist, "
                         f"{counts['clock cells made ideal']} of them in the delay file")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(out))
    print(f"clock network from {', '.join(arguments.clock)}: {len(network)} cells")
    for label, count in sorted(counts.items()):
        print(f"{label}: {count}")
    return 0


# Testbench runs

def check_run(log, window, notes):
    """Bounds of the window in ns; fails unless the bench's own last line is BENCH PASS."""
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    bench = [line for line in lines if line.strip() and not re.search(notes, line)]
    if not bench or bench[-1] != "BENCH PASS":
        errors = [line for line in bench if line.startswith("ERROR")][:5]
        raise ValueError(f"{log}: the testbench run did not pass (last line: {bench[-1] if bench else 'none'})"
                         + "".join(f"\n  {line}" for line in errors))
    bounds = []
    for edge in ("start", "end"):
        found = [line for line in bench if re.fullmatch(rf"FIGURE {window}_{edge}_ns \d+", line)]
        if len(found) != 1:
            raise ValueError(f"{log}: {len(found)} lines 'FIGURE {window}_{edge}_ns', one expected")
        bounds.append(int(found[0].split()[-1]))
    if bounds[1] <= bounds[0]:
        raise ValueError(f"{log}: window ends before it starts")
    return tuple(bounds)


def run(arguments):
    bounds = check_run(arguments.log, arguments.window, arguments.notes)
    if arguments.expect and bounds != tuple(arguments.expect):
        raise ValueError(f"{arguments.log}: window {bounds[0]} to {bounds[1]} ns, "
                         f"not {arguments.expect[0]} to {arguments.expect[1]} ns as in the first run")
    print(*bounds)
    return 0


# Report

def window_activity(first_path, last_path, scope, registers):
    """Nets of a scope in the window: count, unknown, toggles, and toggles of each register output."""
    first, _, _ = read_activity(first_path)
    last, _, _ = read_activity(last_path)
    nets = unknown = toggles = 0
    register_toggles = {}
    for key, (t0, t1, tx, tc) in first.items():
        if key[0] != scope:
            continue
        if key not in last:
            raise ValueError(f"net {'.'.join(key[0])}/{key[1]} is in {first_path} only")
        nets += 1
        unknown += tx - last[key][2] > 0
        toggles += tc - last[key][3]
        if key[1] in registers:
            register_toggles[key[1]] = tc - last[key][3]
    if not nets:
        raise ValueError(f"no net of {'.'.join(scope)} in {first_path}")
    return nets, unknown, toggles, register_toggles


def unit_power(tile, rows, instance):
    """{unit: watts} of the cells of one tile instance, and the instance's total."""
    units = collections.Counter()
    total = 0.0
    prefix = instance + "/"
    found = 0
    for name, (cell, power) in rows.items():
        if not name.startswith(prefix):
            continue
        local = name[len(prefix):]
        if local not in tile.cells:
            raise ValueError(f"{name} is not a cell of the tile netlist")
        found += 1
        total += power
        for unit, share in tile.units(local).items():
            units[unit] += power * share
    if not found:
        raise ValueError(f"no cell of {instance} in the power file")
    return units, total


def violations_in(path, scope):
    """Rows of a timing check table (tab-separated, with an 'instance' column) inside and outside a scope."""
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header:
            raise ValueError(f"{path}: no 'instance' column in the first line")
        column = header.index("instance")
        inside = collections.Counter()
        outside = 0
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            if fields[column].startswith(scope + "."):
                inside[fields[column][len(scope) + 1:]] += 1
            else:
                outside += 1
    return inside, outside


def report(arguments):
    modules = read_netlists(arguments.netlist)
    tile = Level(modules, "tpg_tile", tile_unit, tile_port_unit)
    registers = {net.lstrip("\\").strip() for cell, name, pins in modules["tpg_tile"]["instances"]
                 if FLOP.match(cell) for net in pins.get("Q", [])}
    scope = ("tpg_tb", "dut", arguments.instance)

    lines = []
    failures = []
    for entry in arguments.window:
        fields = dict(item.split("=", 1) for item in entry.split(","))
        window = fields.get("name")
        runs = [f"{kind}_from_{edge}" for kind in ("delays", "zero") for edge in ("start", "end")]
        needed = ["name", "delays_power", "zero_power"] + [f"{run}_{part}" for run in runs
                                                           for part in ("log", "saif", "run")]
        missing = [key for key in needed if key not in fields]
        if missing:
            raise ValueError(f"window {window}: missing {', '.join(missing)}")
        seconds = {}
        for run in runs:
            text = open(fields[f"{run}_run"]).read()
            match = re.fullmatch(r"(\d+) (\d+) (\d+)\n?", text)
            if not match:
                raise ValueError(f"{fields[f'{run}_run']}: unparsed line: {text.strip()}")
            seconds[run] = tuple(int(value) for value in match.groups())
            if check_run(fields[f"{run}_log"], window, arguments.notes) != seconds[run][:2]:
                raise ValueError(f"{fields[f'{run}_log']}: bounds unlike those of {fields[f'{run}_run']}")
        if len({figures[:2] for figures in seconds.values()}) != 1:
            raise ValueError(f"window {window}: the runs give different bounds: {seconds}")

        activity = {kind: window_activity(fields[f"{kind}_from_start_saif"], fields[f"{kind}_from_end_saif"],
                                          scope, registers) for kind in ("delays", "zero")}
        delayed_units, delayed_total = unit_power(tile, read_power(fields["delays_power"]), arguments.instance)
        zero_units, zero_total = unit_power(tile, read_power(fields["zero_power"]), arguments.instance)
        delayed_lanes = sum(delayed_units[lane] for lane in LANES)
        zero_lanes = sum(zero_units[lane] for lane in LANES)
        if zero_lanes <= 0:
            raise ValueError(f"window {window}: the lanes of {arguments.instance} draw no power without delays")

        start, end, _ = next(iter(seconds.values()))
        lines.append(f"window {window}: {start} to {end} ns in all four runs, each ending in BENCH PASS")
        lines.append(f"{'power, mW':<28}{'delays':>10}{'zero-delay':>12}{'glitch':>10}{'share':>9}")
        rows = [(f"{arguments.instance} lanes", delayed_lanes, zero_lanes),
                (f"{arguments.instance} whole tile", delayed_total, zero_total)]
        rows += [(f"  {lane}", delayed_units[lane], zero_units[lane]) for lane in LANES]
        for label, delayed, zero in rows:
            # Differences below a microwatt print as zero, not as -0.000
            glitch = delayed - zero if abs(delayed - zero) >= 1e-6 else 0.0
            share = f"{100 * glitch / zero:>8.1f}%" if zero > 1e-9 else f"{'-':>9}"
            lines.append(f"{label:<28}{1e3 * delayed:>10.3f}{1e3 * zero:>12.3f}{1e3 * glitch:>10.3f}{share}")

        for kind, label in (("delays", "with delays"), ("zero", "zero-delay")):
            nets, unknown, toggles, _ = activity[kind]
            times = ", ".join(f"{seconds[f'{kind}_from_{edge}'][2]} s" for edge in ("start", "end"))
            lines.append(f"nets of {arguments.instance} {label}: {nets}, unknown in the window: {unknown}, "
                         f"toggles: {toggles}, run times {times}")
        delayed_registers, zero_registers = activity["delays"][3], activity["zero"][3]
        if not zero_registers or set(delayed_registers) != set(zero_registers):
            raise ValueError(f"window {window}: the register outputs of the two runs differ in name")
        unlike = sorted(net for net in zero_registers if zero_registers[net] != delayed_registers[net])
        lines.append(f"register outputs whose toggles differ from zero delay: {len(unlike)} of {len(zero_registers)}"
                     + (f" (such as {', '.join(unlike[:3])})" if unlike else ""))
        if activity["delays"][1]:
            failures.append(f"window {window}: {activity['delays'][1]} nets unknown in the window with delays")
        if unlike:
            failures.append(f"window {window}: {len(unlike)} register outputs toggle unlike the zero-delay run")
        lines.append("")

    inside, outside = violations_in(arguments.violations, ".".join(scope))
    lines.append(f"timing checks in the check run: {sum(inside.values())} violations in {arguments.instance} "
                 f"on {len(inside)} cells, {outside} outside it, where no delay is annotated")
    for name, count in inside.most_common(5):
        lines.append(f"  {name}: {count}")
    if inside:
        failures.append(f"{sum(inside.values())} timing check violations in {arguments.instance}")
    lines += [f"FAIL: {failure}" for failure in failures] or ["glitch power: PASS"]

    text = "\n".join(lines)
    with open(arguments.output, "w") as stream:
        stream.write(text + "\n")
    print(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    clock = commands.add_parser("sdf", help="delays of a level with its clock network made ideal")
    clock.add_argument("--sdf", required=True)
    clock.add_argument("--netlist", action="append", required=True)
    clock.add_argument("--top", default="tpg_tile")
    clock.add_argument("--clock", action="append", required=True, help="clock port of the level")
    clock.add_argument("-o", "--output", required=True)

    bench = commands.add_parser("run", help="check one testbench run and print its window in ns")
    bench.add_argument("--log", required=True)
    bench.add_argument("--window", required=True, help="name in the FIGURE lines, such as workload or idle")
    bench.add_argument("--notes", default=r"^$", help="pattern of the lines that the simulator adds")
    bench.add_argument("--expect", type=int, nargs=2, metavar=("START_NS", "END_NS"))

    summary = commands.add_parser("report", help="a tile's power with delays against zero delay, by window")
    summary.add_argument("--netlist", action="append", required=True)
    summary.add_argument("--instance", default="u_tile_0")
    summary.add_argument("--window", action="append", required=True,
                         help="name=W,{delays,zero}_power=F,{delays,zero}_from_{start,end}_{log,saif,run}=F; "
                              "a run file holds the window's bounds in ns and the run time in seconds")
    summary.add_argument("--violations", required=True, help="timing check table of the check run")
    summary.add_argument("--notes", default=r"^$", help="pattern of the lines that the simulator adds")
    summary.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    try:
        return {"sdf": ideal_clock, "run": run, "report": report}[arguments.command](arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
