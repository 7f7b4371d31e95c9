#!/usr/bin/env python3
"""Cells, registers, clock gates and area of each RTL unit in a flat netlist."""

import argparse
import collections
import gzip
import hashlib
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?\s*$")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?")
CONSTANT = re.compile(r"[0-9]+'[bhd][0-9a-fA-FxXzZ_]+")
LANE = re.compile(r"^lane\[")


def unit_from_name(name):
    """Leading module instances of a path, with lane numbers folded."""
    parts = []
    for part in name.split("."):
        if not (part.startswith("u_") or LANE.match(part)):
            break
        parts.append(re.sub(r"\[[0-9]+\]", "[*]", part))
    if not parts:
        return None
    if parts[0] in ("u_rx_path", "u_tx_path") and len(parts) > 1:
        depth = 3 if LANE.match(parts[1]) and len(parts) > 2 else 2
        return ".".join(parts[:depth])
    return parts[0]


def read_liberty_areas(paths):
    areas = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = area.match(line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
                    name = None
    return areas


def read_netlist(path):
    """Instances as {name: (master, {pin: [nets]})}."""
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).lstrip("\\"), match.group(1), {})
                continue
            if line.strip().startswith(");"):
                instances[current[0]] = (current[1], current[2])
                current = None
                continue
            match = CONNECTION.match(line)
            if match:
                text = CONSTANT.sub(" ", match.group(2))
                current[2][match.group(1)] = [net.strip() for net in NET.findall(text)]
    return instances


def majority(votes):
    if not votes:
        return None
    counts = collections.Counter(votes)
    best = max(counts.values())
    return sorted(unit for unit, count in counts.items() if count == best)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--rounds", type=int, default=100)
    args = parser.parse_args()

    sizes = read_liberty_areas(args.liberty)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"{args.netlist}: no instances found")
    missing = sorted({master for master, _ in instances.values() if master not in sizes})
    if missing:
        sys.exit(f"no Liberty area for {', '.join(missing[:5])}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)

    unit = {}
    rule = {}
    for name in instances:
        found = unit_from_name(name)
        if found:
            unit[name] = found
            rule[name] = "name"

    # Bare logic names: the unit of what a cell feeds, else of its drivers
    for direction in ("loads", "drivers"):
        for _ in range(args.rounds):
            changes = {}
            for name, (_, pins) in instances.items():
                if name in unit:
                    continue
                votes = []
                for pin, nets in pins.items():
                    feeds = pin in OUTPUT_PINS
                    if (direction == "loads") != feeds:
                        continue
                    for net in nets:
                        neighbours = loads[net] if feeds else [drivers.get(net)]
                        votes += [unit[other] for other in neighbours if other in unit]
                found = majority(votes)
                if found:
                    changes[name] = found
            if not changes:
                break
            for name, found in changes.items():
                unit[name] = found
                rule[name] = direction

    rows = collections.defaultdict(lambda: collections.Counter())
    for name, (master, _) in instances.items():
        row = rows[unit.get(name, "(unassigned)")]
        row["cells"] += 1
        row["area"] += sizes[master]
        if master.startswith(("DFF", "SDF")):
            row["registers"] += 1
        elif master.startswith("ICG"):
            row["clock_gates"] += 1
        elif master.startswith("fakeram"):
            row["macros"] += 1
            row["macro_area"] += sizes[master]

    digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()[:12]
    rtl_commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl/"],
                                capture_output=True, text=True).stdout.strip() or "unknown"
    print(f"# netlist {args.netlist} (sha256 {digest}), RTL of commit {rtl_commit}")
    rules = collections.Counter(rule.get(name, "none") for name in instances)
    print(f"# unit by name {rules['name']}, by loads {rules['loads']}, "
          f"by drivers {rules['drivers']}, unassigned {rules['none']}")
    print(f"{'unit':<40} {'cells':>8} {'registers':>9} {'gates':>6} {'macros':>6} "
          f"{'area_um2':>10} {'logic_um2':>10}")
    total = collections.Counter()
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:<40} {row['cells']:>8} {row['registers']:>9} {row['clock_gates']:>6} "
              f"{row['macros']:>6} {row['area']:>10.1f} {row['area'] - row['macro_area']:>10.1f}")
        total.update(row)
    print(f"{'total':<40} {total['cells']:>8} {total['registers']:>9} {total['clock_gates']:>6} "
          f"{total['macros']:>6} {total['area']:>10.1f} {total['area'] - total['macro_area']:>10.1f}")


if __name__ == "__main__":
    main()
