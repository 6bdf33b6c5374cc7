#!/usr/bin/env python3
"""Activity of every net of the gate netlists over one window of a gate-level testbench run.

The simulator counts a net's activity from a given time to the end of the run, so the window is the
difference of two runs of the same test, one counting from the window's start and one from its end.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0] if "/" in __file__ else ".")
from power_ratio import read_netlists, write_saif  # noqa: E402

# Cells without signal pins, or whose pins the power report does not count
SKIPPED_CELLS = r"sg13g2_(fill|decap)"
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$|^[01]$")


# Activity files of the simulator

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(IG (\d+)\))? \(TC (\d+)\)\)$")
HEADER = {
    "SAIFILE": None, "SAIFVERSION": r'"[\d.]+"', "DIRECTION": r'"\w+"', "DESIGN": r"\S*",
    "PROGRAM_NAME": r'"[^"]*"', "DIVIDER": r"\S", "TIMESCALE": r"\d+ ?[munpf]?s", "DURATION": r"\d+",
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    """({(scope path, net): (t0, t1, tx, tc)}, duration, timescale) of a simulator activity file."""
    nets = {}
    scope = []
    in_net = False
    duration = None
    timescale = None
    depth = 0
    with open(path, errors="replace") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
                else:
                    depth -= 1
                continue
            if line == "(NET":
                if in_net:
                    raise ValueError(f"{path}:{number}: NET inside NET")
                in_net = True
                continue
            match = re.match(r"^\(INSTANCE (\S+)$", line)
            if match and not in_net:
                scope.append(unescape(match.group(1)))
                continue
            match = NET_LINE.match(line)
            if match and in_net:
                t0, t1, tx, tc = (int(match.group(index)) for index in (2, 3, 4, 6))
                nets[(tuple(scope), unescape(match.group(1)))] = (t0, t1, tx, tc)
                continue
            match = re.match(r"^\((\w+)(?: (.*?))?\)?$", line)
            if match and match.group(1) in HEADER and not scope and not in_net:
                key, value = match.group(1), (match.group(2) or "").rstrip(")").strip()
                if key == "SAIFILE":
                    depth += 1
                    continue
                if not re.fullmatch(HEADER[key], value):
                    raise ValueError(f"{path}:{number}: unparsed header line: {line}")
                if key == "DURATION":
                    duration = int(value)
                if key == "TIMESCALE":
                    timescale = value
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if scope or in_net or depth != 0:
        raise ValueError(f"{path}: ends inside a block (file cut short?)")
    if duration is None or timescale is None:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise ValueError(f"{path}: no net")
    return nets, duration, timescale


def read_run(log, window):
    """Bounds of the window in ns from a testbench log; fails unless the run passed."""
    text = open(log, errors="replace").read()
    lines = text.rstrip("\n").split("\n")
    if "BENCH PASS" not in lines:
        raise ValueError(f"{log}: the testbench run did not pass")
    bounds = {}
    for edge in ("start", "end"):
        found = re.findall(rf"^FIGURE {window}_{edge}_ns (\d+)$", text, re.M)
        if len(found) != 1:
            raise ValueError(f"{log}: {len(found)} lines 'FIGURE {window}_{edge}_ns'")
        bounds[edge] = int(found[0])
    if bounds["end"] <= bounds["start"]:
        raise ValueError(f"{log}: window ends before it starts")
    return bounds["start"], bounds["end"]


# Nets to pins

def net_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def bits_of(connection):
    """Nets of a connection, most significant first: a net, a bit, a part select, a constant or a concatenation."""
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", connection[1:-1]):
            parts += bits_of(part)
        return parts
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", connection)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        if base == "h":
            digits = "".join(format(int(digit, 16), "04b") for digit in digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    select = re.match(r"^(\\\S+\s|[\w$.]+)\s*\[(\d+):(\d+)\]$", connection)
    if select:
        base, high, low = net_name(select.group(1)), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [net_name(connection)]


def pins_of(modules, module_name, hierarchy, out):
    """out[(hierarchy + instance, pin)] = (hierarchy, net) for every leaf cell pin under module_name."""
    for cell, name, connections in modules[module_name]["instances"]:
        if cell in modules:
            pins_of(modules, cell, hierarchy + (name,), out)
            continue
        if re.match(SKIPPED_CELLS, cell):
            continue
        for pin, connection in connections.items():
            if not connection.strip():
                continue
            nets = bits_of(connection)
            if len(nets) == 1 and not connection.strip().startswith("{"):
                out[(hierarchy + (name,), pin)] = (hierarchy, nets[0])
                continue
            for index, net in enumerate(nets):
                out[(hierarchy + (name,), f"{pin}[{len(nets) - 1 - index}]")] = (hierarchy, net)


def window(arguments):
    start_ns, end_ns = read_run(arguments.log_from_start, arguments.window)
    second = read_run(arguments.log_from_end, arguments.window)
    if (start_ns, end_ns) != second:
        raise ValueError(f"the two runs give different windows: {start_ns}-{end_ns} and {second[0]}-{second[1]} ns")
    if arguments.expect and (start_ns, end_ns) != tuple(arguments.expect):
        raise ValueError(f"window {start_ns}-{end_ns} ns differs from the expected {arguments.expect[0]}-{arguments.expect[1]} ns")

    first, first_duration, timescale = read_activity(arguments.from_start)
    last, last_duration, second_timescale = read_activity(arguments.from_end)
    if timescale != second_timescale:
        raise ValueError("the two activity files have different time scales")
    unit = {"ps": 1e-3, "ns": 1.0, "fs": 1e-6, "us": 1e3}[re.sub(r"^\d+ ?", "", timescale)]
    unit *= int(re.match(r"\d+", timescale).group(0))
    duration = first_duration - last_duration
    expected = (end_ns - start_ns) / unit
    if abs(duration - expected) > 1e-6 * expected + 1:
        raise ValueError(f"window of {duration} units from the activity files, {expected:.0f} from the logs")
    if set(first) != set(last):
        only = sorted(set(first) ^ set(last))[:5]
        raise ValueError(f"{len(set(first) ^ set(last))} nets in only one run, such as {only}")

    # Difference of the two runs
    scope = tuple(arguments.scope.split("."))
    nets = {}
    x_nets = 0
    for key, (t0, t1, tx, tc) in first.items():
        e0, e1, ex, ec = last[key]
        values = (t0 - e0, t1 - e1, tx - ex, tc - ec)
        if min(values) < 0:
            raise ValueError(f"net {'.'.join(key[0])}/{key[1]}: the later run counts more than the earlier one")
        if key[0][:len(scope)] != scope:
            continue
        x_nets += values[2] > 0
        nets[(key[0][len(scope):], key[1])] = values

    # Every cell pin of the netlists
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise ValueError(f"module {arguments.top} is not in the netlists")
    pins = {}
    pins_of(modules, arguments.top, (), pins)
    for direction, name, msb, lsb in modules[arguments.top]["ports"]:
        bits = [None] if msb is None else range(min(msb, lsb), max(msb, lsb) + 1)
        for bit in bits:
            port = name if bit is None else f"{name}[{bit}]"
            pins[((), port)] = ((), port)
    annotated = {}
    counts = defaultdict(int)
    missing = defaultdict(int)
    unknown = defaultdict(int)
    for (path, pin), (hierarchy, net) in pins.items():
        if CONSTANT.match(net):
            counts["tied to a constant in the netlist"] += 1
            continue
        found = nets.get((hierarchy, net))
        if found is None:
            counts["net not in the simulation"] += 1
            missing[net.split("[")[0]] += 1
            continue
        t0, t1, tx, tc = found
        annotated[(path, pin)] = (tc, t1)
        counts["from the simulation"] += 1
        if tx:
            counts["from the simulation, unknown for part of the window"] += 1
            unknown[net.split("[")[0]] += 1

    # Output in the form of the power report's reader
    keys = {}
    for index, (key, value) in enumerate(annotated.items()):
        keys[key] = index
    values = {index: annotated[key] for key, index in keys.items()}
    write_saif(arguments.output, arguments.scope, keys, values, duration, timescale)

    total = len(pins)
    share = counts["from the simulation"] / total if total else 0.0
    print(f"window {arguments.window}: {start_ns} to {end_ns} ns ({duration} {timescale} units), both runs passed")
    print(f"nets in the simulation: {len(nets)} ({x_nets} unknown for part of the window)")
    print(f"cell pins and ports: {total}")
    for label, count in sorted(counts.items()):
        print(f"  {label}: {count}")
    for net, count in sorted(missing.items(), key=lambda item: -item[1])[:10]:
        print(f"  not simulated: {net} ({count} pins)")
    for net, count in sorted(unknown.items(), key=lambda item: -item[1])[:10]:
        print(f"  unknown in part of the window: {net} ({count} pins)")
    verdict = "PASS" if share >= arguments.least_share else "FAIL"
    print(f"pins with simulated activity: {100 * share:.2f}% (at least {100 * arguments.least_share:.0f}%): {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--window", required=True, help="name in the FIGURE lines, such as workload or idle")
    parser.add_argument("--from-start", required=True, help="activity counted from the window's start")
    parser.add_argument("--log-from-start", required=True)
    parser.add_argument("--from-end", required=True, help="activity counted from the window's end")
    parser.add_argument("--log-from-end", required=True)
    parser.add_argument("--expect", type=int, nargs=2, metavar=("START_NS", "END_NS"),
                        help="window bounds that the runs must give")
    parser.add_argument("--scope", default="tpg_tb.dut", help="the design in the activity files")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--least-share", type=float, default=0.95, help="share of pins that must be simulated")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        return window(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
