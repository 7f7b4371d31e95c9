#!/usr/bin/env python3
"""Judge the Gray pointer bus tables of the corners against the crossing limits."""

import argparse
import re
import sys

from pending import read_pending, report_misses

CORNERS = ("SS", "FF")
LANES = 16
BITS = 4
SKEW_LIMIT_PS = 100.0
DELAY_LIMIT_PS = 500.0

# Launch and capture clock of each bus class
BUS_CLOCKS = {
    "rx_write": ("rx_clk_{lane}", "core_clk"),
    "rx_read": ("core_clk", "rx_clk_{lane}"),
    "tx_write": ("core_clk", "tx_clk"),
    "tx_read": ("tx_clk", "core_clk"),
}

HEADER = "corner bus lane from to bits skew_ps delay_ps early_ps late_ps".split()
NUMBER = r"(-?\d+\.\d+)"
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+"
                 + r"\s+".join([NUMBER] * 4) + r"$")


def lane_ranges(lanes):
    """Return '0 to 3, 7' for [0, 1, 2, 3, 7]."""
    ranges = []
    for lane in sorted(lanes):
        if ranges and lane == ranges[-1][1] + 1:
            ranges[-1][1] = lane
        else:
            ranges.append([lane, lane])
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in ranges)


def read_rows(paths, faults):
    """Return {(corner, bus, lane): row} from the tables, with a fault for each bad line."""
    rows = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            faults.append(f"cannot read {path}: {error.strerror}")
            continue
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.split() == HEADER:
                continue
            if text.startswith("FAIL: "):
                faults.append(f"{path}: {text[6:]}")
                continue
            match = ROW.match(text)
            if not match:
                faults.append(f"{path} line {number} cannot be parsed: {text}")
                continue
            corner, bus, lane, launch, capture, bits = match.groups()[:6]
            skew, delay, early, late = (float(value) for value in match.groups()[6:])
            lane = int(lane)
            if corner not in CORNERS or bus not in BUS_CLOCKS or lane >= LANES:
                faults.append(f"{path} line {number} names no Gray bus: {text}")
                continue
            key = (corner, bus, lane)
            if key in rows:
                faults.append(f"{corner} {bus} lane {lane} has two rows")
                continue
            rows[key] = dict(launch=launch, capture=capture, bits=int(bits), skew=skew,
                             delay=delay, early=early, late=late)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="bus tables of the timing sessions")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    faults = []
    rows = read_rows(args.tables, faults)

    # Buses, bits and clocks
    misses = []
    complete = {corner: 0 for corner in CORNERS}
    worst = {}
    print(f"{'corner':6} {'bus':8} {'lane':>4} {'from':9} {'to':9} {'bits':>4} "
          f"{'skew_ps':>8} {'delay_ps':>8}")
    for corner in CORNERS:
        for bus, (launch_clock, capture_clock) in BUS_CLOCKS.items():
            absent = []
            for lane in range(LANES):
                row = rows.get((corner, bus, lane))
                if row is None:
                    absent.append(lane)
                    continue
                print(f"{corner:6} {bus:8} {lane:4d} {row['launch']:9} {row['capture']:9} "
                      f"{row['bits']:4d} {row['skew']:8.1f} {row['delay']:8.1f}")
                launch = launch_clock.format(lane=lane)
                capture = capture_clock.format(lane=lane)
                good = True
                if (row["launch"], row["capture"]) != (launch, capture):
                    faults.append(f"{corner} {bus} lane {lane} runs from {row['launch']} to "
                                  f"{row['capture']}, not {launch} to {capture}")
                    good = False
                if row["bits"] != BITS:
                    faults.append(f"{corner} {bus} lane {lane} has {row['bits']} bits, {BITS} expected")
                    good = False
                complete[corner] += good

                for figure, limit in (("skew", SKEW_LIMIT_PS), ("delay", DELAY_LIMIT_PS)):
                    value = row[figure]
                    if value > worst.get((corner, bus, figure), (-1.0, 0))[0]:
                        worst[(corner, bus, figure)] = (value, lane)
                    if value > limit:
                        misses.append((f"gray_{bus}_{figure}",
                                       f"{corner} lane {lane} {figure} {value:.1f} ps over {limit:.1f} ps"))
            if absent:
                faults.append(f"{corner} {bus}: no row for lanes {lane_ranges(absent)}")

    # Worst bus of each class
    print()
    print(f"{'corner':6} {'bus':8} {'skew_ps':>8} {'lane':>4} {'delay_ps':>8} {'lane':>4}")
    for corner in CORNERS:
        for bus in BUS_CLOCKS:
            if (corner, bus, "skew") not in worst:
                continue
            skew, skew_lane = worst[(corner, bus, "skew")]
            delay, delay_lane = worst[(corner, bus, "delay")]
            print(f"{corner:6} {bus:8} {skew:8.1f} {skew_lane:4d} {delay:8.1f} {delay_lane:4d}")
    expected = len(BUS_CLOCKS) * LANES
    print(", ".join(f"{corner} {complete[corner]} of {expected}" for corner in CORNERS)
          + f" buses with {BITS} bits on their own clocks"
          + f" (limits {SKEW_LIMIT_PS:.0f} ps skew, {DELAY_LIMIT_PS:.0f} ps delay)")

    unlisted = report_misses(misses, pending, args.pending)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{len(misses)} misses, {len(misses) - unlisted} of them listed in {args.pending}, "
          f"{len(faults)} faults")
    return 1 if unlisted or faults else 0


if __name__ == "__main__":
    sys.exit(main())
