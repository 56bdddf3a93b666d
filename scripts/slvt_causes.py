#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_causes.py  SLVT instances by stage, repair and path group
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

from cell_causes import (CLOCK_GATES, MACRO_CELLS, PHYSICAL_CELLS, STATE_CELLS, SURVIVOR_LOOP, CheckError,
                         Netlist, group_of, read_directions, read_layout, seen_sections)

STAGES    = ["synthesis", "placement", "clock tree", "routing", "final"]
VOLTAGE   = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCES = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", re.M)

TABLE_MACROS  = re.compile(r"^u_trellis\.g_slot\[\d+\]\.u_slot\.\w*table\w*\.u_macro$")
TABLE_CONTROL = {"addr_in", "ce_in", "we_in"}
SCAN_PINS     = {"SI", "SE"}
SCAN_PORTS    = re.compile(r"^(scan_en|scan_mode|scan_in|scan_out)")

# Repairs as the router names the cells it adds; clock gate copies keep
# their original's name and are told by their master
REPAIR_KINDS = [
    ("hold",         re.compile(r"^hold\d+$")),
    ("setup buffer", re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("limits",       re.compile(r"^(load_slew|max_cap|wire|fanout)\d+$")),
    ("remap",        re.compile(r"^remap\d+$")),
    ("clock tree",   re.compile(r"^(clkbuf|clkinv|clock_|sram_clock_)")),
    ("port buffer",  re.compile(r"^(input\d+|output\d+|\w+_buffer)$")),
]
KINDS = ["synthesis", "setup resize"] + [kind for kind, _ in REPAIR_KINDS]

# Path groups, first match wins, on a cell's ends (traced forward through
# logic to register, SRAM and port pins) and starts (traced back likewise)
#   clock tree         drives a clock net, or is a clock gate
#   scan/hold          ends only at SI, SE or scan ports, or starts only at scan ports
#   table addresses    ends at addr_in, ce_in or we_in of a table SRAM
#   table rate paths   starts at rd_out or ends at wd_in of a table SRAM
#   survivor loop      a SURVIVOR_LOOP register among its ends or starts
#   others             the rest
# The clock and scan networks reach every register, so they go first. The
# table rules come before the survivor loop, whose cone also takes in the
# table data that ends in the rate exchange.
GROUPS = ["clock tree", "scan/hold", "table addresses", "table rate paths", "survivor loop", "others"]


# ============================================================================
# Inputs
# ============================================================================

def read_synthesis_masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    masters = {name.lstrip("\\"): master for master, name in INSTANCES.findall(text)
               if master not in ("module", "input", "output", "wire", "inout")}
    if not masters:
        raise CheckError(f"{path}: no instances")
    return masters


def read_stage(path):
    masters, ports, nets = read_layout(path)
    missing = {"COMPONENTS", "PINS", "NETS"} - seen_sections(path)
    if missing:
        raise CheckError(f"{path}: no END of {' '.join(sorted(missing))}")
    return masters, ports, nets


def voltage(master, directions, where):
    if master not in directions:
        raise CheckError(f"unknown master {master} ({where})")
    match = VOLTAGE.search(master)
    if not match and not MACRO_CELLS.match(master):
        raise CheckError(f"no threshold voltage in {master} ({where})")
    return match.group(1) if match else None


# ============================================================================
# Cones
# ============================================================================

def bare(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def ends_of(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    found = set()
    for inst, pin in netlist.loads.get(net, []):
        if inst == "PIN":
            found.add(("port", pin))
        elif MACRO_CELLS.match(netlist.master(inst)):
            found.add(("macro", inst, bare(pin)))
        elif STATE_CELLS.match(netlist.master(inst)):
            found.add(("register", group_of(inst), pin))
        elif netlist.output_net(inst):
            found |= ends_of(netlist, netlist.output_net(inst), memo)
    memo[net] = frozenset(found)
    return memo[net]


def starts_of(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    inst, pin = netlist.driver.get(net, ("PIN", None))
    if inst == "PIN":
        found = {("port", pin)}
    elif MACRO_CELLS.match(netlist.master(inst)):
        found = {("macro", inst, bare(pin))}
    elif STATE_CELLS.match(netlist.master(inst)):
        found = {("register", group_of(inst), pin)}
    else:
        found = set()
        for source in netlist.input_nets(inst):
            found |= starts_of(netlist, source, memo)
    memo[net] = frozenset(found)
    return memo[net]


def is_scan(point):
    return (point[0] == "port" and SCAN_PORTS.match(point[1])) or (point[0] != "port" and point[2] in SCAN_PINS)


def path_group(netlist, inst, clock_nets, memos):
    output = netlist.output_net(inst)
    if output in clock_nets or CLOCK_GATES.match(netlist.master(inst)):
        return "clock tree"

    ends   = ends_of(netlist, output, memos[0]) if output else frozenset()
    starts = frozenset().union(*[starts_of(netlist, net, memos[1]) for net in netlist.input_nets(inst)])
    if (ends and all(is_scan(end) for end in ends)) or \
            (starts and all(start[0] == "port" and SCAN_PORTS.match(start[1]) for start in starts)):
        return "scan/hold"

    tables = {(point[2], side) for side, points in (("end", ends), ("start", starts)) for point in points
              if point[0] == "macro" and TABLE_MACROS.match(point[1])}
    if any(pin in TABLE_CONTROL for pin, side in tables if side == "end"):
        return "table addresses"
    if ("rd_out", "start") in tables or ("wd_in", "end") in tables:
        return "table rate paths"
    if any(point[0] == "register" and SURVIVOR_LOOP.match(point[1]) for point in ends | starts):
        return "survivor loop"
    return "others"


# ============================================================================
# Stages and kinds
# ============================================================================

def repair_kind(inst, master, synthesized, first_stage):
    if inst in synthesized and first_stage == "synthesis":
        return "synthesis"
    if CLOCK_GATES.match(master):
        return "clock tree"
    if inst in synthesized:
        return "setup resize"
    for kind, pattern in REPAIR_KINDS:
        if pattern.match(inst):
            return kind
    raise CheckError(f"SLVT instance {inst} ({master}) has no repair kind by its name")


def breakdown(synthesis_path, layout_paths, platform_dir):
    directions  = read_directions(platform_dir)
    synthesized = read_synthesis_masters(synthesis_path)
    stages      = [synthesized]
    for path in layout_paths:
        masters, ports, nets = read_stage(path)
        stages.append(masters)

    logic = []
    for stage, masters in zip(STAGES, stages):
        logic.append({inst: voltage(master, directions, f"{inst} at {stage}") for inst, master in masters.items()
                      if not PHYSICAL_CELLS.match(master) and not MACRO_CELLS.match(master)})
    shares = [(sum(vt == "SL" for vt in cells.values()), len(cells)) for cells in logic]

    # Turnover between stages, over all instances of each stage
    moves = collections.defaultdict(collections.Counter)
    for stage, before, after in zip(STAGES[1:], logic, logic[1:]):
        for inst, vt in after.items():
            if vt == "SL" and before.get(inst) != "SL":
                moves[stage]["swapped" if inst in before else "added"] += 1
        for inst, vt in before.items():
            if vt == "SL" and after.get(inst) != "SL":
                moves[stage]["swapped back" if inst in after else "removed"] += 1

    final   = stages[-1]
    netlist = Netlist(final, ports, nets, directions)
    clock_nets = netlist.clock_nets({"core_clk", "fab_clk"})
    memos   = ({}, {})

    # Stage where each SLVT instance of the final layout was first SLVT; one
    # that was swapped back and again counts at its first stage
    by_group = collections.defaultdict(collections.Counter)
    by_kind  = collections.defaultdict(collections.Counter)
    crossed  = collections.defaultdict(collections.Counter)
    returned = 0
    for inst in sorted(inst for inst, vt in logic[-1].items() if vt == "SL"):
        seen  = [cells.get(inst) == "SL" for cells in logic]
        first = STAGES[seen.index(True)]
        if not all(seen[seen.index(True):]):
            returned += 1
        kind  = repair_kind(inst, final[inst], synthesized, first)
        group = path_group(netlist, inst, clock_nets, memos)
        by_group[group][first] += 1
        by_kind[kind][first]   += 1
        crossed[group][kind]   += 1
    return shares, moves, by_group, by_kind, crossed, returned


# ============================================================================
# Report
# ============================================================================

def table(title, rows, row_names, columns):
    lines = [f"{title:<18}" + "".join(f"{column:>14}" for column in columns) + f"{'total':>10}"]
    sums = collections.Counter()
    for name in row_names:
        row = rows.get(name, collections.Counter())
        lines.append(f"{name:<18}" + "".join(f"{row[column]:>14d}" for column in columns) + f"{sum(row.values()):>10d}")
        sums.update(row)
    lines.append(f"{'total':<18}" + "".join(f"{sums[column]:>14d}" for column in columns) + f"{sum(sums.values()):>10d}")
    return lines + [""]


def report(shares, moves, by_group, by_kind, crossed, returned):
    lines = [f"{'stage':<18}" + "".join(f"{stage:>14}" for stage in STAGES)]
    lines.append(f"{'SLVT':<18}" + "".join(f"{slvt:>14d}" for slvt, _ in shares))
    lines.append(f"{'instances':<18}" + "".join(f"{cells:>14d}" for _, cells in shares))
    lines.append(f"{'share %':<18}" + "".join(f"{100.0 * slvt / cells:>14.1f}" for slvt, cells in shares))
    for move in ("added", "swapped", "swapped back", "removed"):
        lines.append(f"{move:<18}" + "".join(f"{moves[stage][move]:>14d}" for stage in STAGES))
    lines.append("")
    lines += table("group", by_group, GROUPS, STAGES)
    lines += table("kind", by_kind, KINDS, STAGES)
    lines += table("group", crossed, GROUPS, KINDS)
    lines.append(f"SLVT at final that left SLVT at a stage between: {returned}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="SLVT instances by stage, repair and path group")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--layouts",   required=True, nargs=4, metavar="DEF",
                        help="DEFs of placement, clock tree, routing and final")
    parser.add_argument("--platform",  default=os.environ.get("PLATFORM_DIR", ""), help="kit folder with lef/")
    parser.add_argument("--report",    help="report file")
    args = parser.parse_args()

    try:
        lines = report(*breakdown(args.synthesis, args.layouts, args.platform))
    except CheckError as error:
        print(f"slvt_causes: FAIL, cannot count: {error}")
        return 2
    except RecursionError:
        print("slvt_causes: FAIL, cannot count: logic too deep to trace")
        return 2

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
