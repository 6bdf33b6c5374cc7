#!/usr/bin/env python3
"""Chain table of the scan shift testbench, and its verdict from the simulation log."""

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

    arguments = parser.parse_args()
    try:
        if arguments.command == "chains":
            if arguments.level == "top" and not (arguments.netlist and arguments.report):
                raise ScanError("the top needs --netlist and --report")
            chains_command(arguments)
            return 0
        return check_command(arguments)
    except (ScanError, OSError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
