#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_plan.py  SLVT gates of three or more inputs
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
BUS_GROUPS        = {"bus", "bundle"}
WIDE_INPUTS       = 3


def fail(message):
    print(f"vt_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name       = name
        self.inputs     = 0
        self.outputs    = 0
        self.functions  = 0
        self.sequential = False
        self.clock_gate = False
        self.bus        = False

    def combinational(self):
        return (not self.sequential and not self.clock_gate and self.outputs > 0
                and self.functions == self.outputs)


# Groups open with "kind (name) {" and close with "}" on a line of its own,
# or hold only attributes and close on their first line, as in every file of
# the kit; any other brace fails
def read_cells(path):
    text   = read_text(path).replace("\\\n", " ")
    text   = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{([^{}]*)(\}?)\s*$")
    cells  = []
    stack  = []
    cell   = None
    pin    = None
    for line in text.splitlines():
        match = header.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            if match.group(3).strip() and not match.group(4):
                fail(f"{path}: unparsed line: {line.strip()}")
            stack.append(kind)
            if kind == "cell" and stack == ["library", "cell"]:
                cell = Cell(name)
                cells.append(cell)
            elif cell and len(stack) == 3:
                if kind == "pin":
                    pin = {"direction": None, "function": False}
                elif kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                elif kind in BUS_GROUPS:
                    cell.bus = True
            if match.group(4):
                if kind in ("cell", "pin"):
                    fail(f"{path}: {kind} group on one line")
                stack.pop()
            continue
        if line.strip() == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            if cell and len(stack) == 3 and stack[-1] == "pin":
                if pin["direction"] == "input":
                    cell.inputs += 1
                elif pin["direction"] == "output":
                    cell.outputs   += 1
                    cell.functions += pin["function"]
                pin = None
            if len(stack) == 2 and stack[-1] == "cell":
                cell = None
            stack.pop()
            continue
        if cell and len(stack) == 2 and re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
            cell.clock_gate = True
        if pin is not None and len(stack) == 3:
            match = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if match:
                pin["direction"] = match.group(1)
            if re.match(r"^\s*function\s*:", line):
                pin["function"] = True
        if "{" in line or "}" in line:
            fail(f"{path}: unparsed line: {line.strip()}")
    if stack:
        fail(f"{path}: unbalanced braces")
    if not cells:
        fail(f"{path}: no cells")
    return cells


# ============================================================================
# List
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="SLVT gates of three or more inputs, from the kit")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out",      required=True)
    arguments = parser.parse_args()

    pattern = f"{arguments.platform}/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*"
    paths   = sorted(glob.glob(pattern))
    if not paths:
        fail(f"no SLVT slow-corner Liberty matches {pattern}")

    wide  = {}
    count = 0
    for path in paths:
        for cell in read_cells(path):
            if not cell.name.endswith("_ASAP7_75t_SL"):
                fail(f"{cell.name} in {os.path.basename(path)} is not an SLVT cell")
            count += 1
            if not cell.combinational():
                continue
            if cell.bus:
                fail(f"{cell.name} has bus pins, whose inputs are not counted")
            if cell.inputs >= WIDE_INPUTS:
                wide[cell.name] = cell.inputs
    if not wide:
        fail(f"no combinational SLVT cell of {WIDE_INPUTS} or more inputs in {count} cells")

    with open(arguments.out, "w") as handle:
        handle.write(f"# slvt_wide_cells.txt  written by scripts/vt_plan.py from {arguments.platform}\n")
        handle.write(f"# SLVT gates of {WIDE_INPUTS} or more inputs, kept out of the baseline\n")
        for name in sorted(wide):
            handle.write(f"{name}\n")

    print(f"vt_plan: {len(wide)} of {count} SLVT cells have {WIDE_INPUTS} or more inputs, "
          f"listed in {arguments.out}")


if __name__ == "__main__":
    main()
