#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views against the layout and port budgets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

HANDOFF_NAMES = ("rdoq.gds rdoq.lef rdoq.v rdoq_pg.v rdoq_slow.lib rdoq_fast.lib rdoq_slow_arrival.txt "
                 "rdoq_fast_arrival.txt rdoq_SS.spef rdoq_TT.spef rdoq_FF.spef rdoq_func.sdc rdoq_shift.sdc")
CORNERS       = ("slow", "fast")
MODE          = "func"
ROUTING       = re.compile(r"^M\d+$")
WIRING        = re.compile(r"(?:^|\s)(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+)\b(.*)")
POINT         = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"missing_file {path}: {error.strerror}")


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    text   = read_text(path)
    units  = 1000
    macro  = None
    pins   = {}
    obs    = {}
    pin    = None
    layer  = None
    in_obs = False
    in_port = False
    origin = (0.0, 0.0)
    size   = None

    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise CheckError(f"unparsed {path}:{number}: a second MACRO")
            macro = words[1]
        elif key == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": set()}
            pins[words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None or len(words) < 6:
                raise CheckError(f"unparsed {path}:{number}: {line.strip()}")
            values = [float(word) for word in words[1:5]]
            box = tuple(round((value + origin[index % 2]) * units) for index, value in enumerate(values))
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                obs.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].add((layer, box))
            else:
                raise CheckError(f"unparsed {path}:{number}: RECT outside a pin or OBS")
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "END":
            if len(words) == 1 and in_port:
                in_port = False
            elif len(words) == 1 and in_obs:
                in_obs = False
            elif pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            layer = None
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS",
                     "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "PROPERTY"):
            continue
        else:
            raise CheckError(f"unparsed {path}:{number}: {line.strip()}")

    if macro is None or size is None or not pins:
        raise CheckError(f"unparsed {path}: no MACRO, SIZE or PIN")
    return {"macro": macro, "size": (round(size[0] * units), round(size[1] * units)), "pins": pins, "obs": obs}


# ============================================================================
# DEF
# ============================================================================

def transform(box, origin, orient):
    x1, y1, x2, y2 = box
    turns = {
        "N":  lambda x, y: (x, y),            "S":  lambda x, y: (-x, -y),
        "E":  lambda x, y: (y, -x),           "W":  lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y),           "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),            "FW": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise CheckError(f"unparsed pin orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_pins(path, statements):
    pins = {}
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise CheckError(f"unparsed {path}: pin '{statement[:80]}'")
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name   = tokens[1]
        pin    = {"use": "SIGNAL", "direction": None, "shapes": set()}
        ports  = [[]]
        place  = [None]
        index  = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT":
                if ports[-1]:
                    ports.append([])
                    place.append(None)
            elif token == "LAYER":
                numbers = [int(word) for word in tokens[index + 2:index + 10] if re.match(r"^-?\d+$", word)]
                if len(numbers) < 4:
                    raise CheckError(f"unparsed {path}: pin {name} layer shape")
                ports[-1].append((tokens[index + 1], tuple(numbers[:4])))
                index += 9
            elif token in ("PLACED", "FIXED", "COVER"):
                place[-1] = ((int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5])
                index += 5
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            index += 1
        for shapes, where in zip(ports, place):
            if shapes and where is None:
                raise CheckError(f"unparsed {path}: pin {name} has a shape but no placement")
            for layer, box in shapes:
                pin["shapes"].add((layer, transform(box, where[0], where[1])))
        pins[name] = pin
    return pins


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"missing_file {path}: {error.strerror}")

    layout  = {"die": None, "pins": None, "wiring": {}}
    section = None
    pending = []
    last    = (0, 0)
    with handle:
        for line in handle:
            if section in ("NETS", "SPECIALNETS"):
                if line.startswith("END "):
                    section = None
                    continue
                found = WIRING.search(line)
                if not found:
                    continue
                layer, rest = found.groups()
                box = layout["wiring"].setdefault(layer, [None, None, None, None])
                for x, y in POINT.findall(rest):
                    last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    box[0] = last[0] if box[0] is None else min(box[0], last[0])
                    box[1] = last[1] if box[1] is None else min(box[1], last[1])
                    box[2] = last[0] if box[2] is None else max(box[2], last[0])
                    box[3] = last[1] if box[3] is None else max(box[3], last[1])
            elif section == "PINS":
                if line.startswith("END PINS"):
                    layout["pins"] = read_pins(path, " ".join(pending).split(";"))
                    section = None
                else:
                    pending.append(line.strip())
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif re.match(r"^(PINS|NETS|SPECIALNETS)\s+\d+", line):
                section = line.split()[0]

    if layout["die"] is None or layout["pins"] is None or not layout["wiring"]:
        raise CheckError(f"unparsed {path}: no DIEAREA, PINS or routed wiring")
    return layout


