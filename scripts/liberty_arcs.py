#!/usr/bin/env python3
"""Arcs of the block's timing model by port class, at the tables' first point."""

import argparse
import fnmatch
import re
from collections import defaultdict

# Port classes, first match wins
CLASSES = [
    ("rx lane inputs", "input", ["rx_data", "rx_valid"]),
    ("tx lane outputs", "output", ["tx_data", "tx_active"]),
    ("fabric inputs", "input", ["fab_*"]),
    ("fabric outputs", "output", ["fab_*"]),
    ("register port inputs", "input", ["reg_req", "reg_write", "reg_addr", "reg_wdata"]),
    ("register port outputs", "output", ["reg_ack", "reg_rdata", "reg_error"]),
    ("resets", "input", ["*_rst_n"]),
    ("scan inputs", "input", ["scan_in", "scan_en"]),
    ("scan outputs", "output", ["scan_out"]),
    ("clocks", "input", ["*clk"]),
]

ARC_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
             "min_clock_tree_path": "insertion, early", "max_clock_tree_path": "insertion, late"}


def port_class(name, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, wanted, patterns in CLASSES:
        if direction == wanted and any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label
    return f"other {direction}s"


def arcs(path):
    """Yields (pin, direction, related pin, timing type, first table value)."""
    pin = direction = related = kind = None
    waiting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)', text)
            if match:
                pin, direction, related, kind = match.group(1), None, None, None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", text)
            if match:
                direction = match.group(1)
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
            if re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\b", text):
                waiting = True
                continue
            if waiting and text.startswith("values"):
                first = re.search(r'"\s*(-?[0-9.]+)', text)
                if first and kind in ARC_KINDS:
                    yield pin, direction, related, kind, float(first.group(1))
                waiting = False
            if text.startswith("timing()"):
                related = kind = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    for path in args.liberty:
        table = defaultdict(lambda: [0, float("inf"), float("-inf"), set(), set()])
        for pin, direction, related, kind, value in arcs(path):
            row = table[(port_class(pin, direction), ARC_KINDS[kind])]
            row[0] += 1
            row[1] = min(row[1], value)
            row[2] = max(row[2], value)
            row[3].add(pin)
            if related:
                row[4].add(re.sub(r"\[\d+\]$", "[i]", related))
        print(path)
        print(f"  {'ports':24s} {'arc':18s} {'ports':>6s} {'min ps':>9s} {'max ps':>9s}  against")
        for (label, kind), (count, low, high, pins, related) in sorted(table.items()):
            against = ", ".join(sorted(related)) if related else "-"
            print(f"  {label:24s} {kind:18s} {len(pins):6d} {low:9.1f} {high:9.1f}  {against}")


if __name__ == "__main__":
    main()
