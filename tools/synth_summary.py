#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MACROS = ("fakeram",)
FLOPS = ("DFF", "SDF")


def sections(text):
    found = {}
    name = None
    for line in text.splitlines():
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            found[name] = []
            continue
        row = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if name and row and row.group(3) not in ("cells", "ports"):
            found[name].append((int(row.group(1)), row.group(2), row.group(3)))
    return found


def totals(rows):
    rows = [row for row in rows if row[1] != "-"]
    cells = sum(count for count, area, kind in rows)
    area = sum(float(area) for count, area, kind in rows)
    flops = sum(count for count, area, kind in rows if kind.startswith(FLOPS))
    macros = sum(count for count, area, kind in rows if kind.startswith(MACROS))
    macro_area = sum(float(area) for count, area, kind in rows if kind.startswith(MACROS))
    flavours = {flavour: sum(count for count, area, kind in rows if kind.endswith("_ASAP7_75t_" + flavour))
                for flavour in ("L", "SL", "R")}
    return cells, area, flops, macros, macro_area, flavours


def module_total(name, modules, cache):
    if name in cache:
        return cache[name]
    cells = area = flops = 0
    for count, cell_area, kind in modules.get(name, []):
        if cell_area == "-" and kind in modules:
            sub = module_total(kind, modules, cache)
            cells, area, flops = cells + count * sub[0], area + count * sub[1], flops + count * sub[2]
        elif cell_area != "-":
            cells += count
            area += float(cell_area)
            flops += count if kind.startswith(FLOPS) else 0
    cache[name] = (cells, area, flops)
    return cache[name]


def main():
    out = Path(sys.argv[1])
    flat = sections((out / "cells.txt").read_text())
    rows = next(iter(flat.values()))
    cells, area, flops, macros, macro_area, flavours = totals(rows)
    logic = cells - macros
    print(f"cells {cells} (macros {macros}, standard cells {logic}), flops {flops}")
    print(f"area {area:.1f} um2 (macros {macro_area:.1f}, standard cells {area - macro_area:.1f})")
    shares = ", ".join(f"{flavour} {count} ({100.0 * count / max(logic, 1):.1f}%)" for flavour, count in flavours.items())
    print(f"flavours {shares}")

    log = (out / "synth.log").read_text() if (out / "synth.log").is_file() else ""
    for line in log.splitlines():
        if "FLOW-040" in line or "FLOW-042" in line or "FLOW-046" in line:
            print(line.split("] ", 1)[-1])

    modules = sections((out / "cells_by_module.txt").read_text())
    modules.pop("design hierarchy", None)
    cache = {}
    print(f"{'module':32s} {'cells':>8s} {'area':>10s} {'flops':>7s}")
    for name in sorted(modules, key=lambda name: -module_total(name, modules, cache)[0]):
        total = module_total(name, modules, cache)
        print(f"{name:32s} {total[0]:8d} {total[1]:10.1f} {total[2]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
