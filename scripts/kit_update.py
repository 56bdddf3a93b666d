#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_update.py  Banned cells and raised wire capacitance from the kit
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

VOLTAGES = [
    ("LVT",  "L"),
    ("RVT",  "R"),
    ("SLVT", "SL"),
    ("SRAM", "SRAM"),
]

# Metal layers and their capacitance factors
CAPACITANCE_FACTORS = {
    "M2": 1.12,
    "M3": 1.12,
    "M4": 1.12,
    "M5": 1.12,
    "M6": 1.08,
    "M7": 1.08,
}

# The placement estimate has one wire value for every layer. Most signal and
# clock wiring lies on M2 to M5, so it takes the larger factor.
WIRE_FACTOR = 1.12

# Drives within 5% count as equal, and such cells rank by area. The delay
# cells HB1xp67 to HB4xp67 share one output stage, and their measured
# resistance differs by 3% through their internal slew alone.
EQUAL_DRIVE = 0.05

CELL_NAME = re.compile(r"^([A-Z]+)(\d*)x(\d+(?:p\d+)?|p\d+)([A-Za-z]*)$")


def fail(message):
    print(f"kit_update: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, name):
        self.kind       = kind
        self.name       = name
        self.attributes = {}
        self.children   = []


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_liberty(path):
    text  = read_text(path).replace("\\\n", " ")
    text  = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root  = Group("file", path)
    stack = [root]
    header    = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    complex_attribute = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;")
    for line in text.splitlines():
        match = header.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
            if line.rstrip().endswith("}"):
                stack.pop()
            continue
        match = attribute.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), match.group(2).strip().strip('"'))
            continue
        match = complex_attribute.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), match.group(2).strip())
        elif line.strip() == "}":
            stack.pop()
            if not stack:
                fail(f"unbalanced braces in {path}")
    if len(stack) != 1:
        fail(f"unbalanced braces in {path}")
    libraries = [child for child in root.children if child.kind == "library"]
    if len(libraries) != 1:
        fail(f"no library group in {path}")
    return libraries[0]


# Boolean functions of Liberty: ! and ' invert, * & and juxtaposition are AND,
# + | OR, ^ XOR
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = parse_xor() | value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = parse_not() & value
        return value

    def parse_not():
        if peek() == "!":
            take()
            return 1 - parse_not()
        value = parse_primary()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(function)
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    value = parse_or()
    if position != len(tokens):
        raise ValueError(function)
    return value


def truth_table(function, inputs):
    return tuple(evaluate(function, dict(zip(inputs, bits)))
                 for bits in itertools.product((0, 1), repeat=len(inputs)))


