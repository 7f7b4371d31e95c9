#!/usr/bin/env python3
"""Writes a mode's constraints as the chip applies them at the block's pins."""

import argparse
import re
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def read_insertion(path):
    insertion = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                insertion[fields[0]] = float(fields[1])
    if not insertion:
        sys.exit(f"{path} gives no clock insertion")
    return insertion


def header(title, corner, stage, at_pin):
    text = f"""{title} at the block's pins, {CORNER_NAMES[corner]} (ps, fF)
#
# The block's own constraints of this mode, as the chip applies them at the
# block's boundary. Each clock is defined on its port, as in the block, and
# carries the block's insertion at this corner as ideal latency: the mean
# arrival at the clock's registers on the extracted wires of the {stage}
# layout. The chip must balance its own registers on each interface against
# it. Port budgets are those of the block and count from that latency.
"""
    if at_pin:
        text += """# Delays that the block times at the clock pin keep that reference
# (-network_latency_included).
"""
    return text + "# Written by make handoff-sdc.\n"


def derive(text, corner, stage, insertion):
    lines = text.splitlines()
    title = re.sub(r"\s*\(ps, fF\)\s*$", "", lines[0])
    body = []
    sourced = False
    at_pin = False
    for line in lines[1:]:
        if line.strip() == "source /opt/signoff/sdc.tcl":
            body.append("# Block insertion at its registers")
            for clock in sorted(insertion, key=natural_key):
                body.append(f"set_clock_latency {insertion[clock]:.1f} [get_clocks {clock}]")
            sourced = True
            continue
        line = re.sub(r"\[at_mean_arrival (\S+?)\]", r"[list -clock \1]", line)
        if re.match(r"\s*set_(input|output)_delay\b", line) and "{*}$" not in line:
            line = re.sub(r"(set_(input|output)_delay)", r"\1 -network_latency_included", line, count=1)
            at_pin = True
        body.append(line)
    if not sourced:
        sys.exit("the constraints do not source the port budget helper, so no latency was placed")
    if any("at_mean_arrival" in line for line in body):
        sys.exit("a use of at_mean_arrival was left")
    return header(title, corner, stage, at_pin) + "\n".join(body) + "\n"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--stage", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        text = handle.read()
    result = derive(text, args.corner, args.stage, read_insertion(args.insertion))
    with open(args.out, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
