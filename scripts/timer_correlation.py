#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

SIDES = {"setup": ("max", "SS", "setup_ss.tsv"), "hold": ("min", "FF", "hold_ff.tsv")}
NUMBER = r"-?\d+\.\d+"


# SIGN-OFF'S SLACK
# Sign-off's timing facts hold one row a check: kind, side, role, port flag, slack in ns, endpoint
# and startpoint. An endpoint keeps its worst check.
def signoff_table(folder, side):
    delay, corner, _ = SIDES[side]
    slacks = {}
    starts = {}
    with open(f"{folder}/timing/func/{corner}/sta.tsv") as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            name = fields[5]
            slack = float(fields[4]) * 1000.0
            if name not in slacks or slack < slacks[name]:
                slacks[name] = slack
                starts[name] = fields[6]
    if not slacks:
        sys.exit(f"{folder} holds no {side} slack at {corner}")
    return slacks, starts


def timer_table(folder, side):
    slacks = {}
    with open(f"{folder}/{SIDES[side][2]}") as table:
        next(table)
        for line in table:
            name, start, slack = line.rstrip("\n").split("\t")
            slack = float(slack)
            if name not in slacks or slack < slacks[name]:
                slacks[name] = slack
    if not slacks:
        sys.exit(f"{folder} has no {side} endpoints")
    return slacks


def is_port(start):
    return "/" not in start


# COMPARISON
def compare(args):
    rows = []
    worst_paths = []
    for side in ("setup", "hold"):
        reference, starts = signoff_table(args.signoff, side)
        ends = sorted(reference, key=reference.get)[: args.count]
        for timed in args.timed:
            label, folder = timed.split("=", 1)
            slacks = timer_table(folder, side)
            missing = [name for name in ends if name not in slacks]
            if missing:
                sys.exit(f"{label}: {len(missing)} of sign-off's {side} endpoints are not timed, {missing[0]} first")
            gaps = {name: slacks[name] - reference[name] for name in ends}
            largest = max(ends, key=lambda name: abs(gaps[name]))
            ports = [gaps[name] for name in ends if is_port(starts[name])]
            registers = [gaps[name] for name in ends if not is_port(starts[name])]
            rows.append([side, label, len(ends), len(ports), statistics.mean(gaps.values()), gaps[largest],
                         sum(1 for gap in gaps.values() if gap < 0), spread(registers), spread(ports),
                         min(reference.values()), min(slacks.values()), largest])
            if label == args.dissect:
                delay = SIDES[side][0]
                for name in sorted(ends, key=lambda name: -abs(gaps[name]))[: args.dissect_count]:
                    worst_paths.append(f"{delay}\t{name}\t{starts[name]}")

    with open(args.report, "w") as report:
        report.write(f"{args.level}: the {args.count} worst endpoints of sign-off at SS (setup) and FF (hold), func mode\n")
        report.write("timer minus sign-off in ps; pessimistic = timer lower than sign-off\n\n")
        header = ("side", "timed", "ends", "ports", "mean", "largest", "pessimistic", "registers", "ports",
                  "signoff_wns", "timer_wns", "largest_at")
        report.write("\t".join(header) + "\n")
        for row in rows:
            cells = row[:4] + [f"{row[4]:+.2f}", f"{row[5]:+.2f}", str(row[6]), row[7], row[8],
                               f"{row[9]:.2f}", f"{row[10]:.2f}", row[11]]
            report.write("\t".join(str(cell) for cell in cells) + "\n")
    if args.worst:
        with open(args.worst, "w") as table:
            table.write("\n".join(worst_paths) + "\n")
    print(open(args.report).read())


def spread(gaps):
    if not gaps:
        return "-"
    return f"{statistics.mean(gaps):+.2f} [{min(gaps):+.2f},{max(gaps):+.2f}]"


# PATH REPORTS
# A full_clock_expanded report with input pins: driver rows carry a load, so their delay is the cell's,
# and load rows carry none, so theirs is the wire's. The launch clock path ends at the startpoint's clock
# pin, or for a port at the reference pin before its external delay.
def parse_reports(path):
    paths = {}
    with open(path) as report:
        text = report.read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        ending = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        kind = re.search(r"^Path Type: (\w+)", block, re.M).group(1)
        arrival, required = block.split("data arrival time", 1)
        parts = {"slack": float(re.search(rf"({NUMBER})\s+slack", block).group(1))}
        parts.update(arrival_parts(arrival, start))
        parts.update(required_parts(required))
        endpoint = parts.pop("endpoint") or ending
        paths[(kind, endpoint, parts.pop("edge"))] = parts
    return paths


