"""Correlates the flow's per-layer wire R and C with OpenRCX extraction of the routed DEF; exits 1 beyond 5%."""

import argparse
import collections
import csv
import os
import re
import shlex
import subprocess
import sys

import numpy as np

LIMIT_PCT = 5.0
LEAST_LENGTH_SHARE = 0.01  # layers with less of the wire carry too little to fit
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_correlation.tcl")


def run(command, step, args, log):
    env = dict(os.environ, RC_STEP=step, RC_WORK=args.work, RC_DEF=args.def_file, RC_SETTINGS=args.settings,
               FLOW_TECH=args.tech, FLOW_SDC=args.sdc)
    with open(os.path.join(args.work, log), "w") as output:
        result = subprocess.run(shlex.split(command) + [SCRIPT], env=env, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"the {step} step failed, see {args.work}/{log}")


def layer_rc_file(settings):
    """The flow's file of set_layer_rc lines, as its settings name it."""
    with open(settings) as text:
        for line in text:
            found = re.match(r"\s*set\s+layer_rc_tcl\s+(\S+)", line)
            if found:
                return expand(found.group(1))
    sys.exit(f"{settings} sets no layer_rc_tcl")


def expand(path):
    return re.sub(r"\$::env\((\w+)\)", lambda name: os.environ[name.group(1)], path)


def layer_values(layer_rc, values=None):
    """{layer: (ohm per um, fF per um)} from the flow's set_layer_rc lines, which are in kohm and fF,
    following the files that it sources."""
    values = {} if values is None else values
    with open(layer_rc) as text:
        for line in text:
            sourced = re.match(r"\s*source\s+(\S+)", line)
            if sourced:
                layer_values(expand(sourced.group(1)), values)
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                values[found.group(1)] = (1e3 * float(found.group(2)), float(found.group(3)))
    if not values:
        sys.exit(f"{layer_rc} sets no layer values")
    return values


def routed_lengths(def_file):
    """{net: {layer: um}} of the regular wiring of a DEF."""
    lengths = collections.defaultdict(collections.Counter)
    units = None
    net = None
    inside = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif not inside or not words:
                continue
            elif words[0] == "-":
                net = words[1].replace("\\", "")
            elif words[0] == "+" and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                add_segments(lengths[net], words[2], words[3:], units)
            elif words[0] == "NEW" and len(words) > 1:
                add_segments(lengths[net], words[1], words[2:], units)
    if units is None or not lengths:
        sys.exit(f"{def_file}: no units or no routed nets")
    return lengths


