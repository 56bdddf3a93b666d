#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_causes.py  Cells added after synthesis, by cause
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_CELLS   = re.compile(r"^(BUF|INV|HB\d|CKINV)")
STATE_CELLS    = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
MACRO_CELLS    = re.compile(r"^fakeram")
CLOCK_GATES    = re.compile(r"^ICG")
TIE_CELLS      = re.compile(r"^TIE")

# Registers of the survivor loop: the survivor windows and the rate exchange
SURVIVOR_LOOP = re.compile(r"^u_trellis\.(u_core\.window|u_exchange\.)")

# Repair steps as the router names the cells it adds
REPAIR_STEPS = [
    ("hold",      re.compile(r"^hold\d+$")),
    ("setup",     re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("limits",    re.compile(r"^(load_slew|max_cap|wire|fanout)\d+$")),
    ("remap",     re.compile(r"^remap\d+$")),
]

CAUSES = [
    "clock tree",
    "port buffers",
    "scan shift between chain neighbours",
    "SRAM inputs",
    "input ports to registers",
    "survivor window and rate exchange",
    "other register paths",
    "rebuilt logic and tie cells",
]


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_directions(platform_dir):
    paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not paths:
        raise CheckError(f"no LEF files in {platform_dir}/lef")
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    master = match.group(1)
                    directions.setdefault(master, {})
                    continue
                match = re.match(r"^\s*PIN\s+(\S+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*DIRECTION\s+(\w+)", line)
                if match and master and pin:
                    directions[master][pin] = match.group(1)
    return directions


def read_layout(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    masters = {}
    ports   = {}
    nets    = {}
    section = None
    name    = None
    connecting = False
    with handle:
        for line in handle:
            text = line.strip()
            if re.match(r"^(COMPONENTS|PINS|NETS)\s", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if section and line.split()[1] == section:
                    section = section + " done"
                continue

            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                if len(fields) < 3:
                    raise CheckError(f"{path}: unparsed component '{text[:80]}'")
                masters[fields[1].replace("\\", "")] = fields[2]

            elif section == "PINS" and text.startswith("- "):
                name = text.split()[1]
                match = re.search(r"\+ DIRECTION (\w+)", text)
                ports[name] = match.group(1) if match else None
            elif section == "PINS" and name and ports.get(name) is None:
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match:
                    ports[name] = match.group(1)

            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    nets[name] = []
                    connecting = True
                elif not connecting or not text.startswith("("):
                    connecting = False
                    continue
                head = text.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[name].append((inst.replace("\\", ""), pin.replace("\\", "")))
                if "+" in text or text.endswith(";"):
                    connecting = False

    if not masters or not nets or not ports:
        raise CheckError(f"{path}: no COMPONENTS, PINS or NETS")
    return masters, ports, nets


def seen_sections(path):
    found = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("END "):
                found.add(line.split()[1])
    return found


def read_synthesis(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    names = set()
    for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "wire", "inout"):
            names.add(name.lstrip("\\"))
    if not names:
        raise CheckError(f"{path}: no instances")
    return names


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.driver  = {}
        self.loads   = collections.defaultdict(list)
        self.pins    = collections.defaultdict(dict)
        self.input_ports  = set()
        self.output_ports = set()
        for net, terminals in nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                        self.input_ports.add(net)
                    else:
                        self.loads[net].append(("PIN", pin))
                        self.output_ports.add(net)
                    continue
                master = masters.get(inst)
                if master is None:
                    raise CheckError(f"net {net} names an unknown instance {inst}")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise CheckError(f"no direction for {master} pin {pin}")
                self.pins[inst][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.forward_memo  = {}
        self.backward_memo = {}

    def master(self, inst):
        return self.masters.get(inst, "")

    def output_net(self, inst):
        for pin, net in self.pins[inst].items():
            if self.driver.get(net) == (inst, pin):
                return net
        return None

    def input_nets(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.driver.get(net) != (inst, pin)]

    # Nets of the clock network: from the clock ports through buffers,
    # inverters and the clock gates' CLK to GCLK
    def clock_nets(self, clock_ports):
        found = set()
        todo  = [net for net in self.input_ports if self.driver[net][1] in clock_ports]
        while todo:
            net = todo.pop()
            if net in found:
                continue
            found.add(net)
            for inst, pin in self.loads.get(net, []):
                master = self.master(inst)
                if BUFFER_CELLS.match(master) or (CLOCK_GATES.match(master) and pin == "CLK"):
                    output = self.output_net(inst)
                    if output:
                        todo.append(output)
        return found

    # Endpoints reached through combinational cells, as register group/pin
    def forward(self, net):
        if net in self.forward_memo:
            return self.forward_memo[net]
        self.forward_memo[net] = frozenset()
        reached = set()
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                reached.add("PORT")
                continue
            master = self.master(inst)
            if MACRO_CELLS.match(master):
                reached.add(f"{group_of(inst)}/sram")
            elif STATE_CELLS.match(master):
                reached.add(f"{group_of(inst)}/{pin}")
            else:
                output = self.output_net(inst)
                if output:
                    reached |= self.forward(output)
        self.forward_memo[net] = frozenset(reached)
        return self.forward_memo[net]

    # Registers, SRAMs and ports whose outputs reach a net
    def backward(self, net):
        if net in self.backward_memo:
            return self.backward_memo[net]
        self.backward_memo[net] = frozenset()
        inst, _ = self.driver.get(net, ("PIN", None))
        if inst == "PIN":
            found = {"PORT"}
        elif STATE_CELLS.match(self.master(inst)) or TIE_CELLS.match(self.master(inst)):
            found = {group_of(inst)}
        else:
            found = set()
            for source in self.input_nets(inst):
                found |= self.backward(source)
        self.backward_memo[net] = frozenset(found)
        return self.backward_memo[net]

    # Pins that a buffer's output reaches through other added buffers
    def buffer_loads(self, net, added):
        loads = []
        for inst, pin in self.loads.get(net, []):
            if inst != "PIN" and inst in added and BUFFER_CELLS.match(self.master(inst)):
                output = self.output_net(inst)
                if output:
                    loads += self.buffer_loads(output, added)
            else:
                loads.append((inst, pin))
        return loads

    # Driver in front of a buffer, through other added buffers
    def buffer_source(self, inst, added):
        for _ in range(1000):
            nets = self.input_nets(inst)
            if len(nets) != 1:
                return None
            source, _ = self.driver.get(nets[0], (None, None))
            if source is None or source == "PIN":
                return source
            if source in added and BUFFER_CELLS.match(self.master(source)):
                inst = source
                continue
            return source
        return None


def group_of(inst):
    return re.sub(r"(\[\d+\])*\$.*$", "", inst)


def repair_step(inst):
    for step, pattern in REPAIR_STEPS:
        if pattern.match(inst):
            return step
    return "other"


# ============================================================================
# Causes
# ============================================================================

def cause_of(netlist, inst, added, clock_nets):
    master = netlist.master(inst)
    output = netlist.output_net(inst)
    if output in clock_nets or CLOCK_GATES.match(master):
        return "clock tree"
    if not BUFFER_CELLS.match(master):
        return "rebuilt logic and tie cells"

    inputs = netlist.input_nets(inst)
    if output in netlist.output_ports or any(net in netlist.input_ports for net in inputs):
        return "port buffers"

    loads  = netlist.buffer_loads(output, added) if output else []
    source = netlist.buffer_source(inst, added)
    if loads and all(pin == "SI" or inst_ == "PIN" for inst_, pin in loads) \
            and source and source != "PIN" and STATE_CELLS.match(netlist.master(source)):
        return "scan shift between chain neighbours"

    ends    = netlist.forward(output) if output else frozenset()
    sources = frozenset().union(*[netlist.backward(net) for net in inputs]) if inputs else frozenset()
    if ends and all(end.endswith("/sram") for end in ends):
        return "SRAM inputs"
    if sources == {"PORT"}:
        return "input ports to registers"
    if any(SURVIVOR_LOOP.match(name) for name in ends | sources):
        return "survivor window and rate exchange"
    return "other register paths"


def breakdown(layout_path, synthesis_path, platform_dir):
    directions = read_directions(platform_dir)
    masters, ports, nets = read_layout(layout_path)
    missing = {"COMPONENTS", "PINS", "NETS"} - seen_sections(layout_path)
    if missing:
        raise CheckError(f"{layout_path}: no END of {' '.join(sorted(missing))}")
    synthesized = read_synthesis(synthesis_path)

    logic = {inst for inst, master in masters.items()
             if not PHYSICAL_CELLS.match(master) and not MACRO_CELLS.match(master)}
    for inst in logic:
        if masters[inst] not in directions:
            raise CheckError(f"no LEF view of {masters[inst]} ({inst})")
    netlist = Netlist(masters, ports, nets, directions)
    clock_nets = netlist.clock_nets({"core_clk", "fab_clk"})

    # Registers keep their names from synthesis through scan and repair
    strays = sorted(inst for inst in logic if re.match(r"^(SDF|DFF)", masters[inst]) and inst not in synthesized)
    if strays:
        raise CheckError(f"{len(strays)} registers are not in {synthesis_path}, first {strays[0]}")

    added   = {inst for inst in logic if inst not in synthesized}
    removed = {inst for inst in synthesized if inst not in masters}
    table   = collections.defaultdict(collections.Counter)
    for inst in sorted(added):
        table[cause_of(netlist, inst, added, clock_nets)][repair_step(inst)] += 1
    table["rebuilt logic and tie cells"]["removed"] -= len(removed)

    synthesized_logic = len(synthesized & set(masters) & logic) + len(removed)
    total = sum(sum(row.values()) for row in table.values())
    if len(logic) - synthesized_logic != total:
        raise CheckError(f"counts disagree: {len(logic)} cells, {synthesized_logic} from synthesis, {total} by cause")
    return table, len(logic), synthesized_logic, len(added), len(removed)


# ============================================================================
# Report
# ============================================================================

def report(table, cells, synthesized, added, removed):
    columns = ["hold", "setup", "limits", "remap", "other", "removed"]
    lines = [f"cells without taps and fill {cells:7d}, from synthesis {synthesized:7d}, "
             f"added {added:7d}, removed {removed:7d}", ""]
    lines.append(f"{'cause':<38}" + "".join(f"{column:>10}" for column in columns) + f"{'total':>10}")
    sums = collections.Counter()
    for cause in CAUSES:
        row = table.get(cause, collections.Counter())
        lines.append(f"{cause:<38}" + "".join(f"{row[column]:>10d}" for column in columns)
                     + f"{sum(row.values()):>10d}")
        sums.update(row)
    lines.append(f"{'total':<38}" + "".join(f"{sums[column]:>10d}" for column in columns)
                 + f"{sum(sums.values()):>10d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells added after synthesis, by cause")
    parser.add_argument("--layout",    required=True, help="DEF of a stage")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--platform",  default=os.environ.get("PLATFORM_DIR", ""), help="kit folder with lef/")
    parser.add_argument("--report",    help="report file")
    args = parser.parse_args()

    try:
        lines = report(*breakdown(args.layout, args.synthesis, args.platform))
    except CheckError as error:
        print(f"cell_causes: FAIL, cannot count: {error}")
        return 2
    except RecursionError:
        print("cell_causes: FAIL, cannot count: logic too deep to trace")
        return 2

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
