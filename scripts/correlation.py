#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py  Setup slack of the same endpoints stage by stage
# ----------------------------------------------------------------------------

import argparse
import sys

GROUPS = ["loop", "rate", "address", "other"]
GROUP_NAMES = {
    "loop":    "survivor loop",
    "rate":    "table rate paths",
    "address": "table addresses",
    "other":   "others",
}


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_endpoints(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise CheckError(f"no endpoint in {path}")
    return names


# The sign-off command's facts: slack rows of setup at one corner and mode
def signoff_worst(path, count):
    slacks = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) != 7:
                raise CheckError(f"{path}: unparsed slack row: {line.strip()}")
            if fields[3] != "0" or fields[5].startswith("u_ahb."):
                continue
            slacks.append((float(fields[4]) * 1000.0, fields[5]))
    if not slacks:
        raise CheckError(f"{path}: no setup slack row")
    slacks.sort()
    return {name: slack for slack, name in slacks[:count]}, slacks


def signoff_slacks(path):
    _, slacks = signoff_worst(path, 0)
    return {name: slack for slack, name in slacks}


# A stage's report of scripts/stage_timing.tcl
def read_stage(path, names):
    slacks, groups, worst = {}, {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "group", "slack_ps", "start"]:
            raise CheckError(f"{path}: not a stage timing report")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            name, group, slack, _ = fields
            if group not in GROUPS:
                raise CheckError(f"{path}: unknown group {group}")
            if name.startswith("worst:"):
                worst[group] = None if slack == "nan" else float(slack)
            else:
                slacks[name] = float(slack)
                groups[name] = group
    missing = [name for name in names if name not in slacks]
    if missing:
        raise CheckError(f"{path}: {len(missing)} endpoints missing, first {missing[0]}")
    if set(worst) != set(GROUPS):
        raise CheckError(f"{path}: worst slack of a group missing")
    return slacks, groups, worst


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--select", metavar="STA_TSV", help="write the worst endpoints of this sign-off run")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=REPORT")
    parser.add_argument("--signoff", metavar="STA_TSV", help="sign-off facts of the same layout")
    parser.add_argument("--gap", type=float, default=10.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        if args.select:
            worst, _ = signoff_worst(args.select, args.count)
            with open(args.endpoints, "w") as handle:
                handle.write(f"# worst {args.count} setup endpoints of {args.select}\n")
                for name in sorted(worst, key=worst.get):
                    handle.write(name + "\n")
            print(f"correlation: {len(worst)} endpoints written to {args.endpoints}")
            return 0

        names = read_endpoints(args.endpoints)
        stages = []
        for item in args.stage:
            if "=" not in item:
                raise CheckError(f"stage {item} is not NAME=REPORT")
            name, path = item.split("=", 1)
            stages.append((name, *read_stage(path, names)))
        if not stages:
            raise CheckError("no stage given")
        groups = stages[-1][2]
        if args.signoff:
            facts = signoff_slacks(args.signoff)
            missing = [name for name in names if name not in facts]
            if missing:
                raise CheckError(f"{args.signoff}: {len(missing)} endpoints missing, first {missing[0]}")
            stages.append(("signoff", {name: facts[name] for name in names}, groups, None))
    except (CheckError, OSError, ValueError) as error:
        print(f"correlation: FAIL, cannot compare: {error}")
        return 2

    lines = []
    width = max(len(name) for name, *_ in stages)
    header = f"{'group':18s} {'ends':>4s} " + " ".join(f"{name:>{max(width, 8)}s}" for name, *_ in stages)
    lines.append("Worst slack in ps of the endpoints of each group, stage by stage")
    lines.append(header)
    for group in GROUPS:
        members = [name for name in names if groups[name] == group]
        if not members:
            continue
        values = [min(slacks[name] for name in members) for _, slacks, *_ in stages]
        lines.append(f"{GROUP_NAMES[group]:18s} {len(members):4d} " +
                     " ".join(f"{value:>{max(width, 8)}.1f}" for value in values))
    lines.append("")
    lines.append("Worst slack in ps of each group over the design's 5,000 worst ends")
    lines.append(header)
    for group in GROUPS:
        values = [worst[group] if worst is not None else None for _, _, _, worst in stages]
        lines.append(f"{GROUP_NAMES[group]:18s} {'':4s} " +
                     " ".join(f"{'-' if value is None else format(value, '.1f'):>{max(width, 8)}s}" for value in values))
    lines.append("")
    lines.append(f"Gaps over {args.gap:.0f} ps between one stage and the next, per group of endpoints")
    gaps = 0
    for group in GROUPS:
        members = [name for name in names if groups[name] == group]
        if not members:
            continue
        for (first, slacks_a, *_), (second, slacks_b, *_) in zip(stages, stages[1:]):
            a = min(slacks_a[name] for name in members)
            b = min(slacks_b[name] for name in members)
            if abs(b - a) > args.gap:
                gaps += 1
                lines.append(f"  {GROUP_NAMES[group]:18s} {first} {a:.1f} to {second} {b:.1f}: {b - a:+.1f}")
    if not gaps:
        lines.append("  none")
    lines.append("")
    lines.append("Endpoint slack in ps")
    lines.append(f"{'endpoint':70s} {'group':8s} " + " ".join(f"{name:>{max(width, 8)}s}" for name, *_ in stages))
    for name in names:
        lines.append(f"{name[:70]:70s} {groups[name]:8s} " +
                     " ".join(f"{slacks[name]:>{max(width, 8)}.1f}" for _, slacks, *_ in stages))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text if not args.report else "\n".join(lines[: lines.index("Endpoint slack in ps")]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
