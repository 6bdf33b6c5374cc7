#!/usr/bin/env python3
"""Chain table and verdict of the scan shift testbench, and the chain description of the hand-off."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\d+)$")
MEMBER_LINE = re.compile(r"^  (\S+)$")
INSTANCE_LINE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(")
RESULT_LINE = re.compile(r"^SCAN chain (\d+) (clk_tp|pclk) length (\d+) marker (-?\d+) .*\b(PASS|FAIL)$")
SHIFT_LINE = re.compile(r"^SCAN shifted \d+ cycles on (clk_tp|pclk)$")
CLOCKS = ("clk_tp", "pclk")
TILES = 4
TILE_CHAINS = 4
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Cells that repair and synthesis may leave on a chain link or a clock branch; inverters must come in pairs
DATA_FOLLOWERS = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")
CLOCK_FOLLOWERS = re.compile(r"^sg13g2_(buf_|inv_|slgcp_|lgcp_)")
INVERTER = re.compile(r"^sg13g2_inv_")


class ScanError(Exception):
    pass


def read_report(path):
    """Chains of a stitch report: index -> (clock, flop names)."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = CHAIN_LINE.match(line)
        member = MEMBER_LINE.match(line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise ScanError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (header.group(2), [], int(header.group(3)))
        elif member and current is not None:
            chains[current][1].append(member.group(1).replace("\\", ""))
        else:
            raise ScanError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise ScanError(f"{path}: no chains")

    result = {}
    for index, (clock, names, count) in chains.items():
        if len(names) != count:
            raise ScanError(f"{path}: chain {index} lists {len(names)} flops, its header says {count}")
        if clock not in CLOCKS:
            raise ScanError(f"{path}: chain {index} on unknown clock {clock}")
        result[index] = (clock, names)
    return result


def netlist_scan_flops(path, module):
    """Names of the scan flops in one module of a netlist."""
    names = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith(f"module {module} "):
            inside = True
        elif line.startswith("endmodule"):
            inside = False
        elif inside:
            instance = INSTANCE_LINE.match(line)
            if instance:
                names.append(instance.group(2).lstrip("\\"))
    if not names:
        raise ScanError(f"{path}: no scan flops in module {module}")
    return names


def compare_members(level, report_names, netlist_names):
    report_set = set(report_names)
    if len(report_set) != len(report_names):
        raise ScanError(f"{level}: a flop sits on more than one chain")
    missing = sorted(set(netlist_names) - report_set)
    extra = sorted(report_set - set(netlist_names))
    if missing:
        raise ScanError(f"{level}: {len(missing)} scan flops on no chain, first {missing[0]}")
    if extra:
        raise ScanError(f"{level}: {len(extra)} chain members not in the netlist, first {extra[0]}")


class Layout:
    """Cells, ports and connections of a DEF, with pin directions from the LEF files."""

    def __init__(self, def_path, lef_paths):
        self.path = def_path
        self.outputs = {}
        for lef in lef_paths:
            macro = pin = None
            for line in Path(lef).read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    self.outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    self.outputs[macro].add(pin)
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                    macro = None

        self.cells = {}
        self.inputs = set()
        self.net_of = {}
        self.terms = {}
        section = None
        net = None
        for line in Path(def_path).read_text().splitlines():
            text = line.strip().replace("\\", "")
            words = text.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                self.cells[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                if "DIRECTION INPUT" in text:
                    self.inputs.add(words[1])
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    self.terms[net] = []
                    text = text.split(None, 2)[2] if len(words) > 2 else ""
                elif words[0] in ("+", "NEW", ";"):
                    net = None
                if net is None:
                    continue
                for owner, pin in CONNECTION.findall(text.split(" + ")[0]):
                    term = ("PIN", pin) if owner == "PIN" else (owner, pin)
                    self.net_of[term] = net
                    self.terms[net].append(term)
                if " + " in text or text.endswith(";"):
                    net = None
        if not self.cells or not self.terms:
            raise ScanError(f"{def_path}: no components or nets")

    def driver(self, term):
        """The output pin or input port that drives the net of a pin or port."""
        net = self.net_of.get(term)
        if net is None:
            return None
        for owner, pin in self.terms[net]:
            if owner == "PIN":
                if pin in self.inputs:
                    return (owner, pin)
            elif pin in self.outputs.get(self.cells.get(owner), ()):
                return (owner, pin)
        return None

    def source(self, term, followers, inputs=("A",)):
        """The driver of a pin or port behind any buffers, delay cells and inverter pairs."""
        inversions = 0
        for _ in range(64):
            driver = self.driver(term)
            if driver is None or driver[0] == "PIN" or not followers.match(self.cells[driver[0]]):
                break
            pins = [pin for pin in inputs if (driver[0], pin) in self.net_of]
            if not pins:
                break
            inversions += bool(INVERTER.match(self.cells[driver[0]]))
            term = (driver[0], pins[0])
        else:
            raise ScanError(f"{self.path}: no end to the buffers behind {term}")
        if inversions % 2:
            raise ScanError(f"{self.path}: {inversions} inverters between {show(driver)} and {show(term)}")
        return driver

    def clock(self, instance, pin="CLK"):
        root = self.source((instance, pin), CLOCK_FOLLOWERS, ("CLK", "A"))
        return root[1] if root and root[0] == "PIN" else None

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("sg13g2_sdf")]


def show(term):
    if term is None:
        return "nothing"
    return f"port {term[1]}" if term[0] == "PIN" else f"{term[0]}/{term[1]}"


def check_chain(layout, index, clock, names, scan_in, scan_out):
    """Each link of one chain in the layout: port, every flop's Q into the next SCD, port."""
    expected = ("PIN", scan_in)
    for position, name in enumerate(names):
        found = layout.source((name, "SCD"), DATA_FOLLOWERS)
        if found != expected:
            raise ScanError(f"{layout.path}: chain {index} flop {position} ({name}): SCD is driven by "
                            f"{show(found)}, expected {show(expected)}")
        if layout.clock(name) != clock:
            raise ScanError(f"{layout.path}: chain {index} flop {position} ({name}): "
                            f"clocked from {layout.clock(name)}, expected {clock}")
        expected = (name, "Q")
    found = layout.source(("PIN", scan_out), DATA_FOLLOWERS)
    if found != expected:
        raise ScanError(f"{layout.path}: chain {index}: {scan_out} is driven by {show(found)}, expected {show(expected)}")


def level_chains(layout, report, module):
    chains = read_report(report)
    compare_members(module, [name for _, names in chains.values() for name in names], layout.scan_flops())
    for index, (clock, names) in sorted(chains.items()):
        check_chain(layout, index, clock, names, f"scan_in[{index}]", f"scan_out[{index}]")
    return chains


def describe_command(arguments):
    tile = Layout(arguments.tile_def, arguments.lef)
    tile_chains = level_chains(tile, arguments.tile_report, "tpg_tile")
    if sorted(tile_chains) != list(range(TILE_CHAINS)):
        raise ScanError(f"{arguments.tile_report}: tile chains are {sorted(tile_chains)}")

    # Rows of (chain, clock, scan_in, scan_out, cells in shift order)
    rows = []
    if arguments.level == "tile":
        design, source = "tpg_tile", arguments.tile_def
        for index, (clock, names) in sorted(tile_chains.items()):
            rows.append((index, clock, f"scan_in[{index}]", f"scan_out[{index}]", names))
    else:
        design, source = "tpg_top", arguments.def_file
        top = Layout(arguments.def_file, arguments.lef + [arguments.tile_lef])
        for tile_index in range(TILES):
            instance = f"u_tile_{tile_index}"
            if top.cells.get(instance) != "tpg_tile":
                raise ScanError(f"{arguments.def_file}: no tile instance {instance}")
            for chain, (clock, names) in sorted(tile_chains.items()):
                index = TILE_CHAINS * tile_index + chain
                scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
                entry = top.source((instance, f"scan_in[{chain}]"), DATA_FOLLOWERS)
                exit_pin = top.source(("PIN", scan_out), DATA_FOLLOWERS)
                if entry != ("PIN", scan_in):
                    raise ScanError(f"{arguments.def_file}: chain {index}: {instance}/scan_in[{chain}] is driven by "
                                    f"{show(entry)}, expected port {scan_in}")
                if exit_pin != (instance, f"scan_out[{chain}]"):
                    raise ScanError(f"{arguments.def_file}: chain {index}: {scan_out} is driven by {show(exit_pin)}, "
                                    f"expected {instance}/scan_out[{chain}]")
                if top.clock(instance, clock) != clock:
                    raise ScanError(f"{arguments.def_file}: {instance}/{clock} is clocked from {top.clock(instance, clock)}")
                rows.append((index, clock, scan_in, scan_out, [f"{instance}/{name}" for name in names]))
        for index, (clock, names) in sorted(level_chains(top, arguments.report, "tpg_top").items()):
            if index < TILES * TILE_CHAINS:
                raise ScanError(f"{arguments.report}: chain {index} is a tile chain")
            rows.append((index, clock, f"scan_in[{index}]", f"scan_out[{index}]", names))

    rows.sort()
    if [row[0] for row in rows] != list(range(len(rows))):
        raise ScanError(f"chain indices {[row[0] for row in rows]} are not contiguous from 0")

    lines = [f"# {design} scan chains, written by scripts/scan_shift.py describe from {source}",
             "# chain clock scan_in scan_out length, then the cells from scan_in to scan_out"]
    for index, clock, scan_in, scan_out, names in rows:
        lines.append(f"chain {index} {clock} {scan_in} {scan_out} {len(names)}")
        lines.extend(f"  {name}" for name in names)
    Path(arguments.output).write_text("\n".join(lines) + "\n")

    print(f"{'chain':>5}  {'clock':<6}  {'scan_in':<12}  {'scan_out':<12}  {'cells':>5}")
    for index, clock, scan_in, scan_out, names in rows:
        print(f"{index:>5}  {clock:<6}  {scan_in:<12}  {scan_out:<12}  {len(names):>5}")
    print(f"scan chains {design}: {len(rows)} chains, {sum(len(row[4]) for row in rows)} cells, every link found in the layout")


def chains_command(arguments):
    tile_chains = read_report(arguments.tile_report)
    if sorted(tile_chains) != list(range(TILE_CHAINS)):
        raise ScanError(f"{arguments.tile_report}: tile chains are {sorted(tile_chains)}")
    compare_members("tpg_tile", [name for _, names in tile_chains.values() for name in names],
                    netlist_scan_flops(arguments.tile_netlist, "tpg_tile"))

    # Tile chains at the top pass through the tile instances
    chains = {}
    if arguments.level == "tile":
        for index, (clock, names) in tile_chains.items():
            chains[index] = (clock, len(names), "tile report")
    else:
        text = Path(arguments.netlist).read_text()
        for tile in range(TILES):
            if not re.search(rf"^\s*tpg_tile\s+u_tile_{tile}\s*\(", text, re.M):
                raise ScanError(f"{arguments.netlist}: no tile instance u_tile_{tile}")
        for tile in range(TILES):
            for index, (clock, names) in tile_chains.items():
                chains[TILE_CHAINS * tile + index] = (clock, len(names), f"u_tile_{tile} chain {index}")

        top_chains = read_report(arguments.report)
        compare_members("tpg_top", [name for _, names in top_chains.values() for name in names],
                        netlist_scan_flops(arguments.netlist, "tpg_top"))
        for index, (clock, names) in top_chains.items():
            if index in chains:
                raise ScanError(f"{arguments.report}: chain {index} is a tile chain")
            chains[index] = (clock, len(names), "top report")

    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"chain indices {sorted(chains)} are not contiguous from 0")

    # Table for the testbench
    count = len(chains)
    lengths = ", ".join(str(chains[index][1]) for index in range(count))
    on_pclk = ", ".join("1" if chains[index][0] == "pclk" else "0" for index in range(count))
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit ON_PCLK [CHAINS] = '{{{on_pclk}}};\n")

    print(f"{'chain':>5}  {'clock':<6}  {'flops':>5}  from")
    for index in range(count):
        clock, length, source = chains[index]
        print(f"{index:>5}  {clock:<6}  {length:>5}  {source}")


