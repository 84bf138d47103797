#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to an extracted SPEF.

usage: layer_rc.py LAYER_LENGTHS SPEF SCALE
SCALE is the capacitance factor that the SPEF carries over nominal (1.12 for the slow corner).
"""
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_lengths(path):
    lengths = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            row = dict.fromkeys(LAYERS, 0.0)
            row["kind"] = fields[1]
            for field in fields[2:]:
                layer, value = field.split("=")
                if layer not in row:
                    sys.exit(f"FAIL unknown layer {layer} on net {fields[0]}")
                row[layer] = float(value)
            lengths[fields[0]] = row
    return lengths


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0] in ("*CAP", "*CONN", "*PORTS"):
                section = None
            elif fields[0] == "*END":
                net = None
                section = None
            elif section == "map" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif section == "res" and net is not None:
                nets[net][1] += float(fields[3])
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lengths = read_lengths(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    scale = float(sys.argv[3])
    rows = []
    caps = []
    resistances = []
    for name, row in lengths.items():
        key = name.replace("\\", "")
        if key not in extracted or sum(row[layer] for layer in LAYERS) < 20.0:
            continue
        rows.append([row[layer] for layer in LAYERS])
        caps.append(extracted[key][0] / scale)
        resistances.append(extracted[key][1])
    if len(rows) < 1000:
        sys.exit(f"FAIL only {len(rows)} nets matched between the lengths and the SPEF")
    matrix = numpy.array(rows)
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 1000.0]
    matrix = matrix[:, used]
    # capacitance per um, and resistance per um with a constant for each net's vias and pin shapes
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
    res_matrix = numpy.hstack([matrix, numpy.ones((len(rows), 1))])
    res_fit = numpy.linalg.lstsq(res_matrix, numpy.array(resistances), rcond=None)[0]
    print(f"nets fitted: {len(rows)}")
    for position, index in enumerate(used):
        length = matrix[:, position].sum()
        print(f"{LAYERS[index]:10s} {length:10.0f} um  capacitance {cap_fit[position]:.4e} pF/um  "
              f"resistance {res_fit[position] / 1000.0:.4e} kohm/um")
    print(f"constant resistance per net {res_fit[-1]:.1f} ohm")

    # the mix of the routed clock nets and of the other nets, for the clock and signal wire estimates
    values = {LAYERS[index]: (res_fit[position] / 1000.0, cap_fit[position]) for position, index in enumerate(used)}
    for kind, label in (("clock", "clock"), ("signal", "signal")):
        totals = dict.fromkeys(values, 0.0)
        for row in lengths.values():
            if (row["kind"] == "clock") == (kind == "clock"):
                for layer in values:
                    totals[layer] += row[layer]
        length = sum(totals.values())
        if length == 0:
            sys.exit(f"FAIL no routed {label} wire")
        resistance = sum(totals[layer] * values[layer][0] for layer in values) / length
        capacitance = sum(totals[layer] * values[layer][1] for layer in values) / length
        shares = ", ".join(f"{layer} {100 * totals[layer] / length:.0f}%" for layer in values)
        print(f"{label} wire: {length:.0f} um ({shares}), resistance {resistance:.4e} kohm/um, capacitance {capacitance:.4e} pF/um")
    predicted = matrix @ cap_fit
    error = numpy.abs(predicted - numpy.array(caps)) / numpy.maximum(numpy.array(caps), 1e-6)
    print(f"capacitance fit: median error {100 * numpy.median(error):.1f}%, 90th percentile {100 * numpy.percentile(error, 90):.1f}%")
    if any(value <= 0 for value in cap_fit) or any(value <= 0 for value in res_fit[:-1]):
        sys.exit("FAIL a fitted value is not positive")


if __name__ == "__main__":
    main()
