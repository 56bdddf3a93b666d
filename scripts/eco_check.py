#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_check.py  Banned cells and their swaps in the ECO layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_CELLS    = re.compile(r"^fakeram")


class CheckError(Exception):
    pass


def statements(lines, section):
    """Statements of one DEF section, joined across lines"""
    text = []
    for line in lines:
        if line.startswith(f"END {section}"):
            return " ".join(text).split(";")
        text.append(line.strip())
    raise CheckError(f"no END {section}")


def read_components(path):
    try:
        with open(path) as handle:
            lines = iter(handle.readlines())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    components = {}
    for line in lines:
        if not line.startswith("COMPONENTS"):
            continue
        for statement in statements(lines, "COMPONENTS"):
            statement = statement.strip()
            if not statement:
                continue
            fields = statement.split()
            if fields[0] != "-" or len(fields) < 3:
                raise CheckError(f"{path}: unparsed component '{statement[:80]}'")
            components[fields[1].replace("\\", "")] = fields[2]

    if not components:
        raise CheckError(f"{path}: no COMPONENTS")
    return components


def read_banned(path):
    replacements = {}
    try:
        with open(path) as handle:
            for line in handle:
                if re.match(r"^\s*(#|$)", line):
                    continue
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                replacements[fields[0]] = fields[2]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not replacements:
        raise CheckError(f"{path}: no banned cells")
    return replacements


def is_logic(master):
    return not PHYSICAL_CELLS.match(master) and not MACRO_CELLS.match(master)


# The sign-off command judges cells added, removed, resized and moved against
# the budget (goals in signoff/rdoq_eco.toml), and macros, pins and outline in
# its frozen check. Its cells_resized cannot tell a swapped banned cell from any
# other resize, so the goal takes the swaps off by count, and this script
# holds that count.
def compare(start, eco, replacements, swaps):
    misses = []

    # Banned cells left
    remaining = sorted(name for name, master in eco.items() if master in replacements)
    print(f"banned instances left      {len(remaining):7d}")
    if remaining:
        misses.append(f"{len(remaining)} banned instances remain, first {remaining[0]}")

    # Swaps and other resizes
    kept     = {name: master for name, master in start.items() if is_logic(master) and name in eco}
    resized  = [name for name, master in kept.items() if eco[name] != master]
    swapped  = [name for name in resized if kept[name] in replacements]
    listed   = [name for name in swapped if replacements[kept[name]] == eco[name]]
    others   = [name for name in resized if kept[name] not in replacements]
    print(f"banned instances swapped   {len(swapped):7d}   goal takes off {swaps}")
    print(f"  by the listed cell       {len(listed):7d}")
    print(f"  resized past it          {len(swapped) - len(listed):7d}")
    print(f"other cells resized        {len(others):7d}   within the goal's cells_resized")
    if len(swapped) != swaps:
        misses.append(f"{len(swapped)} banned instances swapped, the goal takes off {swaps}")

    return misses


def main():
    parser = argparse.ArgumentParser(description="Banned cells and their swaps in the ECO layout")
    parser.add_argument("--start",  required=True, help="frozen DEF")
    parser.add_argument("--eco",    required=True, help="ECO DEF")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--swaps",  required=True, type=int,
                        help="banned instances of the frozen start, which the sign-off goal takes off")
    args = parser.parse_args()

    try:
        replacements = read_banned(args.banned)
        start        = read_components(args.start)
        eco          = read_components(args.eco)
        misses       = compare(start, eco, replacements, args.swaps)
    except CheckError as error:
        print(f"eco_check: FAIL, cannot check: {error}")
        return 2

    print("eco_check: changed cells against the budget are judged by the sign-off goals")
    for miss in misses:
        print(f"eco_check: FAIL, {miss}")
    if misses:
        return 1
    print("eco_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
