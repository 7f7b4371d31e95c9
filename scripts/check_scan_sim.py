#!/usr/bin/env python3
"""Judge the scan shift simulation from the lines its harness printed."""

import argparse
import re
import sys

from pending import read_pending, report_misses

CHAIN_LINE = re.compile(
    r"scan_shift: chain (\d+) length (\d+) listed ([01]) checked (\d+) mismatches (\d+)$")
FIRST_LINE = re.compile(
    r"scan_shift: first mismatch chain (\d+) cycle (\d+) got ([01xz]) expected ([01])$")
END_LINE = re.compile(r"scan_shift: END (\d+) cycles$")
SCAN_OUT_PORT = re.compile(r"\boutput\s*\[(\d+):0\]\s*scan_out\b")

# Cycles of the pattern compared at each scan_out
WINDOW = 80


def read_lines(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")


def read_chains(path):
    lines = read_lines(path)
    if not lines or lines[0].split() != ["chain", "flops", "first", "last"]:
        raise SystemExit(f"FAIL {path} has no chain header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f"FAIL {path}:{number}: cannot parse '{line}'")
        chains[int(fields[0])] = int(fields[1])
    if not chains:
        raise SystemExit(f"FAIL {path} lists no chain")
    return chains


def scan_port_width(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if match := SCAN_OUT_PORT.search(line):
                return int(match.group(1)) + 1
    raise SystemExit(f"FAIL no scan_out port in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    errors = []
    listed = read_chains(args.chains)
    try:
        width = scan_port_width(args.netlist)
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {args.netlist}: {error.strerror}")
    lines = read_lines(args.log)

    # Harness lines
    results = {}
    first = {}
    cycles = None
    for line in lines:
        if not line.startswith("scan_shift:"):
            continue
        if match := CHAIN_LINE.match(line):
            chain, length, in_list, checked, mismatches = (int(value) for value in match.groups())
            if chain in results:
                errors.append(f"chain {chain} is reported twice")
            results[chain] = (length, in_list, checked, mismatches)
        elif match := FIRST_LINE.match(line):
            first[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
        elif match := END_LINE.match(line):
            cycles = int(match.group(1))
        else:
            errors.append(f"unparsed line: {line}")

    if args.status != 0:
        errors.append(f"the simulator exited with status {args.status}")
    if cycles is None:
        errors.append("the run did not reach its end")

    # Every scan_out port has a chain in the list and a result
    misses = []
    for chain in range(width):
        if chain not in listed:
            misses.append((f"scan_sim_chain_{chain}", f"chain {chain} is missing from {args.chains}"))
        if chain not in results:
            errors.append(f"no result for chain {chain}")
    for chain in sorted(set(listed) - set(range(width))):
        errors.append(f"{args.chains} lists chain {chain}, which has no scan_out port")

    for chain, (length, in_list, checked, mismatches) in sorted(results.items()):
        if chain not in listed or not in_list:
            continue
        if length != listed[chain]:
            errors.append(f"chain {chain} ran with {length} flops, the list gives {listed[chain]}")
        if checked != WINDOW:
            errors.append(f"chain {chain} was compared in {checked} cycles, not {WINDOW}")
        if mismatches:
            misses.append((f"scan_sim_chain_{chain}",
                           f"chain {chain} does not return its pattern after {length} flops"))

    # Table
    lengths = [listed[chain] for chain in listed]
    failed = sorted(chain for chain, result in results.items() if result[3])
    print(f"{'chains':<24} {len(listed):>8}")
    print(f"{'scan flops':<24} {sum(lengths):>8}")
    print(f"{'shortest chain':<24} {min(lengths):>8}")
    print(f"{'longest chain':<24} {max(lengths):>8}")
    print(f"{'shift cycles':<24} {cycles if cycles is not None else '-':>8}")
    print(f"{'bits compared':<24} {sum(result[2] for result in results.values()):>8}")
    print(f"{'chains with mismatches':<24} {len(failed):>8}")
    for chain in failed:
        cycle, got, expected = first.get(chain, (0, "?", "?"))
        print(f"  chain {chain}: {results[chain][3]} mismatches, first at cycle {cycle} "
              f"(got {got}, expected {expected})")

    pending = read_pending(args.pending)
    unlisted = report_misses(misses, pending, args.pending)
    for error in errors:
        print(f"FAIL {error}")
    if errors and args.status != 0:
        print("last lines of the simulation log:")
        for line in lines[-15:]:
            print(f"  {line}")

    if errors or unlisted:
        print("scan-sim: FAIL")
        return 1
    print("scan-sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
