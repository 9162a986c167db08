import argparse
import bisect
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_budgets.tcl")

# Interfaces by port name; scan, test and reset ports are left out, since functional mode holds the
# first two and the resets are asynchronous.
INTERFACES = [("rasterizer", r"rast_"), ("dispatch", r"disp_"), ("axi", r"axi_"), ("ring", r"ring_(in|out)_")]


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[{}():;,]')


def parse_liberty(path):
    with open(path) as library:
        text = re.sub(r"/\*.*?\*/", " ", library.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text) + ["}"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = value(tokens[position + 1])
                position += 3
                continue
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(value(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                child = Group(name, args)
                position += 1
                group_body(child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
            if tokens[position] == ";":
                position += 1
        position += 1

    root = Group("root", [])
    group_body(root)
    return root.groups[0]


def numbers(entries):
    return [[float(number) for number in entry.split(",")] for entry in entries]


class Table:
    """A lookup table with its axes by variable name, read with linear interpolation and extrapolation."""
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "", {})
        self.axes = []
        for axis in ("1", "2"):
            variable = template.get(f"variable_{axis}")
            index = group.attributes.get(f"index_{axis}") or template.get(f"index_{axis}")
            if variable and index:
                self.axes.append((variable, numbers(index)[0]))
        self.values = numbers(group.attributes["values"])

    def at(self, point):
        def weights(axis, x):
            if len(axis) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
            share = (x - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
            return [(upper - 1, 1.0 - share), (upper, share)]
        rows = weights(self.axes[0][1], point[self.axes[0][0]]) if self.axes else [(0, 1.0)]
        columns = weights(self.axes[1][1], point[self.axes[1][0]]) if len(self.axes) > 1 else [(0, 1.0)]
        if len(self.axes) == 1:
            return sum(weight * self.values[0][index] for index, weight in rows)
        return sum(row_weight * column_weight * self.values[row][column]
                   for row, row_weight in rows for column, column_weight in columns)


def model_pins(library, design):
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = dict(template.attributes)
    cell = next(cell for cell in library.find("cell") if cell.args[0] == design)
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    return {pin.args[0]: pin for pin in pins}, templates


# PORT FIGURES
def port_figures(pin, templates, clock_slew, data_slew, load, derate):
    """Worst setup and hold constraint of an input, or latest and earliest clock-to-output of an output,
    in ps from the clock port, by related clock. The timer derates the model's delays, not its checks,
    and loads an output with its pin capacitance as well."""
    figures = {}
    load += float(pin.attributes.get("capacitance", 0.0))
    for timing in pin.find("timing"):
        clock = timing.attributes.get("related_pin")
        kind = timing.attributes.get("timing_type")
        # The model keeps its earliest delays in the timing groups that carry an sdf_cond.
        early = "sdf_cond" in timing.attributes
        for table_group in timing.groups:
            if table_group.kind in ("rise_constraint", "fall_constraint"):
                point = {"related_pin_transition": clock_slew[clock],
                         "constrained_pin_transition": data_slew[table_group.kind.startswith("rise")]}
                key = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
            elif table_group.kind in ("cell_rise", "cell_fall") and kind == "rising_edge":
                point = {"input_net_transition": clock_slew[clock], "total_output_net_capacitance": load}
                key = "output_min" if early else "output_max"
            else:
                continue
            if key is None:
                continue
            value = Table(table_group, templates).at(point)
            if key.startswith("output"):
                value *= derate["early" if early else "late"]
            best = min if key == "output_min" else max
            figures[(clock, key)] = best(value, figures.get((clock, key), value))
    return figures


def read_constraints(path):
    """Period, uncertainty, and each port's delays and clock, from the written constraints."""
    clocks, ports, loads, derate = {}, {}, {}, {}
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if found:
            clocks.setdefault(found.group(1), {})["period"] = float(found.group(2))
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
        if found:
            clocks.setdefault(found.group(3), {})[found.group(1)] = float(found.group(2))
        found = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)(?: -add_delay)?"
                         r"(?: -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{(\S+)\}\]$", line)
        if found:
            direction, delay, clock, side, reference, port = found.groups()
            ports.setdefault(port, {})[side] = float(delay)
            ports[port].update(clock=clock, reference=reference)
        found = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            loads[found.group(2)] = float(found.group(1))
        found = re.match(r"set_timing_derate -(early|late) (\S+)$", line)
        if found:
            derate[found.group(1)] = float(found.group(2))
    return clocks, ports, loads, derate


def main():
    parser = argparse.ArgumentParser(description="Port timing of the timing models against the port budgets.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    clocks, delays, loads, derate = read_constraints(os.path.join(args.views, f"{args.design}_func.sdc"))
    if not delays or set(derate) != {"early", "late"}:
        sys.exit("no port delays or no derates in the functional constraints")

    lines = ["Port budgets of the functional mode against the timing models, in ps from the clock arrival at",
             "each port's reference register. Budget: what the constraints leave inside the block, less the",
             "uncertainty. Model: what the timing model needs. Timer: the port's slack in the timer, for comparison.",
             "Macro timing is typical-only, so every figure is an estimate.", "",
             f"{'interface':<11} {'corner':<6} {'check':<11} {'budget':>8} {'model':>8} {'margin':>8} {'timer':>8}  worst port"]
    failures = []
    for corner in args.corners:
        table = os.path.join(args.work, f"ports_{corner}.tsv")
        environment = dict(os.environ, FLOW_TECH=os.path.abspath(args.tech), VIEW_DESIGN=args.design,
                           VIEW_DIR=os.path.abspath(args.views), VIEW_CORNER=corner, VIEW_TABLE=table)
        with open(os.path.join(args.work, f"ports_{corner}.log"), "w") as log:
            status = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", SCRIPT], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(table):
            sys.exit(f"the timer failed at {corner}: {args.work}/ports_{corner}.log")
        references, clock_ports, ports = {}, {}, {}
        with open(table) as rows:
            for row in rows:
                kind, name, *fields = row.rstrip("\n").split("\t")
                if kind == "reference":
                    references[name] = tuple(map(float, fields))
                elif kind == "clock":
                    clock_ports[name] = (fields[0], float(fields[1]), float(fields[2]))
                else:
                    ports[name] = fields
        clock_slew = {source: float(ports[source][1]) for source, _, _ in clock_ports.values()}
        pins, templates = model_pins(parse_liberty(os.path.join(args.views, f"{args.design}_{corner}.lib")), args.design)

        # Each margin is the budget less what the model needs, both counted from the clock arrival at
        # the reference register. The model counts from its clock port and holds no uncertainty.
        worst = {}
        for port, delay in delays.items():
            interface = next((name for name, pattern in INTERFACES if re.match(pattern, port)), None)
            if interface is None or port not in pins:
                continue
            clock = delay["clock"]
            source, port_late, port_early = clock_ports[clock]
            reference_late, reference_early = references.get(delay["reference"], (0.0, 0.0))
            period, setup_uncertainty, hold_uncertainty = (clocks[clock][key] for key in ("period", "setup", "hold"))
            direction, rise_slew, fall_slew, setup_slack, hold_slack = ports[port]
            figures = port_figures(pins[port], templates, {source: clock_slew[source]},
                                   {True: float(rise_slew), False: float(fall_slew)}, loads.get(port, 0.0), derate)
            for (related, key), value in figures.items():
                if related != source:
                    continue
                if key == "setup":
                    budget, used, timer = period - delay["max"] - setup_uncertainty, value + reference_late - port_early, setup_slack
                elif key == "hold":
                    budget, used, timer = delay["min"] - hold_uncertainty, value - (reference_early - port_late), hold_slack
                elif key == "output_max":
                    budget, used, timer = period - delay["max"] - setup_uncertainty, value - (reference_late - port_late), setup_slack
                else:
                    budget, used, timer = delay["min"] - hold_uncertainty, reference_early - port_early - value, hold_slack
                check = {"setup": "input max", "hold": "input min", "output_max": "output max", "output_min": "output min"}[key]
                margin = budget - used
                entry = (interface, check)
                if entry not in worst or margin < worst[entry][2]:
                    worst[entry] = (budget, used, margin, float(timer), port)
        for (interface, check), (budget, used, margin, timer, port) in sorted(worst.items()):
            lines.append(f"{interface:<11} {corner:<6} {check:<11} {budget:8.1f} {used:8.1f} {margin:8.1f} {timer:8.1f}  {port}")
            if margin < 0:
                failures.append(f"{interface} {check} at {corner}: {-margin:.1f} ps over its budget at {port}")
        if not worst:
            failures.append(f"no port of the timing model at {corner} matched an interface")

    lines.append("")
    lines += failures
    lines.append(f"port budgets: {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