# Output resistance in kohm: slope of delay against load over the upper half
# of each delay table, averaged over the output's arcs
def drive_resistance(output):
    slopes = []
    for timing in (child for child in output.children if child.kind == "timing"):
        for table in (child for child in timing.children if child.kind in ("cell_rise", "cell_fall")):
            loads = [float(value) for value in table.attributes["index_2"].strip('"').split(",")]
            rows  = re.findall(r'"([^"]*)"', table.attributes["values"])
            row   = [float(value) for value in rows[len(rows) // 2].split(",")]
            first = len(loads) // 2
            slopes.append((row[-1] - row[first]) / (loads[-1] - loads[first]))
    if not slopes:
        return None
    return sum(slopes) / len(slopes)


class Cell:
    def __init__(self, group, voltage):
        self.name    = group.name
        self.voltage = voltage
        self.area    = float(group.attributes.get("area", "0"))
        pins         = [child for child in group.children if child.kind == "pin"]
        self.inputs  = [pin.name for pin in pins if pin.attributes.get("direction") == "input"]
        self.outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        self.sequential   = any(child.kind in ("ff", "latch", "statetable") for child in group.children)
        self.clock_gate   = "clock_gating_integrated_cell" in group.attributes
        self.combinational = (not self.sequential and self.outputs
                              and all("function" in pin.attributes for pin in self.outputs))
        self.kind       = self.classify()
        self.resistance = drive_resistance(self.outputs[0]) if self.kind else None
        self.base       = re.sub(r"_ASAP7_75t_\w+$", "", self.name)
        self.family     = None

    def classify(self):
        if self.clock_gate:
            return "clock gate"
        if not self.combinational or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        table = truth_table(self.outputs[0].attributes["function"], self.inputs)
        return {(1, 0): "inverter", (0, 1): "buffer"}.get(table)


def read_cells(platform_dir):
    cells = {}
    for voltage, suffix in VOLTAGES:
        paths = sorted(glob.glob(f"{platform_dir}/lib/NLDM/asap7sc7p5t_*_{voltage}_SS_nldm_*.lib*"))
        if not paths:
            if voltage == "SRAM":
                continue
            fail(f"no slow-corner Liberty of {voltage} in {platform_dir}/lib/NLDM")
        for path in paths:
            for group in parse_liberty(path).children:
                if group.kind != "cell":
                    continue
                if not group.name.endswith(f"_ASAP7_75t_{suffix}"):
                    fail(f"{group.name} in {os.path.basename(path)} is not {voltage}")
                cells[group.name] = Cell(group, voltage)
    return cells


# ============================================================================
# LEF
# ============================================================================

def read_macros(platform_dir):
    macros = {}
    for voltage, suffix in VOLTAGES:
        paths = glob.glob(f"{platform_dir}/lef/asap7sc7p5t_28_{suffix}_1x_*.lef")
        for path in paths:
            name = None
            for line in read_text(path).splitlines():
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*CLASS\s+(\w+)", line)
                if match and name:
                    macros[name] = match.group(1)
                    name = None
    return macros


def routing_layers(platform_dir):
    paths = glob.glob(f"{platform_dir}/lef/asap7_tech_*.lef")
    if len(paths) != 1:
        fail(f"expected one technology LEF in {platform_dir}/lef")
    layers = []
    name   = None
    for line in read_text(paths[0]).splitlines():
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            name = match.group(1)
        elif name and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            layers.append(name)
            name = None
    return layers


# ============================================================================
# Families and bans
# ============================================================================

def rank_family(members):
    members.sort(key=lambda cell: -cell.resistance)
    ranked = []
    while members:
        weakest = members[0].resistance
        equal   = [cell for cell in members if cell.resistance >= weakest * (1 - EQUAL_DRIVE)]
        ranked += sorted(equal, key=lambda cell: (cell.area, cell.name))
        members = [cell for cell in members if cell not in equal]
    return ranked


def find_families(cells):
    families = {}
    for cell in cells.values():
        if not cell.kind:
            continue
        match = CELL_NAME.match(cell.base)
        if not match:
            fail(f"no drive in the name of {cell.kind} {cell.name}")
        stem, _, _, suffix = match.groups()
        cell.family = f"{stem}{'*' if match.group(2) else ''}x*{suffix}"
        families.setdefault((cell.kind, cell.family, cell.voltage), []).append(cell)
    return {key: rank_family(members) for key, members in families.items()}


def find_bans(cells, families, macros):
    bans = []
    for (kind, family, voltage), ranked in sorted(families.items()):
        if len(ranked) < 2:
            fail(f"{kind} family {family} ({voltage}) has one cell and no legal replacement")
        bans.append((ranked[0], kind, ranked[1]))

    for cell in sorted(cells.values(), key=lambda cell: cell.name):
        if cell.voltage != "SLVT" or not cell.combinational or len(cell.inputs) < 3:
            continue
        twin = cells.get(re.sub(r"_SL$", "_L", cell.name))
        if twin is None:
            fail(f"{cell.name} has no LVT twin")
        bans.append((cell, "slvt 3+ inputs", twin))

    banned = {cell.name for cell, _, _ in bans}
    for cell, rule, replacement in bans:
        if replacement.name in banned:
            fail(f"replacement {replacement.name} of {cell.name} is banned too")
        for name in (cell.name, replacement.name):
            if macros.get(name) != "CORE":
                fail(f"{name} is not a core cell in the LEF")
    return bans


# ============================================================================
# Wire capacitance
# ============================================================================

def scale_layer_rc(platform_dir):
    source = f"{platform_dir}/setRC.tcl"
    if not os.path.isfile(source):
        fail(f"no {source}")
    lines  = [f"# setRC_update.tcl  written by scripts/kit_update.py from {source}", ""]
    scaled = []
    for line in read_text(source).splitlines():
        layer = re.search(r"-layer\s+(\S+)", line)
        value = re.search(r"(-capacitance\s+)(\S+)", line)
        if line.startswith("set_layer_rc") and layer and value and layer.group(1) in CAPACITANCE_FACTORS:
            factor = CAPACITANCE_FACTORS[layer.group(1)]
        elif line.startswith("set_wire_rc") and value:
            factor = WIRE_FACTOR
        else:
            lines.append(line)
            continue
        old = float(value.group(2))
        new = old * factor
        lines.append(line[:value.start(2)] + f"{new:.5E}" + line[value.end(2):])
        scaled.append((layer.group(1) if layer else "wire " + line.split()[1], old, new, factor))
    missing = set(CAPACITANCE_FACTORS) - {name for name, *_ in scaled}
    if missing:
        fail(f"{source} sets no capacitance on {' '.join(sorted(missing))}")
    return "\n".join(lines) + "\n", scaled


# Rules rows are distance, coupling, fringe and resistance per unit length.
# Rows of the RESOVER sections hold spacings and resistance only.
def scale_rules(platform_dir, layers):
    source = f"{platform_dir}/rcx_patterns.rules"
    if not os.path.isfile(source):
        fail(f"no {source}")
    lines   = []
    factor  = 1.0
    section = None
    totals  = {}
    for line in read_text(source).splitlines():
        match = re.match(r"^Metal\s+(\d+)\s+(\w+)", line)
        if match:
            index = int(match.group(1))
            if index > len(layers):
                fail(f"rules layer {index} beyond the LEF's {len(layers)} routing layers")
            section = (layers[index - 1], match.group(2))
            factor  = CAPACITANCE_FACTORS.get(section[0], 1.0) if section[1] != "RESOVER" else 1.0
            lines.append(line)
            continue
        fields = line.split()
        if section and section[1] != "RESOVER" and len(fields) == 4 and re.match(r"^[\d.e+-]+$", fields[0]):
            coupling, fringe = float(fields[1]), float(fields[2])
            old = totals.setdefault(section[0], [0.0, 0.0])
            old[0] += coupling + fringe
            old[1] += (coupling + fringe) * factor
            if factor != 1.0:
                fields[1] = f"{coupling * factor:.6g}"
                fields[2] = f"{fringe * factor:.6g}"
                line = " ".join(fields)
        lines.append(line)
    if not totals:
        fail(f"no capacitance rows in {source}")
    return "\n".join(lines) + "\n", totals


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Kit update: banned cells and raised capacitance")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    platform_dir = arguments.platform
    if not os.path.isdir(platform_dir):
        fail(f"no platform folder {platform_dir}")

    cells    = read_cells(platform_dir)
    macros   = read_macros(platform_dir)
    layers   = routing_layers(platform_dir)
    families = find_families(cells)
    bans     = find_bans(cells, families, macros)

    report = []

    report.append("Families, weakest drive first (output resistance in kohm from the slow-corner delay tables)")
    for (kind, family, voltage), ranked in sorted(families.items(), key=lambda item: (item[0][2], item[0][0], item[0][1])):
        members = "  ".join(f"{cell.base} {cell.resistance:.2f}" for cell in ranked)
        report.append(f"  {voltage:<5} {kind:<11} {family:<10} {members}")
    report.append("")

    counts = {}
    for cell, rule, _ in bans:
        counts.setdefault(rule, {}).setdefault(cell.voltage, 0)
        counts[rule][cell.voltage] += 1
    report.append("Banned cells per rule and threshold voltage")
    report.append(f"  {'rule':<15} " + " ".join(f"{voltage:>5}" for voltage, _ in VOLTAGES) + f" {'total':>6}")
    for rule in ("inverter", "buffer", "clock gate", "slvt 3+ inputs"):
        row = [counts.get(rule, {}).get(voltage, 0) for voltage, _ in VOLTAGES]
        report.append(f"  {rule:<15} " + " ".join(f"{count:>5}" for count in row) + f" {sum(row):>6}")
    report.append(f"  {'total':<15} {'':>23} {len(bans):>6}")
    report.append("")

    # Registers and clock gates also have three or more inputs. They are not
    # gates, so the rule leaves them, and they are listed for review.
    spared = sorted(cell.base for cell in cells.values()
                    if cell.voltage == "SLVT" and cell.sequential and len(cell.inputs) >= 3)
    report.append(f"SLVT sequential cells of 3+ inputs, not gates and not banned: {' '.join(spared)}")
    report.append("")

    rc_text, rc_scaled = scale_layer_rc(platform_dir)
    report.append("Flow RC, capacitance in fF/um")
    for name, old, new, factor in rc_scaled:
        report.append(f"  {name:<14} {old:.5E} -> {new:.5E}  x{factor:.2f}")
    report.append("")

    rules_text, rules_totals = scale_rules(platform_dir, layers)
    report.append("Extraction rules, sum of coupling and fringe entries per layer")
    for layer in layers:
        if layer in rules_totals:
            old, new = rules_totals[layer]
            report.append(f"  {layer:<4} {old:.6e} -> {new:.6e}  x{new / old if old else 1.0:.3f}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as handle:
        handle.write(f"# banned_cells.txt  written by scripts/kit_update.py from {platform_dir}\n")
        handle.write(f"# {'cell':<30} {'rule':<16} replacement\n")
        for cell, rule, replacement in bans:
            handle.write(f"{cell.name:<32} {rule.replace(' ', '_'):<16} {replacement.name}\n")
    with open(os.path.join(arguments.out, "setRC_update.tcl"), "w") as handle:
        handle.write(rc_text)
    with open(os.path.join(arguments.out, "rcx_patterns_update.rules"), "w") as handle:
        handle.write(rules_text)
    with open(os.path.join(arguments.out, "kit_update.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")

    print("\n".join(report))
    print(f"\nkit_update: {len(bans)} banned cells, RC and rules written to {arguments.out}")


if __name__ == "__main__":
    main()
