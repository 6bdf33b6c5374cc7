#!/usr/bin/env python3
"""Power of each workload broken down by unit and by kind of cell.

Reads the per-instance power that scripts/power_ratio.tcl writes when
POWER_INSTANCES is set (one file a workload: instance, cell, internal,
switching, leakage, total, in watts) and the gate netlists of both levels.

Kind comes from the cell and its place in the clock network:
  clock tree      buffers and inverters of a clock net that lead to a clock gate
  gated leaves    clock buffers behind a clock gate
  ungated leaves  clock buffers that reach only flops on an ungated branch
  clock gates     the integrated clock gates
  gated flops / ungated flops
  hold buffers    delay cells and buffers that hold repair inserted
  repair buffers  buffers from slew, capacitance, fanout and timing repair
  logic           every other cell (synthesized logic, ties, diodes)
  SRAM            the macros

Unit comes from the register, clock gate or macro that a cell serves. A flop,
clock gate or SRAM takes the unit its RTL name gives. Every other cell takes
the units of the pins its output drives, traced forward through logic to
registers, clock gates, macros, tile pins and ports, split evenly over the
sinks. A cell whose output reaches no sink is counted as "no sink".
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_(s?df|dll|dlh)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SRAM = re.compile(r"RM_IHPSG13")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SKIPPED = re.compile(r"sg13g2_(fill|decap)")
DIODE = re.compile(r"sg13g2_antenna")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
HOLD_NAMES = re.compile(r"(hold|shift_hold|port_hold)\w*$")
REPAIR_NAMES = re.compile(r"(rebuffer|fanout|input|output|load_slew|max_cap|max_length|wire|split|buffer|reset_tree|remap|place)\d")
CLOCK_NAMES = re.compile(r"(clkbuf|clkload|sram_clock|tile_clock|pclk_port|cts)")
KINDS = ["clock tree", "gated leaves", "ungated leaves", "clock gates", "gated flops", "ungated flops",
         "hold buffers", "repair buffers", "logic"]


# Netlists

def read_netlists(paths):
    """{module: {"ports": {name: direction}, "instances": [(cell, name, {pin: [nets]})]}}"""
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
                current = head.group(1)
                module = modules.setdefault(current, {"ports": {}, "instances": []})
                continue
            if module is None or not statement:
                continue
            port = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if port:
                for name in port.group(4).split(","):
                    module["ports"][name.strip().lstrip("\\")] = port.group(1)
                continue
            if re.match(r"(wire|reg|assign|supply[01])\b", statement):
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = {}
                for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", instance.group(3)):
                    nets = nets.strip().strip("{}")
                    pins[pin] = [net.strip() for net in nets.split(",") if net.strip()]
                modules[current]["instances"].append(
                    (instance.group(1), instance.group(2).lstrip("\\"), pins))
    if not modules:
        raise ValueError("no module in " + " ".join(paths))
    return modules


def bus_base(net):
    """Port name of a net that is a port bit, such as sum_late[3] -> sum_late."""
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


# Units

def tile_unit(name):
    """Unit of a tile register, clock gate or output port, from its name."""
    lane = re.match(r"g_lane\[\d+\]\.g_used\.u_lane\.(.*)", name)
    if lane:
        rest = lane.group(1)
        if rest.startswith("u_constants."):
            return "lane constants"
        stage = re.match(r"l(\d)_", rest)
        if stage:
            return f"lane L{stage.group(1)}"
        if re.match(r"(prompt_sum|late_sum|deep_sum|frame_hit)", rest):
            return "lane L7"
        if rest.startswith("hit"):
            return "lane hit tags"
        gate = re.match(r"g_stage_gate\[(\d)\]", rest)
        if gate:
            return f"lane L{gate.group(1)}"
        if rest.startswith("u_l0_gate"):
            return "lane L0"
        if rest.startswith("u_pipeline_gate"):
            return "lane gate"
        return "lane other"
    if re.match(r"(valid_tag|depth_tag|sum_valid)", name):
        return "tile tags"
    if re.match(r"(g_window|u_window_gate|cfg_rdata|read_|u_read_gate|u_rdata_gate)", name):
        return "tile configuration"
    return "tile other"


def tile_port_unit(port):
    if port.startswith("sum_hit") or port.startswith("sum_prompt") or port.startswith("sum_late") or \
            port.startswith("sum_deep"):
        return "lane L7"
    if port.startswith("sum_valid"):
        return "tile tags"
    if port.startswith("cfg_rdata"):
        return "tile configuration"
    if port.startswith("scan_out"):
        return "scan outputs"
    return "tile other"


def top_unit(name):
    """Unit of a top register, clock gate or macro, from its name."""
    if ".u_collar." in name or name.startswith("u_align.u_bist."):
        return "memory test"
    if name.startswith("u_align.g_link"):
        if ".u_sram" in name:
            return "link SRAM macros"
        return "link receive and SRAM write"
    if name.startswith("u_align.u_read_ctrl") or name.startswith("u_align"):
        return "alignment and read"
    if name.startswith("u_finish.g_stream") or name.startswith("u_finish.u_stream"):
        return "stream output"
    if name.startswith("u_finish"):
        return "tower finishing"
    if name.startswith("u_config") or name.startswith("u_apb") or name.startswith("u_reset_sync"):
        return "configuration and resets"
    return "top other"


def top_port_unit(port):
    if port.startswith("stream_"):
        return "stream output"
    if port.startswith("apb_"):
        return "configuration and resets"
    if port.startswith("scan_"):
        return "scan outputs"
    return "top other"


class Level:
    """One netlist level: cells, their kinds and units, from its own connectivity."""

    def __init__(self, modules, name, unit_of, port_unit_of, child_units=None):
        self.name = name
        module = modules[name]
        self.cells = {}
        drivers = {}
        sinks = collections.defaultdict(list)
        for cell, instance, pins in module["instances"]:
            self.cells[instance] = (cell, pins)
            child = modules.get(cell)
            for pin, nets in pins.items():
                for net in nets:
                    if child is not None:
                        output = child["ports"].get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin) is not None
                    if output:
                        drivers[net] = instance
                    else:
                        sinks[net].append((instance, pin))
        self.drivers = drivers
        self.sinks = sinks
        self.unit_of = unit_of
        self.port_unit_of = port_unit_of
        self.child_units = child_units or {}
        self.output_ports = {port for port, direction in module["ports"].items() if direction == "output"}
        self._classify_clock()
        self._units = {}

    def output_nets(self, instance):
        cell, pins = self.cells[instance]
        nets = []
        for pin, values in pins.items():
            if pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin):
                nets.extend(values)
        return nets

    def _classify_clock(self):
        """Clock-network buffers: those whose output reaches a clock pin through buffers only."""
        self.clock_cells = {}
        memo = {}

        def reach(instance, depth=0):
            # Returns (reaches a clock pin, reaches a clock gate, gated by an upstream gate is decided later)
            if instance in memo:
                return memo[instance]
            memo[instance] = (False, False)
            clock = gate = False
            for net in self.output_nets(instance):
                for sink, pin in self.sinks.get(net, []):
                    cell = self.cells[sink][0]
                    if pin in CLOCK_PINS or (cell in self.child_units and pin == "clk_tp"):
                        clock = True
                        if CLOCK_GATE.match(cell):
                            gate = True
                    elif BUFFER.match(cell) and pin == "A":
                        sub_clock, sub_gate = reach(sink, depth + 1)
                        clock |= sub_clock
                        gate |= sub_gate
            memo[instance] = (clock, gate)
            return memo[instance]

        sys.setrecursionlimit(100000)
        for instance, (cell, pins) in self.cells.items():
            if BUFFER.match(cell):
                clock, gate = reach(instance)
                if clock:
                    self.clock_cells[instance] = gate
        # Buffers behind a clock gate: fed from a gate's output through clock buffers
        self.behind_gate = set()
        stack = []
        for instance, (cell, pins) in self.cells.items():
            if CLOCK_GATE.match(cell):
                stack.extend(self.output_nets(instance))
        while stack:
            net = stack.pop()
            for sink, pin in self.sinks.get(net, []):
                if sink in self.clock_cells and sink not in self.behind_gate:
                    self.behind_gate.add(sink)
                    stack.extend(self.output_nets(sink))
        # Flops behind a gate: the clock pin's net traced back through buffers reaches a gate
        self.gated_flops = set()
        for instance, (cell, pins) in self.cells.items():
            if FLOP.match(cell) and "CLK" in pins:
                net = pins["CLK"][0]
                seen = 0
                while net in self.drivers and seen < 64:
                    driver = self.drivers[net]
                    driver_cell = self.cells[driver][0]
                    if CLOCK_GATE.match(driver_cell):
                        self.gated_flops.add(instance)
                        break
                    if not BUFFER.match(driver_cell):
                        break
                    net = self.cells[driver][1]["A"][0]
                    seen += 1

    def kind(self, instance, cell):
        if SRAM.match(cell):
            return "SRAM"
        if CLOCK_GATE.match(cell):
            return "clock gates"
        if FLOP.match(cell):
            return "gated flops" if instance in self.gated_flops else "ungated flops"
        if instance in self.clock_cells:
            if instance in self.behind_gate:
                return "gated leaves"
            return "clock tree" if self.clock_cells[instance] else "ungated leaves"
        if cell.startswith("sg13g2_dlygate") or HOLD_NAMES.match(instance):
            return "hold buffers"
        if BUFFER.match(cell) and (REPAIR_NAMES.match(instance) or CLOCK_NAMES.match(instance)):
            return "repair buffers"
        return "logic"

    def units(self, instance):
        """{unit: share} of one cell."""
        if instance in self._units:
            return self._units[instance]
        cell, pins = self.cells[instance]
        if FLOP.match(cell) or CLOCK_GATE.match(cell) or SRAM.match(cell):
            result = {self.unit_of(instance): 1.0}
            self._units[instance] = result
            return result
        self._units[instance] = {}
        shares = collections.Counter()
        count = 0
        for net in self.output_nets(instance):
            for sink, pin in self.sinks.get(net, []):
                sink_cell = self.cells[sink][0]
                if DIODE.match(sink_cell):
                    continue
                if sink_cell in self.child_units:
                    unit = self.child_units[sink_cell](pin)
                    shares[unit] += 1.0
                elif FLOP.match(sink_cell) or CLOCK_GATE.match(sink_cell) or SRAM.match(sink_cell):
                    shares[self.unit_of(sink)] += 1.0
                else:
                    for unit, share in self.units(sink).items():
                        shares[unit] += share
                count += 1
            if net.lstrip("\\").strip() in self.output_ports or bus_base(net) in self.output_ports:
                shares[self.port_unit_of(bus_base(net))] += 1.0
                count += 1
        total = sum(shares.values())
        result = {unit: share / total for unit, share in shares.items()} if total else {"no sink": 1.0}
        self._units[instance] = result
        return result


def read_power(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            rows[fields[0]] = (fields[1], float(fields[5]))
    if not rows:
        raise ValueError(f"{path}: no instance")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--power", action="append", required=True, metavar="WORKLOAD=FILE")
    parser.add_argument("--tiles", default="u_tile_0,u_tile_1,u_tile_2,u_tile_3")
    parser.add_argument("--no-sink", default=None, help="write the cells that reach no sink to this file")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    tile = Level(modules, "tpg_tile", tile_unit, tile_port_unit)
    top = Level(modules, "tpg_top", top_unit, top_port_unit,
                child_units={"tpg_tile": lambda pin: "tile inputs" if pin not in modules["tpg_tile"]["ports"]
                             or modules["tpg_tile"]["ports"][pin] == "input" else "tile outputs"})
    tiles = arguments.tiles.split(",")

    workloads = []
    by_unit = {}
    by_kind = {}
    by_both = {}
    cells_by_unit = collections.Counter()
    unmatched = 0
    for entry in arguments.power:
        workload, path = entry.split("=", 1)
        workloads.append(workload)
        rows = read_power(path)
        units = collections.Counter()
        kinds = collections.Counter()
        both = collections.Counter()
        for name, (cell, power) in rows.items():
            level, local = top, name
            for prefix in tiles:
                if name.startswith(prefix + "/"):
                    level, local = tile, name[len(prefix) + 1:]
                    break
            if local not in level.cells:
                unmatched += 1
                continue
            kind = level.kind(local, cell)
            kinds[kind] += power
            for unit, share in level.units(local).items():
                label = ("tile: " if level is tile else "top: ") + unit
                units[label] += power * share
                both[(label, kind)] += power * share
                if workload == workloads[0]:
                    cells_by_unit[label] += share
        by_unit[workload] = units
        by_kind[workload] = kinds
        by_both[workload] = both
    if unmatched:
        print(f"FAIL: {unmatched} instances of the power files are not in the netlists")
        return 1

    def table(title, rows, values):
        print(title)
        header = f"{'':<44}" + "".join(f"{w:>10}" for w in workloads) + "".join(
            f"{w + ' %':>9}" for w in workloads)
        print(header)
        for row in rows:
            figures = [values[w].get(row, 0.0) for w in workloads]
            if max(abs(f) for f in figures) < 1e-6:
                continue
            totals = [sum(values[w].values()) for w in workloads]
            print(f"{row:<44}" + "".join(f"{1e3 * f:>10.2f}" for f in figures) +
                  "".join(f"{100 * f / t:>8.1f}%" for f, t in zip(figures, totals)))
        print(f"{'total':<44}" + "".join(f"{1e3 * sum(values[w].values()):>10.2f}" for w in workloads))
        print()

    all_units = sorted({unit for w in workloads for unit in by_unit[w]})
    table("Power by unit, mW (cells and clock tree and SRAMs; four tiles summed)", all_units, by_unit)
    table("Power by kind, mW", KINDS + ["SRAM"], by_kind)
    pairs = sorted({pair for w in workloads for pair in by_both[w]})
    labelled = {w: {f"{u} / {k}": v for (u, k), v in by_both[w].items()} for w in workloads}
    table("Power by unit and kind, mW", [f"{u} / {k}" for u, k in pairs], labelled)

    print("Cells by unit (a cell that serves several units is shared out; four tiles summed)")
    for unit in all_units:
        print(f"{unit:<44}{cells_by_unit[unit]:>10.1f}")
    print(f"{'total':<44}{sum(cells_by_unit.values()):>10.1f}")
    print()

    # Cells whose output reaches nothing
    dead = []
    for level in (tile, top):
        for instance, (cell, pins) in level.cells.items():
            if SKIPPED.match(cell) or FLOP.match(cell) or SRAM.match(cell) or cell in modules:
                continue
            if not any(o in pins for o in OUTPUT_PINS) or DIODE.match(cell):
                continue
            if level.units(instance) == {"no sink": 1.0}:
                dead.append((level.name, instance, cell))
    print(f"cells whose output reaches no register, gate, macro or port: {len(dead)}")
    for level_name, instance, cell in dead[:60]:
        print(f"  {level_name}  {instance}  {cell}")
    if arguments.no_sink:
        with open(arguments.no_sink, "w") as handle:
            for row in dead:
                handle.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