def add_segments(net, layer, words, units):
    """Adds the length of a DEF routing statement's points, and its via as V1 to V8 above the layer."""
    points = []
    index = 0
    while index + 3 < len(words) and words[index] == "(":
        close = words.index(")", index)
        x, y = words[index + 1], words[index + 2]
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
        index = close + 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        net[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if index < len(words) and words[index] not in ("RECT", ";", "+", "VIRTUAL", "MASK"):
        net["V" + layer[1:]] += 1


def spef_totals(spef):
    """{net: wire capacitance in fF} and {net: sum of its resistors in ohm} of a SPEF."""
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    scale = {}
    section = None
    net = None
    with open(spef) as text:
        for line in text:
            words = line.split()
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                unit = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                scale[words[0]] = float(words[1]) * unit
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif line.startswith("*D_NET"):
                net = names.get(words[1], words[1]).replace("\\", "")
                capacitance[net] = float(words[2]) * scale["*C_UNIT"]
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*"):
                section = None
            elif section == "resistors" and len(words) == 4:
                resistance[net] += float(words[3]) * scale["*R_UNIT"]
    if len(scale) != 2 or not capacitance:
        sys.exit(f"{spef}: no units or no nets")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="technology set-up's Tcl file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, which name its layer values")
    parser.add_argument("--openroad", required=True, help="command that runs OpenROAD, for OpenRCX")
    parser.add_argument("--pnr", required=True, help="command that runs the flow's timer and estimates")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="steps whose results in the work folder are kept")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    for command, step in ((args.openroad, "extract"), (args.pnr, "extracted"), (args.pnr, "estimated")):
        if step not in args.skip:
            run(command, step, args, f"{step}.log")

    # PATH DELAYS
    with open(os.path.join(args.work, "extracted_paths.tsv"), newline="") as table:
        extracted = list(csv.DictReader(table, delimiter="\t"))
    with open(os.path.join(args.work, "estimated_paths.tsv"), newline="") as table:
        estimated = list(csv.DictReader(table, delimiter="\t"))
    if not extracted or len(extracted) != len(estimated):
        sys.exit(f"{len(extracted)} extracted paths against {len(estimated)} estimated ones")
    errors = []
    for ext, est in zip(extracted, estimated):
        delay = float(ext["delay_ps"])
        errors.append((100.0 * (float(est["delay_ps"]) - delay) / delay, ext["startpoint"], ext["endpoint"], delay, float(est["delay_ps"])))
    errors.sort(key=lambda row: abs(row[0]), reverse=True)
    outside = [row for row in errors if abs(row[0]) > LIMIT_PCT]
    mean = sum(row[0] for row in errors) / len(errors)

    lines = [f"{len(errors)} worst setup paths at SS, data path delay estimated against extracted",
             f"  mean error {mean:+.2f} %, largest {errors[0][0]:+.2f} %, {len(outside)} beyond {LIMIT_PCT:.0f} %"]
    for error, start, end, delay, guess in errors[:5]:
        lines.append(f"  {error:+6.2f} %  {delay:7.1f} ps extracted, {guess:7.1f} estimated: {start} -> {end}")

    # WIRE CAPACITANCE PER LAYER
    # Each net's extracted wire capacitance is shared out over its layers by a least-squares fit of
    # capacitance per length, which is the form in which the flow states it. Resistance is fitted
    # the same way, with a resistance for each via layer, and only reported.
    flow_values = layer_values(layer_rc_file(args.settings))
    lengths = routed_lengths(args.def_file)
    capacitance, resistance = spef_totals(os.path.join(args.work, "extracted.spef"))
    layers = sorted({key for net in lengths.values() for key in net if key.startswith("M")}, key=lambda name: int(name[1:]))
    vias = sorted({key for net in lengths.values() for key in net if key.startswith("V")})
    nets = [net for net in lengths if net in capacitance]
    if len(nets) < 0.9 * len(lengths):
        sys.exit(f"only {len(nets)} of {len(lengths)} routed nets are in the SPEF")
    matrix = np.array([[lengths[net][layer] for layer in layers] for net in nets])
    totals = np.array([capacitance[net] for net in nets])
    fitted, *_ = np.linalg.lstsq(matrix, totals, rcond=None)
    with_vias = np.array([[lengths[net][key] for key in layers + vias] for net in nets])
    fitted_resistance, *_ = np.linalg.lstsq(with_vias, np.array([resistance[net] for net in nets]), rcond=None)
    layer_length = matrix.sum(axis=0)

    lines += ["", f"wire capacitance per layer over {len(nets)} nets (fF)",
              f"  {'layer':<6}{'length um':>12}{'estimated':>12}{'extracted':>12}{'error':>9}"]
    missed = []
    for index, layer in enumerate(layers):
        share = layer_length[index] / layer_length.sum()
        estimate = flow_values.get(layer, (0.0, 0.0))[1] * layer_length[index]
        extract = fitted[index] * layer_length[index]
        if share < LEAST_LENGTH_SHARE:
            lines.append(f"  {layer:<6}{layer_length[index]:12.0f}{estimate:12.1f}{extract:12.1f}   (under {100 * LEAST_LENGTH_SHARE:.0f} % of the wire, not judged)")
            continue
        error = 100.0 * (estimate - extract) / extract
        lines.append(f"  {layer:<6}{layer_length[index]:12.0f}{estimate:12.1f}{extract:12.1f}{error:+8.2f} %")
        if abs(error) > LIMIT_PCT:
            missed.append(layer)
    estimate_all = sum(flow_values.get(layer, (0.0, 0.0))[1] * layer_length[index] for index, layer in enumerate(layers))
    lines.append(f"  {'all':<6}{layer_length.sum():12.0f}{estimate_all:12.1f}{totals.sum():12.1f}"
                 f"{100.0 * (estimate_all - totals.sum()) / totals.sum():+8.2f} %")

    lines += ["", "fitted per-layer values (the flow's in brackets)"]
    for index, layer in enumerate(layers):
        flow_r, flow_c = flow_values.get(layer, (0.0, 0.0))
        lines.append(f"  {layer:<6}{fitted_resistance[index]:8.2f} ohm/um ({flow_r:.2f}){fitted[index]:9.4f} fF/um ({flow_c:.4f})")
    for index, via in enumerate(vias):
        lines.append(f"  {via:<6}{fitted_resistance[len(layers) + index]:8.2f} ohm a via")

    # The fitted values in the flow's form, for a technology set-up that adopts them.
    with open(os.path.join(args.work, "layer_rc_fitted.tcl"), "w") as fitted_file:
        for index, layer in enumerate(layers):
            fitted_file.write(f"set_layer_rc -layer {layer} -resistance {fitted_resistance[index] / 1e3:.5E} "
                              f"-capacitance {fitted[index]:.5E}\n")
        for index, via in enumerate(vias):
            fitted_file.write(f"set_layer_rc -via {via} -resistance {fitted_resistance[len(layers) + index] / 1e3:.3E}\n")
        signal_r = float(fitted_resistance[:len(layers)] @ layer_length / layer_length.sum())
        signal_c = float(fitted @ layer_length / layer_length.sum())
        fitted_file.write(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -capacitance {signal_c:.5E}\n")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if outside or missed:
        sys.exit(f"{len(outside)} paths and the layers {missed} are beyond {LIMIT_PCT:.0f} %")


if __name__ == "__main__":
    main()