# ============================================================================
# Abstract against the layout
# ============================================================================

def covered(box, rects):
    """Whether the union of rects covers box"""
    xs = sorted({box[0], box[2], *[value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2]]})
    ys = sorted({box[1], box[3], *[value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3]]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(rect[0] <= x1 and x2 <= rect[2] and rect[1] <= y1 and y2 <= rect[3] for rect in rects):
                return False
    return True


def compare_abstract(lef, layout, lef_name, def_name):
    misses = []
    print(f"abstract {lef_name} against {def_name}")

    die    = layout["die"]
    width  = die[2] - die[0]
    height = die[3] - die[1]
    outline = f"{lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um"
    if lef["size"] != (width, height) or die[:2] != (0, 0):
        misses.append(f"outline LEF {outline}, DEF die {die}")
    print(f"  outline       {outline:38s} {'FAIL' if misses else 'PASS'}")

    lef_names = set(lef["pins"])
    def_names = set(layout["pins"])
    named = []
    for name in sorted(lef_names - def_names):
        named.append(f"pin_names {name} is in the LEF only")
    for name in sorted(def_names - lef_names):
        named.append(f"pin_names {name} is in the DEF only")
    shaped = []
    layers = set()
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = lef["pins"][name], layout["pins"][name]
        layers |= {layer for layer, _ in lef_pin["shapes"]}
        if {layer for layer, _ in lef_pin["shapes"]} != {layer for layer, _ in def_pin["shapes"]}:
            shaped.append(f"pin_layers {name}: LEF {sorted({l for l, _ in lef_pin['shapes']})}, "
                          f"DEF {sorted({l for l, _ in def_pin['shapes']})}")
        elif lef_pin["shapes"] != def_pin["shapes"]:
            moved = sorted(lef_pin["shapes"] - def_pin["shapes"])[:1]
            shaped.append(f"pin_shapes {name}: LEF {moved} is not the DEF's")
        if lef_pin["use"] != def_pin["use"]:
            shaped.append(f"pin_use {name}: LEF {lef_pin['use']}, DEF {def_pin['use']}")
    misses += named + shaped
    print(f"  pins          {len(lef_names):4d} LEF, {len(def_names):4d} DEF, layers {' '.join(sorted(layers)):14s} "
          f"{'FAIL' if named or shaped else 'PASS'}")

    used = sorted((layer for layer in layout["wiring"] if ROUTING.match(layer)), key=lambda name: int(name[1:]))
    blocked = []
    for layer in used:
        box = tuple(layout["wiring"][layer])
        if not covered(box, lef["obs"].get(layer, [])):
            blocked.append(f"obstruction {layer}: the wiring in {box} is not covered")
    misses += blocked
    print(f"  obstructions  {' '.join(used):38s} {'FAIL' if blocked else 'PASS'}")
    return misses


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind   = kind
        self.args   = args
        self.attrs  = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default


def tokens_of(text, path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\([ \t]*\n)", r" \1", text)
    found, position, line = [], 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CheckError(f"unparsed {path}:{line}: '{text[position:position + 40].strip()}'")
        word = match.group(1) or match.group(2) or match.group(3)
        line += text.count("\n", position, match.end())
        position = match.end()
        if word is not None:
            found.append((word, line))
    return found


def read_liberty(path):
    tokens = tokens_of(read_text(path), path)
    index  = 0

    def unparsed(at):
        word, line = tokens[min(at, len(tokens) - 1)]
        raise CheckError(f"unparsed {path}:{line}: near '{word}'")

    def strip(word):
        return word[1:-1] if word.startswith('"') else word

    def statement(into):
        nonlocal index
        name, _ = tokens[index]
        if index + 1 >= len(tokens):
            unparsed(index)
        mark, _ = tokens[index + 1]
        if mark == ":":
            words = []
            index += 2
            while index < len(tokens) and tokens[index][0] not in (";", "}"):
                words.append(strip(tokens[index][0]))
                index += 1
            if len(words) != 1:
                unparsed(index)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            into.attrs.setdefault(name, []).append(words[0])
        elif mark == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                word = tokens[index][0]
                if word in "{};:":
                    unparsed(index)
                if word != ",":
                    args.append(strip(word))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                index += 1
                group = Group(name, args)
                while index < len(tokens) and tokens[index][0] != "}":
                    statement(group)
                if index >= len(tokens):
                    unparsed(index)
                index += 1
                into.groups.append(group)
            elif index < len(tokens) and tokens[index][0] == ";":
                index += 1
                into.attrs.setdefault(name, []).append(args)
            else:
                unparsed(index)
        else:
            unparsed(index)

    top = Group("file", [])
    while index < len(tokens):
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1 or top.attrs or len(top.groups) != 1:
        raise CheckError(f"unparsed {path}: one library group expected")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace('"', "").split(",") if word.strip()]


def lookup(table, templates, point):
    """Table value at point (variable name to value), linear between and beyond the indices"""
    template = templates.get(table.args[0] if table.args else "scalar")
    rows = [numbers(row) for row in table.attrs.get("values", [[]])[0]]
    if template is None:
        if table.args and table.args[0] == "scalar" or len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        raise CheckError(f"unparsed table template {table.args}")
    axes = []
    for number in (1, 2):
        variable = template.value(f"variable_{number}")
        if variable is None:
            break
        index = table.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
        if variable not in point or not index:
            raise CheckError(f"unparsed table on {variable}")
        axes.append((numbers(index[0][0]), point[variable]))

    def between(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((position for position, entry in enumerate(axis) if entry >= value), len(axis) - 1)
        upper = min(max(upper, 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        lower, upper, share = between(*axes[0])
        return values[lower] + share * (values[upper] - values[lower])
    row_lower, row_upper, row_share = between(*axes[0])
    col_lower, col_upper, col_share = between(*axes[1])

    def across(row):
        return rows[row][col_lower] + col_share * (rows[row][col_upper] - rows[row][col_lower])

    return across(row_lower) + row_share * (across(row_upper) - across(row_lower))


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def read_arrival(path):
    arrival, transition = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] not in ("arrival", "transition"):
            raise CheckError(f"unparsed {path}:{number}: {line.strip()}")
        (arrival if words[0] == "arrival" else transition)[words[1]] = float(words[2])
    if not arrival or len(transition) != 1:
        raise CheckError(f"unparsed {path}: no arrival or driver transition")
    return arrival, transition


# ============================================================================
# Port budgets
# ============================================================================

def read_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        entries = {"timing.port": [], "timing.clock": [], "allow": config.get("allow", []),
                   "inserted": config.get("inserted", [])}
        included = config.get("include")
        for name in ([included] if isinstance(included, str) else included or []):
            with open(name, "rb") as handle:
                limits = tomllib.load(handle)
            for key in ("port", "clock"):
                entries[f"timing.{key}"] += limits.get("timing", {}).get(key, [])
        for key in ("port", "clock"):
            entries[f"timing.{key}"] += config.get("timing", {}).get(key, [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"missing_file {path} or its limits: {error}")
    return entries


def in_mode(entry):
    return MODE in entry.get("modes", [MODE])


def port_budget(config, port, key):
    """Least and greatest outside delay of a port in ns, tightest of the entries that name it"""
    found = [entry[key] for entry in config["timing.port"]
             if key in entry and in_mode(entry) and fnmatch.fnmatchcase(port, entry["name"])]
    if not found:
        return None
    return min(pair[0] for pair in found), max(pair[1] for pair in found)


def clock_limits(config, clock):
    for entry in config["timing.clock"]:
        if in_mode(entry) and fnmatch.fnmatchcase(clock, entry["name"]):
            return entry["period_ns"], entry["uncertainty_ns"]
    raise CheckError(f"no [[timing.clock]] entry for {clock}")


def driver_and_load(config):
    for entry in config["timing.port"]:
        if "driver" in entry and "load_ff" in entry:
            return entry["driver"], entry["load_ff"]
    raise CheckError("no driver and load_ff under [[timing.port]]")


def group_of(port):
    return port.split("_", 1)[0] + "_*" if "_" in port else port


def check_liberty(path, arrival_path, config, lef):
    misses   = []
    library  = read_liberty(path)
    arrival, transition = read_arrival(arrival_path)
    driver, load_ff = driver_and_load(config)
    if driver not in transition:
        raise CheckError(f"{arrival_path}: transition of {list(transition)}, the specification's driver is {driver}")
    slew = transition[driver]

    time_unit = library.value("time_unit", "1ns").strip('"')
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    if scale is None:
        raise CheckError(f"unparsed {path}: time_unit {time_unit}")
    load_unit = library.attrs.get("capacitive_load_unit", [["1", "pf"]])[0]
    load = load_ff / {"ff": 1.0, "pf": 1000.0}[load_unit[1].lower()] / float(load_unit[0])

    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == lef["macro"]]
    if len(cells) != 1:
        raise CheckError(f"unparsed {path}: no cell {lef['macro']}")
    cell = cells[0]
    pins = liberty_pins(cell)

    print(f"liberty {os.path.basename(path)}, transition {slew:.1f} ps, load {load_ff:g} fF, mean arrival "
          + ", ".join(f"{clock} {time:.1f} ps" for clock, time in sorted(arrival.items())))

    signal = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name for name in lef["pins"]} - signal
    power  = {group.args[0] for group in cell.find("pg_pin")}
    if set(pins) != signal or power != supply:
        extra = sorted(set(pins) ^ signal) + sorted(power ^ supply)
        misses.append(f"liberty_pins {os.path.basename(path)} and the LEF differ on {extra[:4]}")

    # An unread input has no arc, nor has a port held by case analysis in the mode
    unread = {name for entry in config["allow"] if entry.get("what") == "unread_input" for name in entry["names"]}
    unread |= {name for entry in config["inserted"] for name in entry.get("hold", {})}
    table_point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                   "input_net_transition": slew, "total_output_net_capacitance": load}
    margins = {}
    for name in sorted(pins):
        pin = pins[name]
        direction = pin.value("direction")
        key = {"input": "input_ns", "output": "output_ns"}.get(direction)
        budget = port_budget(config, name, key) if key else None
        if budget is None or pin.value("clock") == "true":
            continue
        arcs = pin.find("timing")
        clocks = {arc.value("related_pin") for arc in arcs}
        if not arcs:
            if name in unread:
                continue
            misses.append(f"missing_arc {name} has a budget and no timing arc")
            continue
        if len(clocks) != 1 or None in clocks:
            misses.append(f"missing_arc {name} is related to {sorted(map(str, clocks))}")
            continue
        clock = clocks.pop()
        if clock not in arrival:
            raise CheckError(f"{arrival_path}: no mean arrival of {clock}")
        period, (hold_uncertainty, setup_uncertainty) = clock_limits(config, clock)
        period, hold_uncertainty, setup_uncertainty = period * 1000, hold_uncertainty * 1000, setup_uncertainty * 1000
        least, most = budget[0] * 1000, budget[1] * 1000
        mean = arrival[clock]

        def worst(kind, tables, pick):
            values = [lookup(table, templates, table_point) * scale
                      for arc in arcs if arc.value("timing_type") == kind and pick(arc)
                      for table in arc.groups if table.kind in tables]
            return values

        found = {}
        if direction == "input":
            setup = worst("setup_rising", ("rise_constraint", "fall_constraint"), lambda arc: True)
            hold  = worst("hold_rising", ("rise_constraint", "fall_constraint"), lambda arc: True)
            if not setup or not hold:
                misses.append(f"missing_arc {name} lacks a setup or a hold arc")
                continue
            found["setup"] = period - setup_uncertainty - most - mean - max(setup)
            found["hold"]  = mean + least - hold_uncertainty - max(hold)
        else:
            late  = worst("rising_edge", ("cell_rise", "cell_fall"), lambda arc: arc.value("sdf_cond") is None)
            early = worst("rising_edge", ("cell_rise", "cell_fall"), lambda arc: arc.value("sdf_cond") is not None)
            if not late or not early:
                misses.append(f"missing_arc {name} lacks a late or an early clock-to-output arc")
                continue
            found["output"]      = period - setup_uncertainty - most + mean - max(late)
            found["output_hold"] = min(early) + least - mean - hold_uncertainty
        group = margins.setdefault((group_of(name), direction, clock), {"ports": 0})
        group["ports"] += 1
        for kind, margin in found.items():
            if margin < 0:
                misses.append(f"{kind}_margin {name} {margin:+.1f} ps at {os.path.basename(path)}")
            if kind not in group or margin < group[kind][0]:
                group[kind] = (margin, name)

    print(f"  {'ports':10s} {'dir':6s} {'clock':9s} {'n':>4s}   worst margin, ps")
    for (group_name, direction, clock), group in sorted(margins.items()):
        kinds = ("setup", "hold") if direction == "input" else ("output", "output_hold")
        figures = "   ".join(f"{kind} {group[kind][0]:+7.1f} ({group[kind][1]})" for kind in kinds if kind in group)
        failed = any(kind in group and group[kind][0] < 0 for kind in kinds)
        print(f"  {group_name:10s} {direction[:3]:6s} {clock:9s} {group['ports']:4d}   {figures}   {'FAIL' if failed else 'PASS'}")
    if not margins:
        misses.append(f"missing_arc {os.path.basename(path)} has no budgeted port with timing")
    return misses


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the layout and port budgets")
    parser.add_argument("--views",   required=True, help="folder of the hand-off views")
    parser.add_argument("--def",     required=True, dest="layout", help="DEF of the layout")
    parser.add_argument("--config",  required=True, help="sign-off configuration, with its limits")
    parser.add_argument("--present", default=HANDOFF_NAMES, help="views the folder must hold")
    args = parser.parse_args()

    misses = []
    try:
        for name in args.present.split():
            path = os.path.join(args.views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                misses.append(f"missing_file {path}")
        print(f"views {args.views}: {len(args.present.split()) - len(misses)} of {len(args.present.split())} present")
        if misses:
            raise CheckError(misses.pop())

        config = read_config(args.config)
        lef    = read_lef(os.path.join(args.views, "rdoq.lef"))
        layout = read_def(args.layout)
        misses += compare_abstract(lef, layout, "rdoq.lef", os.path.basename(args.layout))
        for corner in CORNERS:
            misses += check_liberty(os.path.join(args.views, f"rdoq_{corner}.lib"),
                                    os.path.join(args.views, f"rdoq_{corner}_arrival.txt"), config, lef)
    except CheckError as error:
        for miss in misses:
            print(f"check_views: FAIL, {miss}")
        print(f"check_views: FAIL, cannot check: {error}")
        return 2

    for miss in misses:
        print(f"check_views: FAIL, {miss}")
    if misses:
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
