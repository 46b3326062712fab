#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for the estimates, fitted to OpenRCX extraction of the routed block."""

import argparse
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# A layer carrying less than this share of the wire keeps its current value, since its fit would be noise
LEAST_SHARE = 0.005


def plain(name):
    return name.replace("\\", "")


def read_spef(path, resistance=False):
    """Each net's total capacitance in fF, or the sum of its resistances in ohms."""
    print(f"fit_rc: reading {path}")
    with open(path) as handle:
        text = handle.read()
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    cap_unit = re.search(r"^\*C_UNIT 1 (PF|FF)$", text, re.M)
    res_unit = re.search(r"^\*R_UNIT 1 (OHM|KOHM)$", text, re.M)
    if not cap_unit or not res_unit:
        sys.exit(f"fit_rc: {path} has units other than 1 pF or fF and 1 ohm or kohm")
    scale = units[res_unit[1]] if resistance else units[cap_unit[1]]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET", 1)[0], re.M))
    values = {}
    for block in text.split("*D_NET ")[1:]:
        head, _, rest = block.partition("\n")
        key, total = head.split()[:2]
        if resistance:
            section = re.search(r"^\*RES\n(.*?)^\*END", rest, re.M | re.S)
            rows = section[1].splitlines() if section else []
            total = sum(float(row.split()[3]) for row in rows if len(row.split()) >= 4)
        values[plain(names.get(key, key))] = float(total) * scale
    return values


def read_values(path):
    """The per-layer values in use, as {layer: (kohm/um, fF/um)}."""
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                values[found[1]] = (float(found[2]), float(found[3]))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        sys.exit(f"fit_rc: {path} sets no R and C for {', '.join(missing)}")
    return values


