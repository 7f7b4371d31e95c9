#!/usr/bin/env python3
"""Judge the four-state reset simulation from the lines its harness printed."""

import argparse
import re
import sys

from pending import read_pending, report_misses

PORT_LINE = re.compile(
    r"reset_x: port (\w+) samples (\d+) unknown (\d+) first ([0-9.]+) (\S+)$")
FIRST_LINE = re.compile(r"reset_x: first unknown (\w+) at ([0-9.]+) ns in (\S+)$")
TRAFFIC_LINE = re.compile(
    r"reset_x: traffic fabric_sent (\d+) fabric_received (\d+) register_acks (\d+)$")
END_LINE = re.compile(r"reset_x: END ([0-9.]+) ns$")
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def output_ports(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")
    header = text.split(");", 1)[0]
    ports = [match.group(1) for line in header.splitlines()
             if (match := OUTPUT_PORT.match(line))]
    if not ports:
        raise SystemExit(f"FAIL no output port found in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--top", default="rtl/isl_link.v")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    errors = []
    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {args.log}: {error.strerror}")

    # Harness lines
    ports = {}
    traffic = None
    end_time = None
    for line in lines:
        if not line.startswith("reset_x:"):
            continue
        if match := PORT_LINE.match(line):
            name = match.group(1)
            if name in ports:
                errors.append(f"port {name} is reported twice")
            ports[name] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                           match.group(5))
        elif match := TRAFFIC_LINE.match(line):
            traffic = tuple(int(value) for value in match.groups())
        elif match := END_LINE.match(line):
            end_time = float(match.group(1))
        elif not FIRST_LINE.match(line):
            errors.append(f"unparsed line: {line}")

    if args.status != 0:
        errors.append(f"the simulator exited with status {args.status}")
    if end_time is None:
        errors.append("the run did not reach its end")
    if traffic is None:
        errors.append("no traffic line")

    expected = output_ports(args.top)
    for name in expected:
        if name not in ports:
            errors.append(f"output {name} of {args.top} is not checked by the harness")
    for name in ports:
        if name not in expected:
            errors.append(f"the harness reports {name}, which is no output of {args.top}")

    # Table
    print(f"{'output':<20} {'samples':>9} {'unknown':>9}  first unknown")
    misses = []
    for name in expected:
        if name not in ports:
            continue
        samples, unknown, first_time, first_phase = ports[name]
        first = f"{first_time:.3f} ns ({first_phase})" if unknown else "-"
        print(f"{name:<20} {samples:>9} {unknown:>9}  {first}")
        if samples == 0:
            errors.append(f"output {name} was never sampled")
        elif unknown:
            misses.append((f"reset_sim_{name}", f"{name} is unknown after reset"))
    if traffic:
        print(f"fabric slots sent {traffic[0]}, received {traffic[1]}, register accesses {traffic[2]}")
    if end_time is not None:
        print(f"simulated {end_time:.1f} ns")

    pending = read_pending(args.pending)
    unlisted = report_misses(misses, pending, args.pending)
    for error in errors:
        print(f"FAIL {error}")
    if errors and args.status != 0:
        print("last lines of the simulation log:")
        for line in lines[-15:]:
            print(f"  {line}")

    if errors or unlisted:
        print("reset-sim: FAIL")
        return 1
    print("reset-sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
