#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for the global-route estimate, fitted to the extracted slack of the
worst setup endpoints."""

import argparse
import os
import re
import sys

from fit_rc import eliminate

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
QUANTITIES = ["resistance", "capacitance"]

# The fit check's bar on each endpoint, in ps
LIMIT = 15.0


def read_slacks(path):
    """Each endpoint's setup slack in ps, in the order written."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"fit_rc_paths: {path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"fit_rc_paths: {path} has no endpoints")
    return slacks


def total_capacitance(path):
    """The sum of every net's total capacitance in a SPEF, in fF."""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*$", text, re.M)
    if not unit:
        sys.exit(f"fit_rc_paths: no capacitance unit in {path}")
    scale = float(unit[1]) * (1e3 if unit[2] == "PF" else 1.0)
    totals = re.findall(r"^\*D_NET\s+\S+\s+([0-9.eE+-]+)", text, re.M)
    if not totals:
        sys.exit(f"fit_rc_paths: no nets in {path}")
    return scale * sum(float(value) for value in totals)


def summary(label, differences):
    over = sum(1 for value in differences if abs(value) > LIMIT)
    mean = sum(differences) / len(differences)
    largest = max(differences, key=abs)
    print(f"fit_rc_paths: {label}: mean {mean:+.1f} ps, largest {largest:+.1f} ps, "
          f"{over} of {len(differences)} over {LIMIT:.0f} ps")


def read_current(path):
    """The per-layer values in kohm/um and fF/um, and the lines that the fit keeps as they are."""
    values = {}
    kept = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if found and found[1] in LAYERS:
                values[found[1]] = {"resistance": float(found[2]), "capacitance": float(found[3])}
            elif line.startswith("set_"):
                kept.append(line.rstrip("\n"))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        sys.exit(f"fit_rc_paths: {path} sets no R and C for {', '.join(missing)}")
    return values, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="slacks and estimates of scripts/fit_rc_paths.tcl")
    parser.add_argument("--step", type=float, required=True, help="the raise of each value per measurement")
    parser.add_argument("--current", required=True, help="the values measured as base")
    parser.add_argument("--extracted", required=True, help="the extraction whose total capacitance is matched")
    parser.add_argument("--ridge", type=float, default=0.01,
                        help="damping of each relative change, as a share of the mean squared sensitivity")
    parser.add_argument("--out", help="settings file to write")
    parser.add_argument("--report", help="name of a measurement to compare with the extraction")
    args = parser.parse_args()

    extracted = read_slacks(os.path.join(args.folder, "extracted.slack"))
    pins = list(extracted)

    # Report a measurement against the extraction
    if args.report:
        measured = read_slacks(os.path.join(args.folder, f"{args.report}.slack"))
        if set(measured) != set(pins):
            sys.exit(f"fit_rc_paths: {args.report} times other endpoints than the extraction")
        summary(f"{args.report} less extracted", [measured[pin] - extracted[pin] for pin in pins])
        return

    # Read the sensitivities of each endpoint's slack and of the total capacitance
    base = read_slacks(os.path.join(args.folder, "base.slack"))
    differences = [base[pin] - extracted[pin] for pin in pins]
    summary("base less extracted", differences)
    base_total = total_capacitance(os.path.join(args.folder, "base_SS.spef"))
    extracted_total = total_capacitance(args.extracted)
    parameters = [(layer, quantity) for layer in LAYERS for quantity in QUANTITIES]
    columns = []
    weights = []
    for layer, quantity in parameters:
        raised = read_slacks(os.path.join(args.folder, f"{layer}_{quantity}.slack"))
        columns.append([(raised[pin] - base[pin]) / args.step for pin in pins])
        if quantity == "capacitance":
            total = total_capacitance(os.path.join(args.folder, f"{layer}_{quantity}_SS.spef"))
            weights.append((total - base_total) / args.step)
        else:
            weights.append(0.0)
    print(f"fit_rc_paths: capacitance estimated {base_total / 1e3:.2f} pF, extracted {extracted_total / 1e3:.2f} pF")

    # Least squares on the slack differences, damped, with the total capacitance held to the extraction's
    # The relative changes x solve [J'J + kI, w; w', 0] [x; m] = [-J'd; extracted - estimated].
    size = len(parameters)
    normal = [[sum(a * b for a, b in zip(columns[i], columns[j])) for j in range(size)] for i in range(size)]
    damping = args.ridge * sum(normal[i][i] for i in range(size)) / size
    matrix = [normal[i] + [weights[i]] for i in range(size)] + [weights + [0.0]]
    for i in range(size):
        matrix[i][i] += damping
    vector = [-sum(a * d for a, d in zip(columns[i], differences)) for i in range(size)]
    vector.append(extracted_total - base_total)
    changes = eliminate(matrix, vector)[:size]
    predicted = [d + sum(columns[k][i] * changes[k] for k in range(size)) for i, d in enumerate(differences)]
    summary("predicted less extracted", predicted)

    # Write the settings in kohm/um and fF/um
    current, kept = read_current(args.current)
    lines = [f"# Generated by scripts/fit_rc_paths.py from {args.folder} and {args.extracted}; do not edit",
             f"# Fitted to the setup slack of {len(pins)} endpoints, with the total capacitance held to the extraction;"
             f" M1 and the placement estimate keep the values of {args.current}.",
             "# Layer   ohm/um  change   fF/um  change"]
    fitted = {}
    for layer in LAYERS:
        entry = {}
        for quantity in QUANTITIES:
            change = changes[parameters.index((layer, quantity))]
            if change <= -0.9:
                sys.exit(f"fit_rc_paths: {layer} {quantity} fitted {100 * change:+.0f}%, not a physical value")
            entry[quantity] = current[layer][quantity] * (1 + change)
        fitted[layer] = entry
        r_change = changes[parameters.index((layer, "resistance"))]
        c_change = changes[parameters.index((layer, "capacitance"))]
        lines.append(f"#   {layer} {entry['resistance'] * 1e3:8.2f} {100 * r_change:+6.1f}% {entry['capacitance']:7.4f} "
                     f"{100 * c_change:+6.1f}%")
    lines += [line for line in kept if line.startswith("set_layer_rc")]
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {fitted[layer]['resistance']:.5E} "
                     f"-capacitance {fitted[layer]['capacitance']:.5E}")
    lines += [line for line in kept if not line.startswith("set_layer_rc")]
    if not args.out:
        sys.exit("fit_rc_paths: no --out given")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    print(f"fit_rc_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
