#!/usr/bin/env python3
"""Cells that each layout stage adds, by purpose, from cell_origins.tcl's lists."""

import argparse
import collections
import re
import sys

PURPOSES = [
    ("tap", "taps and end caps"),
    ("clock_buffer", "clock tree buffers"),
    ("clock_gate", "clock gate copies"),
    ("hold_scan", "hold buffers on scan links"),
    ("hold_functional", "hold buffers on functional paths"),
    ("repair_buffer", "setup and electrical repair buffers"),
    ("repair_logic", "logic rebuilt by repair"),
    ("tie", "tie cells"),
    ("port_buffer", "port buffers"),
    ("scan_port", "scan enable tree and scan outputs"),
    ("logic", "other logic"),
    ("macro", "macros"),
]

INSTANCE = re.compile(r"^\s*[A-Za-z][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def netlist_instances(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith("module"):
                names.add(match.group(1).lstrip("\\"))
    return names


def read_origins(path):
    origins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise SystemExit(f"{path}: short line: {line.strip()}")
            origins[fields[0]] = fields[2]
    return origins


def scan_restitch(path, margin):
    """Scan links whose clock skew alone exceeds their hold need."""
    links = 0
    buffers = 0
    saved_links = 0
    saved_buffers = 0
    skews = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            count = int(row["buffers"])
            skew = float(row["capture_clock_ps"]) - float(row["launch_clock_ps"])
            need = float(row["chain_ps"]) - float(row["hold_slack_ps"]) + margin
            links += 1
            buffers += count
            skews.append(skew)
            if skew >= need:
                saved_links += 1
                saved_buffers += count
    if not links:
        sys.exit(f"{path}: no scan links")
    skews.sort()
    print(f"scan links with hold buffers: {links}, {buffers} buffers")
    print(f"capture clock after launch: median {skews[len(skews) // 2]:.1f} ps, "
          f"tenth {skews[len(skews) // 10]:.1f} ps, ninetieth {skews[9 * len(skews) // 10]:.1f} ps")
    print(f"skew at least the hold need (margin {margin} ps): {saved_links} links, {saved_buffers} buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--scan-links", help="scan links of the clock tree stage, timed at FF")
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("stages", nargs="+", help="STAGE=ORIGINS.tsv, in flow order")
    args = parser.parse_args()

    before = netlist_instances(args.netlist)
    if not before:
        sys.exit(f"{args.netlist}: no instances found")
    known = {key for key, _ in PURPOSES}
    columns = []
    table = collections.defaultdict(dict)
    removed = {}
    totals = {}
    previous = {name: "logic" for name in before}
    for item in args.stages:
        stage, _, path = item.partition("=")
        origins = read_origins(path)
        counts = collections.Counter()
        for name, purpose in origins.items():
            if purpose == "fill" or name in previous:
                continue
            if purpose not in known:
                sys.exit(f"{path}: unknown purpose {purpose}")
            counts[purpose] += 1
        gone = sum(1 for name in previous if name not in origins)
        for key, _ in PURPOSES:
            table[key][stage] = counts[key]
        removed[stage] = gone
        totals[stage] = sum(1 for purpose in origins.values() if purpose != "fill")
        columns.append(stage)
        previous = {name: purpose for name, purpose in origins.items() if purpose != "fill"}

    width = max(len(label) for _, label in PURPOSES) + 2
    print(f"{'purpose':<{width}}" + "".join(f"{stage:>13}" for stage in columns))
    for key, label in PURPOSES:
        if any(table[key][stage] for stage in columns):
            print(f"{label:<{width}}" + "".join(f"{table[key][stage]:>13,}" for stage in columns))
    added = {stage: sum(table[key][stage] for key, _ in PURPOSES) for stage in columns}
    print(f"{'added':<{width}}" + "".join(f"{added[stage]:>13,}" for stage in columns))
    print(f"{'removed':<{width}}" + "".join(f"{-removed[stage]:>13,}" for stage in columns))
    print(f"{'cells after the stage':<{width}}" + "".join(f"{totals[stage]:>13,}" for stage in columns))
    start = len(before)
    for stage in columns:
        if start + added[stage] - removed[stage] != totals[stage]:
            sys.exit(f"{stage}: {start} + {added[stage]} - {removed[stage]} is not {totals[stage]}")
        start = totals[stage]
    if args.scan_links:
        scan_restitch(args.scan_links, args.hold_margin)


if __name__ == "__main__":
    main()
