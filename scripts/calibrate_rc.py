#!/usr/bin/env python3
"""Fit per-layer wire R and C for the flow's estimates to an extracted SPEF.

Usage:
  calibrate_rc.py --lengths LENGTHS.csv --spef SLOW.spef [--check-spef FAST.spef]
                  [--source TEXT] [--tcl flow/layer_rc.tcl]

LENGTHS.csv comes from scripts/net_layer_lengths.tcl on the routed database
that was extracted. The values fitted to --spef go into the Tcl file; any
--check-spef is fitted and reported only.
"""

import argparse
import csv
import sys

import numpy as np

WIRE_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
HORIZONTAL = {"li1", "met1", "met3", "met5"}
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
NET_CLASSES = {
    "signal": ("SIGNAL", "default"),
    "clock leaf": ("CLOCK", "default"),
    "clock trunk": ("CLOCK", "clock_double"),
}

# A fit below these limits is not written
MIN_NETS = 1000
MIN_MATCHED = 0.95
MIN_R_SQUARED = 0.95
# Layers with less than this share of a class's length keep no fitted value
MIN_SHARE = 0.002


def fail(message):
    print(f"calibrate_rc: FAIL: {message}")
    sys.exit(1)


def read_lengths(path):
    nets = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            name = row["net"].replace("\\", "")
            nets[name] = {
                "class": (row["type"], row["rule"]),
                "length": [float(row[layer]) for layer in WIRE_LAYERS],
                "cuts": [float(row[layer]) for layer in CUT_LAYERS],
            }
    return nets


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every D_NET."""
    names = {}
    nets = {}
    section = None
    net = None
    cap_scale = 1.0
    res_scale = 1.0
    scales = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * scales[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * scales[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
                section = "net"
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = "net"
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_scale
    if not nets:
        fail(f"no D_NET in {path}")
    return nets


def least_squares(matrix, target, columns):
    """Least squares over the given columns, dropping any that come out negative."""
    columns = list(columns)
    while columns:
        solution, *_ = np.linalg.lstsq(matrix[:, columns], target, rcond=None)
        if solution.min() >= 0:
            values = np.zeros(matrix.shape[1])
            values[columns] = solution
            return values
        columns.pop(int(np.argmin(solution)))
    fail("no column of the fit stays positive")


def quality(estimate, target):
    kept = target > 0
    ratio = estimate[kept] / target[kept]
    residual = ((target - estimate) ** 2).sum()
    spread = ((target - target.mean()) ** 2).sum()
    return {
        "r2": 1 - residual / spread,
        "median": float(np.median(ratio)),
        "p10": float(np.percentile(ratio, 10)),
        "p90": float(np.percentile(ratio, 90)),
    }


def fit_class(nets, extracted, net_class):
    names = [name for name, net in nets.items() if net["class"] == net_class and name in extracted]
    if not names:
        return {"nets": 0}
    length = np.array([nets[name]["length"] for name in names])
    cuts = np.array([nets[name]["cuts"] for name in names])
    cap = np.array([extracted[name][0] for name in names])
    res = np.array([extracted[name][1] for name in names])
    total = length.sum(axis=0)
    share = total / total.sum() if total.sum() > 0 else total
    used = [index for index in range(len(WIRE_LAYERS)) if share[index] >= MIN_SHARE]

    cap_values = least_squares(length, cap, used)
    res_matrix = np.hstack([length, cuts])
    cut_used = [len(WIRE_LAYERS) + index for index in range(len(CUT_LAYERS)) if cuts[:, index].sum() >= 100]
    res_values = least_squares(res_matrix, res, used + cut_used)
    return {
        "nets": len(names),
        "length": total,
        "share": share,
        "used": [WIRE_LAYERS[index] for index in used],
        "cap": dict(zip(WIRE_LAYERS, cap_values)),
        "res": dict(zip(WIRE_LAYERS, res_values[: len(WIRE_LAYERS)])),
        "via": dict(zip(CUT_LAYERS, res_values[len(WIRE_LAYERS):])),
        "cap_quality": quality(length @ cap_values, cap),
        "res_quality": quality(res_matrix @ res_values, res),
    }


def print_fit(label, fit):
    print(f"{label}: {fit['nets']} nets, {fit['length'].sum() / 1e3:.1f} mm routed")
    print("  layer   share   C fF/um   R ohm/um")
    for index, layer in enumerate(WIRE_LAYERS):
        if fit["share"][index] == 0:
            continue
        print(f"  {layer:6} {fit['share'][index] * 100:5.1f}%  {fit['cap'][layer] * 1e3:8.4f}  {fit['res'][layer]:9.4f}")
    print("  vias ohm per cut: " + ", ".join(f"{cut} {value:.2f}" for cut, value in fit["via"].items() if value > 0))
    for name in ("cap", "res"):
        result = fit[f"{name}_quality"]
        print(f"  {name}: R^2 {result['r2']:.4f}, estimate/extracted median {result['median']:.3f},"
              f" 10th {result['p10']:.3f}, 90th percentile {result['p90']:.3f}")


def direction_targets(fit):
    """Length-weighted R and C of the class's wires, horizontal and vertical."""
    targets = {}
    for direction in ("h", "v"):
        layers = [layer for layer in WIRE_LAYERS if (layer in HORIZONTAL) == (direction == "h")]
        weights = np.array([fit["length"][WIRE_LAYERS.index(layer)] for layer in layers])
        if weights.sum() == 0:
            continue
        targets[direction] = (
            sum(weight * fit["res"][layer] for weight, layer in zip(weights, layers)) / weights.sum(),
            sum(weight * fit["cap"][layer] for weight, layer in zip(weights, layers)) / weights.sum(),
            weights.sum() / fit["length"].sum(),
        )
    return targets