def rows_of(section):
    rows = []
    for line in section.splitlines():
        match = re.match(rf"^(\s*)((?:{NUMBER}\s+)+)(.*)$", line)
        if not match:
            continue
        values = [float(value) for value in match.group(2).split()]
        text = match.group(3).strip()
        edge = text[0] if text[:2] in ("^ ", "v ") else ""
        rows.append((values, text[2:] if edge else text, edge))
    return rows


def arrival_parts(section, start):
    rows = rows_of(section)
    clock_end = None
    for index, (values, text, edge) in enumerate(rows):
        if text == "input external delay":
            clock_end = index - 1
            break
        if len(values) == 4 and text.startswith(start + "/"):
            clock_end = index - 1
            break
    if clock_end is None:
        raise ValueError(f"no launch clock path found from {start}")
    parts = {"launch": rows[clock_end][0][-1], "external": 0.0, "cell": 0.0, "wire": 0.0, "endpoint": None}
    for values, text, edge in rows[clock_end + 1:]:
        if text == "input external delay":
            parts["external"] = values[0]
        elif len(values) == 4:
            parts["cell"] += values[2]
        elif len(values) == 3:
            parts["wire"] += values[1]
            parts["endpoint"] = text.split()[0]
            parts["edge"] = "rise" if edge == "^" else "fall"
    return parts


def required_parts(section):
    parts = {"capture": 0.0, "uncertainty": 0.0, "crpr": 0.0, "check": 0.0}
    period = None
    last_clock = None
    for values, text, edge in rows_of(section):
        if text.startswith("clock ") and text.endswith("edge)"):
            period = values[-1]
        elif text == "clock uncertainty":
            parts["uncertainty"] = values[0]
        elif text == "clock reconvergence pessimism":
            parts["crpr"] = values[0]
        elif text.startswith("library"):
            parts["check"] = values[0]
        elif text.endswith("required time"):
            break
        elif len(values) in (3, 4):
            last_clock = values[-1]
    if period is not None and last_clock is not None:
        parts["capture"] = last_clock - period
    return parts


FIELDS = ("slack", "launch", "external", "cell", "wire", "capture", "uncertainty", "crpr", "check")


# The edge whose path has the smaller slack is the endpoint's own.
def worst_edge(paths, key):
    other = (key[0], key[1], "fall" if key[2] == "rise" else "rise")
    return other not in paths or paths[key]["slack"] <= paths[other]["slack"]


def dissect(args):
    first = parse_reports(args.first)
    second = parse_reports(args.second)
    with open(args.report, "w") as report:
        report.write(f"{args.level}: {args.first_label} minus {args.second_label}, ps\n")
        report.write("kind\tendpoint\tedge\tworst\t" + "\t".join(FIELDS) + "\n")
        for key in first:
            if key not in second:
                continue
            gaps = [first[key][field] - second[key][field] for field in FIELDS]
            worst = "/".join(label for label, paths in ((args.first_label, first), (args.second_label, second))
                             if worst_edge(paths, key))
            report.write("\t".join(key) + f"\t{worst or '-'}\t" + "\t".join(f"{gap:+.2f}" for gap in gaps) + "\n")
    print(open(args.report).read())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    tables = commands.add_parser("compare")
    tables.add_argument("--level", required=True)
    tables.add_argument("--signoff", required=True, help="sign-off's run folder of the level")
    tables.add_argument("--timed", nargs="+", required=True, help="LABEL=FOLDER of a timer's endpoint tables")
    tables.add_argument("--count", type=int, default=200)
    tables.add_argument("--dissect", help="label whose largest differences are listed for dissection")
    tables.add_argument("--dissect-count", type=int, default=5)
    tables.add_argument("--worst")
    tables.add_argument("--report", required=True)

    parts = commands.add_parser("dissect")
    parts.add_argument("--level", required=True)
    parts.add_argument("--first", required=True)
    parts.add_argument("--first-label", default="flow")
    parts.add_argument("--second", required=True)
    parts.add_argument("--second-label", default="open")
    parts.add_argument("--report", required=True)

    args = parser.parse_args()
    if args.command == "compare":
        compare(args)
    else:
        dissect(args)


if __name__ == "__main__":
    main()
