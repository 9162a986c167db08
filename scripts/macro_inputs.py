import argparse
import math
import re
import sys
from collections import defaultdict

SIGNALS = {
    "ce_in": "enable",
    "we_in": "write enable",
    "addr_in": "address",
    "wd_in": "data",
    "w_mask_in": "mask",
}

RECORD_FIELDS = {
    "run": 8,
    "pin": 7,
    "stage": 9,
    "hold_cell": 8,
    "start": 5,
}


class Unparsed(Exception):
    pass


def number(text, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Unparsed(f"line {line_number}: '{text}' is no number")
    if math.isnan(value):
        raise Unparsed(f"line {line_number}: no value")
    return value


def read_records(path):
    run = None
    pins = {}
    ended = False
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise Unparsed(f"line {line_number}: records after the end")
            if kind == "end" and len(fields) == 1:
                ended = True
                continue
            if kind == "join":
                if len(fields) < 9 or len(fields) != 9 + int(fields[8]):
                    raise Unparsed(f"line {line_number}: join record of {len(fields)} fields")
            elif kind not in RECORD_FIELDS or len(fields) != RECORD_FIELDS[kind]:
                raise Unparsed(f"line {line_number}: unknown record or wrong field count: {line.strip()}")
            if kind == "run":
                run = {
                    "db": fields[1],
                    "spef": fields[2],
                    "sdc": fields[3],
                    "period": number(fields[4], line_number),
                    "threshold": number(fields[5], line_number),
                    "inputs": int(fields[6]),
                    "listed": int(fields[7]),
                }
                continue
            if run is None:
                raise Unparsed(f"line {line_number}: record before the run record")
            name = fields[1]
            if kind == "pin":
                pins[name] = {
                    "slack": number(fields[2], line_number),
                    "start": register(fields[3]),
                    "hold_slack": number(fields[4], line_number),
                    "hold_start": register(fields[5]),
                    "fanin": int(fields[6]),
                    "stages": [],
                    "hold_cells": [],
                    "joins": [],
                    "starts": [],
                }
                continue
            if name not in pins:
                raise Unparsed(f"line {line_number}: {kind} record of {name} before its pin record")
            pin = pins[name]
            if kind == "stage":
                pin["stages"].append({
                    "index": int(fields[2]),
                    "cell": fields[3],
                    "ref": fields[4],
                    "delay": number(fields[5], line_number),
                    "arrival": number(fields[6], line_number),
                    "kind": fields[7],
                    "joins": int(fields[8]),
                })
            elif kind == "hold_cell":
                pin["hold_cells"].append({
                    "cell": fields[2],
                    "ref": fields[3],
                    "delay_ss": number(fields[4], line_number),
                    "delay_ff": number(fields[5], line_number),
                    "shared": fields[6] == "shared",
                    "fanin": int(fields[7]),
                })
            elif kind == "join":
                pin["joins"].append({
                    "input": fields[2],
                    "fanin": int(fields[3]),
                    "setup": number(fields[4], line_number),
                    "hold": number(fields[5], line_number),
                    "late_start": register(fields[6]),
                    "early_start": register(fields[7]),
                    "hold_cells": fields[9:],
                })
            elif kind == "start":
                pin["starts"].append({
                    "start": register(fields[2]),
                    "setup": number(fields[3], line_number),
                    "hold": number(fields[4], line_number),
                })
    if run is None or not ended:
        raise Unparsed(f"{path} ends before its end record")
    if len(pins) != run["listed"]:
        raise Unparsed(f"{path} lists {len(pins)} pins, its run record {run['listed']}")
    for name, pin in pins.items():
        if not pin["stages"] and pin["start"] != "-":
            raise Unparsed(f"{name} has no path stages")
        if len(pin["starts"]) != pin["fanin"]:
            raise Unparsed(f"{name} has {len(pin['starts'])} startpoint records for a fan-in of {pin['fanin']}")
    return run, pins


def register(pin_name):
    """Register of a startpoint pin; ports stay as they are."""
    return re.sub(r"/(CLK|QN?|rd_out\[\d+\])$", "", pin_name)


def read_paths(path):
    """Sections of the path report: the data path lines and the slack of each report, per pin."""
    sections = {}
    current = None
    data_lines = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            match = re.match(r"^MACRO INPUT (\S+)$", line)
            if match:
                current = {"paths": []}
                sections[match.group(1)] = current
                continue
            if current is None:
                if line.strip():
                    raise Unparsed(f"{path}: text before the first pin: {line}")
                continue
            if line.startswith("Path Type: "):
                data_lines = []
                current["paths"].append({"type": line.split()[-1], "lines": data_lines, "slack": None})
            elif re.match(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+ [v^] ", line) or re.match(r"^\s+\S+\s+\S+\s+\S+ [v^] \S+ \(", line):
                if data_lines is not None:
                    data_lines.append(line)
            elif re.search(r"data arrival time$", line):
                data_lines = None
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", line)
            if match:
                if not current["paths"]:
                    raise Unparsed(f"{path}: slack without a path")
                current["paths"][-1]["slack"] = float(match.group(1))
    return sections


def class_key(pin_name, start):
    parts = pin_name.split("/")
    unit = parts[0]
    base = re.sub(r"\[\d+\]$", "", parts[-1])
    signal = SIGNALS.get(base, base)
    start_base = re.sub(r"\$_\w+$", "", start)
    start_base = re.sub(r"\[\d+\]$", "", start_base)
    return unit, signal, start_base


def shared_delay(pin, corner):
    key = "delay_ss" if corner == "ss" else "delay_ff"
    return sum(cell[key] for cell in pin["hold_cells"] if cell["shared"])


def short_starts(pin, margin):
    """Startpoints whose hold slack would fall under the margin without the shared hold delay."""
    shared = shared_delay(pin, "ff")
    found = [start for start in pin["starts"] if start["hold"] - shared < margin]
    return sorted(found, key=lambda start: start["hold"])


def write_table(pins, classes, path, margin):
    with open(path, "w") as table:
        table.write("\t".join(["pin", "slack_ps", "startpoint", "shared_hold_ps", "cells", "class", "hold_slack_ps",
                               "hold_startpoint", "fanin", "short_startpoints"]) + "\n")
        for name, pin in sorted(pins.items(), key=lambda item: item[1]["slack"]):
            cells = ",".join(f"{cell['cell']} ({cell['ref']})" for cell in pin["hold_cells"] if cell["shared"])
            shorts = ",".join(start["start"] for start in short_starts(pin, margin))
            table.write("\t".join([name, f"{pin['slack']:.2f}", pin["start"], f"{shared_delay(pin, 'ss'):.2f}",
                                   cells or "-", " ".join(classes[name]), f"{pin['hold_slack']:.2f}",
                                   pin["hold_start"], str(pin["fanin"]), shorts or "-"]) + "\n")


def slack_text(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def write_report(run, pins, classes, sections, path, margin):
    groups = defaultdict(list)
    for name in pins:
        groups[classes[name]].append(name)
    order = sorted(groups, key=lambda key: min(pins[name]["slack"] for name in groups[key]))
    lines = []
    lines.append(f"Layout    {run['db']}")
    lines.append(f"SPEF      {run['spef']}")
    lines.append(f"SDC       {run['sdc']} (clk {run['period']:.1f} ps)")
    lines.append(f"Listed    {run['listed']} of {run['inputs']} macro inputs with setup slack under "
                 f"{run['threshold']:.1f} ps at SS")
    lines.append(f"Short     hold slack at FF under {margin:.1f} ps once the shared hold delay is taken off")
    lines.append("")
    lines.append(f"{'class (unit, signal, startpoint)':<52} {'pins':>5} {'worst ps':>9} {'shared hold ps':>15}")
    for key in order:
        names = groups[key]
        worst = min(pins[name]["slack"] for name in names)
        shared = max(shared_delay(pins[name], "ss") for name in names)
        lines.append(f"{', '.join(key):<52} {len(names):>5} {worst:>9.1f} {shared:>15.1f}")
    for key in order:
        names = sorted(groups[key], key=lambda name: pins[name]["slack"])
        lines.append("")
        lines.append("=" * 100)
        lines.append(f"CLASS {', '.join(key)}: {len(names)} pins")
        lines.append("")
        lines.append(f"{'pin':<44} {'setup':>7} {'hold':>7} {'shared':>13} {'hold w/o':>9} {'fan-in':>7}  short")
        lines.append(f"{'':<44} {'ss':>7} {'ff':>7} {'ss/ff':>13} {'shared':>9}")
        for name in names:
            pin = pins[name]
            shorts = short_starts(pin, margin)
            without = min((start["hold"] for start in pin["starts"]), default=math.inf) - shared_delay(pin, "ff")
            shared = f"{shared_delay(pin, 'ss'):.1f}/{shared_delay(pin, 'ff'):.1f}"
            lines.append(f"{name:<44} {pin['slack']:>7.1f} {pin['hold_slack']:>7.1f} {shared:>13} "
                         f"{slack_text(without):>9} {pin['fanin']:>7}  {len(shorts)}")

        worst = pins[names[0]]
        lines.append("")
        lines.append(f"Worst path into {names[0]} at SS (cell delays without their input wire):")
        for stage in sorted(worst["stages"], key=lambda stage: stage["index"]):
            mark = "hold" if any(cell["cell"] == stage["cell"] for cell in worst["hold_cells"]) else ""
            lines.append(f"  {stage['arrival']:>9.2f} {stage['delay']:>7.2f}  {stage['cell']:<36} "
                         f"{stage['ref']:<24} {stage['kind']:<6} {mark}")
        section = sections.get(names[0])
        if section:
            setup = [path for path in section["paths"] if path["type"] == "max"]
            if setup:
                lines.append("")
                lines.append("Last lines of that path as reported (delay with the wire before each cell):")
                lines.extend("  " + line for line in setup[0]["lines"][-6:])

        lines.append("")
        lines.append("Hold cells on the worst path's last stages:")
        if not worst["hold_cells"]:
            lines.append("  none")
        for cell in worst["hold_cells"]:
            where = "pin net, every path" if cell["shared"] else "branch"
            lines.append(f"  {cell['cell']:<36} {cell['ref']:<22} {cell['delay_ss']:>6.1f} ps SS "
                         f"{cell['delay_ff']:>6.1f} ps FF  {where}, {cell['fanin']} startpoints")

        lines.append("")
        lines.append("Inputs that join the worst path (setup at SS and hold at FF through each, into the pin):")
        lines.append(f"  {'input':<40} {'cone':>5} {'setup':>8} {'hold':>8}  {'latest start':<44} earliest start")
        for join in worst["joins"]:
            cells = f", {len(join['hold_cells'])} hold cells on the branch" if join["hold_cells"] else ""
            lines.append(f"  {join['input']:<40} {join['fanin']:>5} {slack_text(join['setup']):>8} "
                         f"{slack_text(join['hold']):>8}  {join['late_start']:<44} {join['early_start']}{cells}")

        lines.append("")
        lines.append(f"Startpoints by hold slack at FF into each pin, with the shared hold delay taken off:")
        for name in names:
            pin = pins[name]
            shared = shared_delay(pin, "ff")
            ordered = sorted(pin["starts"], key=lambda start: start["hold"])
            lines.append(f"  {name}: {pin['fanin']} startpoints")
            for start in ordered[:8]:
                short = "  short" if start["hold"] - shared < margin else ""
                lines.append(f"    {start['start']:<52} setup {slack_text(start['setup']):>7} "
                             f"hold {slack_text(start['hold']):>7} without {slack_text(start['hold'] - shared):>7}{short}")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tables of the macro inputs that macro_inputs.tcl lists.")
    parser.add_argument("--records", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold-margin", type=float, default=0.0, help="ps")
    args = parser.parse_args()

    try:
        run, pins = read_records(args.records)
        sections = read_paths(args.paths)
    except (OSError, ValueError, Unparsed) as error:
        print(f"macro_inputs: {error}")
        return 1

    # Each pin's slacks in the path report must be those of its records.
    for name, pin in pins.items():
        section = sections.get(name)
        if section is None:
            print(f"macro_inputs: {args.paths} has no paths of {name}")
            return 1
        kinds = {path["type"]: path["slack"] for path in section["paths"]}
        if kinds.get("max") is None or kinds.get("min") is None:
            print(f"macro_inputs: {args.paths} has no setup or hold slack for {name}")
            return 1
        if abs(kinds["max"] - pin["slack"]) > 0.011 or abs(kinds["min"] - pin["hold_slack"]) > 0.011:
            print(f"macro_inputs: {name} has slacks {kinds['max']} and {kinds['min']} in {args.paths}, "
                  f"{pin['slack']} and {pin['hold_slack']} in its records")
            return 1
    if set(sections) - set(pins):
        print(f"macro_inputs: {args.paths} has paths of pins that the records do not list")
        return 1

    classes = {name: class_key(name, pin["start"]) for name, pin in pins.items()}
    write_table(pins, classes, args.table, args.hold_margin)
    write_report(run, pins, classes, sections, args.report, args.hold_margin)
    print(f"{len(pins)} macro inputs in {len(set(classes.values()))} classes: {args.table}, {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
