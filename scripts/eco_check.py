#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_check.py  ECO layout against the frozen one
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_CELLS    = re.compile(r"^fakeram")
PLACEMENT      = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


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


def read_def(path):
    try:
        with open(path) as handle:
            lines = iter(handle.readlines())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    layout = {"die": None, "components": {}, "pins": {}}
    for line in lines:
        if line.startswith("DIEAREA"):
            layout["die"] = line.split(";")[0].split(None, 1)[1].strip()

        elif line.startswith("COMPONENTS"):
            for statement in statements(lines, "COMPONENTS"):
                statement = statement.strip()
                if not statement:
                    continue
                fields = statement.split()
                placement = PLACEMENT.search(statement)
                if fields[0] != "-" or len(fields) < 3 or not placement:
                    raise CheckError(f"{path}: unparsed component '{statement[:80]}'")
                name = fields[1].replace("\\", "")
                layout["components"][name] = (fields[2], placement.groups())

        elif line.startswith("PINS"):
            for statement in statements(lines, "PINS"):
                statement = statement.strip()
                if not statement:
                    continue
                fields = statement.split()
                if fields[0] != "-" or len(fields) < 2:
                    raise CheckError(f"{path}: unparsed pin '{statement[:80]}'")
                shapes = re.findall(r"\+\s*(?:LAYER|PLACED|FIXED|COVER|PORT)[^+]*", statement)
                layout["pins"][fields[1]] = " ".join(" ".join(shape.split()) for shape in shapes)

    if layout["die"] is None or not layout["components"] or not layout["pins"]:
        raise CheckError(f"{path}: no DIEAREA, COMPONENTS or PINS")
    return layout


def read_banned(path):
    banned = set()
    try:
        with open(path) as handle:
            for line in handle:
                if re.match(r"^\s*(#|$)", line):
                    continue
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                banned.add(fields[0])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not banned:
        raise CheckError(f"{path}: no banned cells")
    return banned


def is_logic(master):
    return not PHYSICAL_CELLS.match(master) and not MACRO_CELLS.match(master)


def compare(start, eco, banned, share):
    misses = []

    # Banned cells
    remaining = sorted(name for name, (master, _) in eco["components"].items() if master in banned)
    print(f"banned instances left     {len(remaining):7d}")
    if remaining:
        misses.append(f"{len(remaining)} banned instances remain, first {remaining[0]}")

    # Other instances
    start_logic = {name: entry for name, entry in start["components"].items() if is_logic(entry[0])}
    eco_logic   = {name: entry for name, entry in eco["components"].items() if is_logic(entry[0])}
    replaced    = {name for name, (master, _) in start_logic.items() if master in banned}
    resized     = [name for name in start_logic if name not in replaced and name in eco_logic
                   and eco_logic[name][0] != start_logic[name][0]]
    moved       = [name for name in start_logic if name not in replaced and name in eco_logic
                   and eco_logic[name][1] != start_logic[name][1]]
    shifted     = [name for name in replaced if name in eco_logic and eco_logic[name][1] != start_logic[name][1]]
    removed     = [name for name in start_logic if name not in eco_logic]
    added       = [name for name in eco_logic if name not in start_logic]
    changed     = set(resized) | set(moved) | set(removed) | set(added)
    budget      = int(share / 100.0 * len(start_logic))
    print(f"frozen logic instances    {len(start_logic):7d}")
    print(f"banned in the frozen      {len(replaced):7d}")
    print(f"replaced and moved        {len(shifted):7d}")
    print(f"others resized            {len(resized):7d}")
    print(f"others moved              {len(moved):7d}")
    print(f"removed                   {len(removed):7d}")
    print(f"added                     {len(added):7d}")
    print(f"others changed            {len(changed):7d}   budget {budget} ({share:g}%)")
    # The baseline leaves room for every replacement, and the sign-off's
    # frozen table excepts none
    if shifted:
        misses.append(f"{len(shifted)} replaced instances moved, first {sorted(shifted)[0]}")
    if len(changed) > budget:
        misses.append(f"{len(changed)} other instances changed, budget {budget}")

    # Macros
    start_macros = {name: entry for name, entry in start["components"].items() if MACRO_CELLS.match(entry[0])}
    moved_macros = [name for name, entry in start_macros.items() if eco["components"].get(name) != entry]
    print(f"macros moved              {len(moved_macros):7d} of {len(start_macros)}")
    if moved_macros:
        misses.append(f"{len(moved_macros)} macros moved, first {moved_macros[0]}")

    # Pins and outline
    moved_pins = [name for name, shapes in start["pins"].items() if eco["pins"].get(name) != shapes]
    moved_pins += [name for name in eco["pins"] if name not in start["pins"]]
    print(f"pins changed              {len(moved_pins):7d} of {len(start['pins'])}")
    if moved_pins:
        misses.append(f"{len(moved_pins)} pins changed, first {moved_pins[0]}")
    if start["die"] != eco["die"]:
        misses.append(f"die area changed from {start['die']} to {eco['die']}")

    return misses


def main():
    parser = argparse.ArgumentParser(description="ECO layout against the frozen one")
    parser.add_argument("--start",  required=True, help="frozen DEF")
    parser.add_argument("--eco",    required=True, help="ECO DEF")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--share",  type=float, default=4.0, help="budget of other instances, percent")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        start  = read_def(args.start)
        eco    = read_def(args.eco)
        misses = compare(start, eco, banned, args.share)
    except CheckError as error:
        print(f"eco_check: FAIL, cannot check: {error}")
        return 2

    for miss in misses:
        print(f"eco_check: FAIL, {miss}")
    if misses:
        return 1
    print("eco_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