def combine(fits):
    """One length-weighted fit for several net classes."""
    length = sum(fit["length"] for fit in fits)
    combined = {"nets": sum(fit["nets"] for fit in fits), "length": length, "cap": {}, "res": {}}
    for index, layer in enumerate(WIRE_LAYERS):
        total = max(length[index], 1e-9)
        for name in ("cap", "res"):
            combined[name][layer] = sum(fit["length"][index] * fit[name][layer] for fit in fits) / total
    return combined


def rank_layer_sets(layer_values, targets):
    """set_wire_rc -layers averages the horizontal and the vertical layers apart."""
    ranking = []
    for first in range(len(ROUTING_LAYERS)):
        for last in range(first + 1, len(ROUTING_LAYERS)):
            layers = ROUTING_LAYERS[first:last + 1]
            error = 0.0
            for direction, (res, cap, weight) in targets.items():
                chosen = [layer for layer in layers if (layer in HORIZONTAL) == (direction == "h")]
                average_res = np.mean([layer_values[layer][0] for layer in chosen])
                average_cap = np.mean([layer_values[layer][1] for layer in chosen])
                error += weight * (abs(np.log(average_res / res)) + abs(np.log(average_cap / cap)))
            ranking.append((error, layers))
    return sorted(ranking)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--check-spef", action="append", default=[])
    parser.add_argument("--source", default="a routed database and its extraction")
    parser.add_argument("--tcl")
    options = parser.parse_args()

    nets = read_lengths(options.lengths)
    fits = {}
    for spef in [options.spef] + options.check_spef:
        extracted = read_spef(spef)
        matched = sum(name in extracted for name in nets)
        print(f"{spef}: {len(extracted)} extracted nets, {matched} of {len(nets)} routed nets matched")
        if matched < MIN_MATCHED * len(nets):
            fail(f"{spef} holds too few of the routed nets in {options.lengths}")
        fits[spef] = {label: fit_class(nets, extracted, net_class) for label, net_class in NET_CLASSES.items()}
        for label, fit in fits[spef].items():
            if fit["nets"]:
                print_fit(label, fit)
        print()

    signal = fits[options.spef]["signal"]
    if signal["nets"] < MIN_NETS:
        fail(f"only {signal['nets']} signal nets matched between {options.lengths} and {options.spef}")
    for name in ("cap", "res"):
        if signal[f"{name}_quality"]["r2"] < MIN_R_SQUARED:
            fail(f"signal {name} fit has R^2 {signal[f'{name}_quality']['r2']:.3f}")
    missing = [layer for layer in ROUTING_LAYERS if signal["cap"][layer] <= 0 or signal["res"][layer] <= 0]
    if missing:
        fail(f"no signal fit for {' '.join(missing)}")

    layer_values = {layer: (signal["res"][layer], signal["cap"][layer]) for layer in ROUTING_LAYERS}
    groups = {label: fit for label, fit in fits[options.spef].items() if fit["nets"]}
    clocks = [fit for label, fit in groups.items() if label.startswith("clock")]
    if clocks:
        groups["every clock"] = combine(clocks)
    for label, fit in groups.items():
        targets = direction_targets(fit)
        summary = ", ".join(f"{d} {r:.3f} ohm/um {c * 1e3:.4f} fF/um ({w * 100:.0f}%)" for d, (r, c, w) in targets.items())
        print(f"{label} wires by direction: {summary}")
        for error, layers in rank_layer_sets(layer_values, targets)[:3]:
            print(f"  set_wire_rc -layers {{{' '.join(layers)}}}: log error {error:.3f} against routed lengths")

    if options.tcl:
        lines = [f"# Generated by scripts/calibrate_rc.py from {options.source}"]
        lines.append("# Units: capacitance pF/um, resistance kohm/um, via resistance kohm per cut.")
        lines.append("# Source this ahead of set_wire_rc -layers, which averages the layers' values.")
        for layer in ROUTING_LAYERS:
            res, cap = layer_values[layer]
            lines.append(f"set_layer_rc -layer {layer} -capacitance {cap:.4e} -resistance {res * 1e-3:.4e}")
        for cut in CUT_LAYERS:
            if signal["via"][cut] > 0:
                lines.append(f"set_layer_rc -via {cut} -resistance {signal['via'][cut] * 1e-3:.4e}")
        with open(options.tcl, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"calibrate_rc: wrote {options.tcl}")


if __name__ == "__main__":
    main()
