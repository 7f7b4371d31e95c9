#!/usr/bin/env python3
"""Wire R and C per um, estimated against extracted, from wire_calibration.tcl."""

import argparse
import collections
import re
import statistics
import sys

import numpy

UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-3, "PF": 1.0}


def clean(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Total capacitance (pF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    nets = {}
    r_scale = 1.0
    c_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = clean(words[1])
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], clean(words[1]))
                current = name if name in wanted else None
                if current:
                    nets[current] = [float(words[2]) * c_scale, 0.0]
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "*RES"
            elif key == "*END":
                current = None
                section = None
            elif current and section == "*RES" and len(words) == 4:
                nets[current][1] += float(words[3]) * r_scale
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="ISL_CALIBRATION_DIR of the Tcl script")
    parser.add_argument("--set-rc", required=True,
                        help="the platform's setRC.tcl, whose set_wire_rc -signal the stages use")
    parser.add_argument("--least-length", type=float, default=5.0,
                        help="shortest routed net, um, in the fit")
    args = parser.parse_args()

    signal = None
    with open(args.set_rc) as handle:
        for line in handle:
            match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                signal = (float(match.group(1)), float(match.group(2)))
    if signal is None:
        sys.exit(f"{args.set_rc}: no set_wire_rc -signal line")
    print(f"stages' signal wires: {1e3 * signal[0]:.2f} ohm, {signal[1]:.4f} fF per um")

    with open(f"{args.folder}/nets.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    if not rows:
        sys.exit("no nets")
    layers = [name for name in header[4:] if name.startswith("M")]
    cuts = [name for name in header[4:] if not name.startswith("M")]
    for row in rows:
        row["net"] = clean(row["net"])
    wanted = {row["net"] for row in rows}
    extracted = read_spef(f"{args.folder}/extracted.spef", wanted)
    estimated = read_spef(f"{args.folder}/estimated_slow.spef", wanted)

    for kind in ("SIGNAL", "CLOCK"):
        chosen = [row for row in rows if row["kind"] == kind and row["net"] in extracted
                  and row["net"] in estimated]
        if not chosen:
            continue
        length = {layer: sum(float(row[layer]) for row in chosen) for layer in layers}
        vias = {cut: sum(int(row[cut]) for row in chosen) for cut in cuts}
        routed = sum(length.values())
        c_ext = sum(extracted[row["net"]][0] for row in chosen)
        r_ext = sum(extracted[row["net"]][1] for row in chosen)
        c_est = sum(estimated[row["net"]][0] for row in chosen)
        r_est = sum(estimated[row["net"]][1] for row in chosen)
        print(f"== {kind.lower()} nets: {len(chosen)}, routed {routed:.0f} um")
        print("layer      length_um   share")
        for layer in layers:
            if length[layer] > 0:
                print(f"{layer:<8} {length[layer]:>11.0f} {100 * length[layer] / routed:>6.1f}%")
        print("vias: " + ", ".join(f"{cut} {vias[cut]}" for cut in cuts if vias[cut]))

        # The estimate's own length, from its capacitance per um
        estimated_length = c_est / (1e-3 * signal[1]) if kind == "SIGNAL" else None
        print(f"capacitance pF: estimated {c_est:.3f}, extracted {c_ext:.3f}, ratio {c_ext / c_est:.2f}")
        print(f"resistance kohm: estimated {r_est / 1e3:.1f}, extracted {r_ext / 1e3:.1f}, "
              f"ratio {r_ext / r_est:.2f}")
        ratios_c = [extracted[row["net"]][0] / estimated[row["net"]][0] for row in chosen
                    if estimated[row["net"]][0] > 0]
        ratios_r = [extracted[row["net"]][1] / estimated[row["net"]][1] for row in chosen
                    if estimated[row["net"]][1] > 0]
        if ratios_c and ratios_r:
            print(f"per net extracted / estimated: C median {statistics.median(ratios_c):.2f}, "
                  f"R median {statistics.median(ratios_r):.2f}")
        print(f"extracted per routed um: R {r_ext / routed:.2f} ohm, C {1e3 * c_ext / routed:.4f} fF")
        if estimated_length:
            print(f"estimated length {estimated_length:.0f} um, routed / estimated {routed / estimated_length:.2f}")
            print(f"extracted per estimated um: R {r_ext / estimated_length:.2f} ohm, "
                  f"C {1e3 * c_ext / estimated_length:.4f} fF")

        # Fit by layer, with a term for each via
        fit_layers = [layer for layer in layers if length[layer] > 0.01 * routed]
        fit_cuts = [cut for cut in cuts if vias[cut] > 0]
        long_nets = [row for row in chosen
                     if sum(float(row[layer]) for layer in layers) >= args.least_length]
        if len(long_nets) > 10 * (len(fit_layers) + len(fit_cuts)):
            matrix = numpy.array([[float(row[layer]) for layer in fit_layers] +
                                  [int(row[cut]) for cut in fit_cuts] for row in long_nets])
            c_values = numpy.array([extracted[row["net"]][0] for row in long_nets])
            r_values = numpy.array([extracted[row["net"]][1] for row in long_nets])
            c_fit = numpy.linalg.lstsq(matrix, c_values, rcond=None)[0]
            r_fit = numpy.linalg.lstsq(matrix, r_values, rcond=None)[0]
            print(f"fit over {len(long_nets)} nets of at least {args.least_length} um")
            print("term       R_ohm_per_um  C_fF_per_um")
            for index, term in enumerate(fit_layers + fit_cuts):
                print(f"{term:<8} {r_fit[index]:>14.3f} {1e3 * c_fit[index]:>12.4f}")
            weighted_r = sum(r_fit[i] * length[layer] for i, layer in enumerate(fit_layers)) / routed
            weighted_c = sum(c_fit[i] * length[layer] for i, layer in enumerate(fit_layers)) / routed
            print(f"weighted as routed: R {weighted_r:.2f} ohm/um, C {1e3 * weighted_c:.4f} fF/um")

    slacks = []
    with open(f"{args.folder}/endpoints.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            slacks.append(row)
    if slacks:
        print(f"== {len(slacks)} worst endpoints, setup slack at SS")
        columns = [name for name in header if name.endswith("_ps")]
        for column in columns:
            values = [float(row[column]) for row in slacks]
            print(f"{column:<32} worst {min(values):>7.1f}  mean {statistics.mean(values):>7.1f}")
        for column in columns[1:]:
            gaps = [float(row[column]) - float(row["extracted_ps"]) for row in slacks]
            print(f"{column} less extracted: mean {statistics.mean(gaps):.1f} ps, "
                  f"median {statistics.median(gaps):.1f} ps, from {min(gaps):.1f} to {max(gaps):.1f} ps")
        units = collections.Counter(row["endpoint"].split(".")[1] for row in slacks)
        print("endpoints by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))


if __name__ == "__main__":
    main()