def solve(rows, targets):
    """Least squares by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    return eliminate(matrix, vector)


def eliminate(matrix, vector):
    """Solve a square system by Gaussian elimination with partial pivoting."""
    size = len(vector)
    matrix = [list(row) for row in matrix]
    vector = list(vector)
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        if matrix[column][column] == 0:
            sys.exit("fit_rc: the system is singular")
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            for j in range(column, size):
                matrix[row][j] -= factor * matrix[column][j]
            vector[row] -= factor * vector[column]
    result = [0.0] * size
    for row in reversed(range(size)):
        result[row] = (vector[row] - sum(matrix[row][j] * result[j] for j in range(row + 1, size))) / matrix[row][row]
    return result


def fit(samples, current, total, wire, quantity):
    """Per-layer values from samples of ({layer: um}, target); thin layers and those that fit to zero keep theirs."""
    fixed = {layer: current[layer] for layer in LAYERS if total[layer] < LEAST_SHARE * wire}
    while True:
        free = [layer for layer in LAYERS if layer not in fixed]
        rows = [[lengths[layer] for layer in free] for lengths, _ in samples]
        targets = [target - sum(lengths[layer] * value for layer, value in fixed.items()) for lengths, target in samples]
        result = dict(zip(free, solve(rows, targets)))
        negative = [layer for layer, value in result.items() if value <= 0]
        if not negative:
            return fixed | result
        print(f"fit_rc: {quantity} of {', '.join(negative)} fitted to zero or less, kept as it is")
        fixed |= {layer: current[layer] for layer in negative}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", default="build/flow/reports/rc_fit", help="folder of the measuring estimates")
    parser.add_argument("--extracted", default="build/flow/route.spef")
    parser.add_argument("--current", default="flow/settings/rc_fitted.tcl", help="the values the estimates use now")
    parser.add_argument("--out", default="flow/settings/rc_fitted.tcl")
    args = parser.parse_args()

    # Read the global-route lengths by layer, the estimate's via resistance and the Steiner lengths
    lengths = {layer: read_spef(os.path.join(args.lengths, f"{layer}_SS.spef")) for layer in LAYERS}
    vias = read_spef(os.path.join(args.lengths, "vias_SS.spef"), resistance=True)
    steiner = read_spef(os.path.join(args.lengths, "placement_SS.spef"))
    with open(os.path.join(args.lengths, "clock_nets.txt")) as handle:
        clocks = {plain(line.strip()) for line in handle}

    # Read the extraction
    capacitance = read_spef(args.extracted)
    resistance = read_spef(args.extracted, resistance=True)

    # Pair each net that has a global route with its extraction
    nets = []
    for name, extracted in capacitance.items():
        layered = {layer: lengths[layer].get(name, 0.0) for layer in LAYERS}
        if sum(layered.values()) > 0:
            nets.append((name, layered, extracted, resistance[name] - vias.get(name, 0.0)))
    if len(nets) < 100:
        sys.exit(f"fit_rc: only {len(nets)} routed nets match the extraction")
    total = {layer: sum(layered[layer] for _, layered, _, _ in nets) for layer in LAYERS}
    wire = sum(total.values())
    print(f"fit_rc: {len(nets)} nets, {wire:.0f} um of global route")

    # Fit capacitance in fF/um and resistance in ohm/um
    current = read_values(args.current)
    capacitances = fit([(layered, c) for _, layered, c, _ in nets], {layer: current[layer][1] for layer in LAYERS},
                       total, wire, "capacitance")
    resistances = fit([(layered, r) for _, layered, _, r in nets], {layer: current[layer][0] * 1e3 for layer in LAYERS},
                      total, wire, "resistance")
    for quantity, values, column in (("capacitance", capacitances, 2), ("resistance", resistances, 3)):
        predicted = sum(sum(layered[layer] * values[layer] for layer in LAYERS) for _, layered, *_ in nets)
        measured = sum(net[column] for net in nets)
        print(f"fit_rc: total {quantity} fitted {predicted:.4g}, extracted {measured:.4g} ({100 * (predicted / measured - 1):+.2f}%)")

    # Scale the signal nets' Steiner lengths to their extraction for the placement estimate
    signal = [net for net in nets if net[0] not in clocks and steiner.get(net[0], 0.0) > 0]
    steiner_wire = sum(steiner[name] for name, *_ in signal)
    average_c = sum(c for _, _, c, _ in signal) / steiner_wire
    average_r = sum(r for _, _, _, r in signal) / steiner_wire
    print(f"fit_rc: {len(signal)} signal nets, {steiner_wire:.0f} um of Steiner tree")

    # Scale the clock nets' Steiner lengths to their own extraction, since they are routed with wider spacing
    clock = [net for net in nets if net[0] in clocks and steiner.get(net[0], 0.0) > 0]
    if len(clock) < 10:
        sys.exit(f"fit_rc: only {len(clock)} clock nets match the extraction")
    clock_wire = sum(steiner[name] for name, *_ in clock)
    clock_c = sum(c for _, _, c, _ in clock) / clock_wire
    clock_r = sum(r for _, _, _, r in clock) / clock_wire
    print(f"fit_rc: {len(clock)} clock nets, {clock_wire:.0f} um of Steiner tree, {clock_r:.2f} ohm/um, {clock_c:.4f} fF/um")

    # Write the settings in kohm/um and fF/um
    lines = [f"# Generated by scripts/fit_rc.py from {args.lengths} and {args.extracted}; do not edit",
             f"# Fitted on {len(nets)} nets and {wire:.0f} um of global route; layers under {100 * LEAST_SHARE:.1f}% of it keep the values of {args.current}.",
             "# Layer  share     ohm/um  fF/um    before: ohm/um  fF/um"]
    for layer in LAYERS:
        lines.append(f"#   {layer} {100 * total[layer] / wire:6.2f}%  {resistances[layer]:8.2f} {capacitances[layer]:7.4f}"
                     f"          {current[layer][0] * 1e3:8.2f} {current[layer][1]:7.4f}")
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistances[layer] / 1e3:.5E} "
                     f"-capacitance {max(capacitances[layer], 1e-10):.5E}")
    lines.append(f"set_wire_rc -signal -resistance {average_r / 1e3:.5E} -capacitance {average_c:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_r / 1e3:.5E} -capacitance {clock_c:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    print(f"fit_rc: wrote {args.out}")


if __name__ == "__main__":
    main()
