#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = ("register", "macro_read", "macro_write")
MACRO_TERMS = {"macro_read": "guard_macro_read", "macro_write": "guard_macro_write"}


def setting(path, name):
    with open(path) as settings:
        match = re.search(rf"^set {name} ([0-9.]+)", settings.read(), re.M)
    if not match:
        sys.exit(f"{path} sets no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="endpoint table of the guard script")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = {kind: [] for kind in CLASSES}
    with open(args.table) as table:
        next(table)
        for line in table:
            name, kind, nominal, slow, loss = line.rstrip("\n").split("\t")
            rows[kind].append((float(slow), float(nominal), name))
    if not any(rows.values()):
        sys.exit(f"{args.table} has no endpoints")

    factor = setting(args.settings, "guard_wire_factor")
    miller = setting(args.settings, "guard_miller_factor")
    lines = [
        f"{args.layout}",
        f"setup at SS, func mode, every R and C x{factor:g}, coupling x{miller:g}",
        "",
        f"{'class':<12} {'endpoints':>9} {'nominal':>9} {'slow':>9} {'below 0':>8} {'macro term':>10} {'with it':>9} {'below 0':>8}",
    ]
    for kind in CLASSES:
        ends = sorted(rows[kind])
        if not ends:
            lines.append(f"{kind:<12} {0:>9}")
            continue
        below = sum(1 for slow, _, _ in ends if slow < 0)
        nominal = min(row[1] for row in ends)
        line = f"{kind:<12} {len(ends):>9} {nominal:>9.1f} {ends[0][0]:>9.1f} {below:>8}"
        if kind in MACRO_TERMS:
            term = setting(args.settings, MACRO_TERMS[kind])
            with_term = sum(1 for slow, _, _ in ends if slow - term < 0)
            line += f" {term:>10.1f} {ends[0][0] - term:>9.1f} {with_term:>8}"
        lines.append(line)
        lines.append(f"{'':<12} worst on slow wires: {ends[0][2]}")
    everything = [row for kind in CLASSES for row in rows[kind]]
    lines.append("")
    lines.append(f"all endpoints: {len(everything)}, worst {min(everything)[0]:.1f} ps, "
                 f"{sum(1 for row in everything if row[0] < 0)} below zero on slow wires")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