def check_command(arguments):
    count = re.search(r"CHAINS = (\d+);", Path(arguments.chains).read_text())
    if not count:
        raise ScanError(f"{arguments.chains}: no chain count")
    expected = int(count.group(1))
    results = {}
    problems = []
    passed = False
    for line in Path(arguments.log).read_text().splitlines():
        result = RESULT_LINE.match(line)
        if result:
            results[int(result.group(1))] = result.group(5)
            print(line)
        elif line.startswith("SCAN PASS"):
            passed = True
        elif not SHIFT_LINE.match(line) and line.strip():
            problems.append(f"log line: {line.strip()}")

    for index in range(expected):
        if index not in results:
            problems.append(f"chain {index}: no result")
        elif results[index] != "PASS":
            problems.append(f"chain {index}: FAIL")
    if arguments.status != 0:
        problems.append(f"simulator exit status {arguments.status}")
    if not passed:
        problems.append("no overall pass line")

    print(f"scan shift {arguments.level}: {sum(value == 'PASS' for value in results.values())} of {expected} chains pass")
    for problem in problems:
        print(f"  {problem}")
    print(f"scan shift {arguments.level}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="chain table from the stitch reports, checked against the netlists")
    chains.add_argument("--level", choices=("tile", "top"), required=True)
    chains.add_argument("--netlist", help="routed top netlist")
    chains.add_argument("--report", help="top stitch report")
    chains.add_argument("--tile-netlist", required=True)
    chains.add_argument("--tile-report", required=True)
    chains.add_argument("-o", "--output", required=True)

    check = commands.add_parser("check", help="verdict from the simulation log")
    check.add_argument("--level", required=True)
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--status", type=int, required=True)

    describe = commands.add_parser("describe", help="chain description from the final layouts, each link checked")
    describe.add_argument("--level", choices=("tile", "top"), required=True)
    describe.add_argument("--def", dest="def_file", help="final top DEF")
    describe.add_argument("--report", help="top stitch report")
    describe.add_argument("--tile-def", required=True)
    describe.add_argument("--tile-report", required=True)
    describe.add_argument("--tile-lef", help="the tile's abstract, for the top")
    describe.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    describe.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "describe":
            if arguments.level == "top" and not (arguments.def_file and arguments.report and arguments.tile_lef):
                raise ScanError("the top needs --def, --report and --tile-lef")
            describe_command(arguments)
            return 0
        if arguments.command == "chains":
            if arguments.level == "top" and not (arguments.netlist and arguments.report):
                raise ScanError("the top needs --netlist and --report")
            chains_command(arguments)
            return 0
        return check_command(arguments)
    except (ScanError, OSError) as error:
        print(f"scan {'chains' if arguments.command == 'describe' else 'shift'}: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
