#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leakage_split.py  Leakage of sign-off power runs by threshold voltage
# ----------------------------------------------------------------------------

import argparse
import re
import sys

KINDS = ["SRAM", "SLVT", "LVT", "RVT"]
VT_OF = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CheckError(Exception):
    pass


# Per-instance power of the sign-off command's power run, in W
def read_power(path):
    leakage = {kind: 0.0 for kind in KINDS}
    counts = {kind: 0 for kind in KINDS}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
            raise CheckError(f"{path}: no instance, cell and leakage_w columns")
        column = header.index("leakage_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            cell = fields[1]
            if cell.startswith("fakeram"):
                kind = "SRAM"
            else:
                match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
                if not match:
                    raise CheckError(f"{path}: cell {cell} of no known threshold voltage")
                kind = VT_OF[match.group(1)]
            leakage[kind] += float(fields[column]) * 1e3
            if not re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
                counts[kind] += 1
    if not counts["SRAM"]:
        raise CheckError(f"{path}: no SRAM")
    return leakage, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="NAME=INSTANCES_TSV")
    args = parser.parse_args()

    rows = []
    try:
        for run in args.runs:
            if "=" not in run:
                raise CheckError(f"{run} is not NAME=INSTANCES_TSV")
            name, path = run.split("=", 1)
            rows.append((name, *read_power(path)))
    except (CheckError, OSError, ValueError) as error:
        print(f"leakage_split: FAIL, cannot split: {error}")
        return 2

    print(f"{'run':10s} {'cells':>8s} {'SLVT':>7s} " + " ".join(f"{kind + ' mW':>9s}" for kind in KINDS) +
          f" {'cells mW':>9s} {'total mW':>9s}")
    for name, leakage, counts in rows:
        cells = sum(counts[kind] for kind in KINDS[1:])
        standard = sum(leakage[kind] for kind in KINDS[1:])
        print(f"{name:10s} {cells:8d} {100.0 * counts['SLVT'] / cells:6.1f}% " +
              " ".join(f"{leakage[kind]:9.4f}" for kind in KINDS) +
              f" {standard:9.4f} {standard + leakage['SRAM']:9.4f}")
    if len(rows) > 1:
        first = sum(rows[0][1][kind] for kind in KINDS[1:])
        for name, leakage, _ in rows[1:]:
            standard = sum(leakage[kind] for kind in KINDS[1:])
            print(f"{name}: standard-cell leakage {100.0 * (standard / first - 1.0):+.1f}% against {rows[0][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
