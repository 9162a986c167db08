#!/usr/bin/env python3
"""Cell area of each unit in each region of the floorplan, from a placed DEF."""

import argparse
import collections
import pathlib
import re
import sys

import utilization

UNIT = re.compile(r"^(u_[a-z_]+)/")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            placed.append((match.group(1).replace("\\", ""), match.group(2), int(place.group(1)) / units,
                           int(place.group(2)) / units, place.group(3)))
    return die, placed


def regions(core, macros, halo):
    """Named boxes: the strips and channels of the macro row, the bands above and below it."""
    left, bottom, right, top = core
    row = sorted((box for name, box in macros.items() if "stage" not in name), key=lambda box: box[0])
    names = sorted((name for name in macros if "stage" not in name), key=lambda name: macros[name][0])
    pair = sorted((box for name, box in macros.items() if "stage" in name), key=lambda box: box[0])
    row_bottom = min(box[1] for box in row)
    row_top = max(box[3] for box in row)
    boxes = {"south strip": (left, bottom, right, row_bottom)}

    edges = [left] + [x for box in row for x in (box[0], box[2])] + [right]
    labels = ["west strip"] + [f"{a}|{b}" for a, b in zip(names, names[1:])] + ["east strip"]
    for label, x0, x1 in zip(labels, edges[0::2], edges[1::2]):
        if x1 - x0 > 2 * halo:
            boxes[label] = (x0, row_bottom, x1, row_top)

    pair_left, pair_bottom = pair[0][0], min(box[1] for box in pair)
    pair_right, pair_top = pair[-1][2], max(box[3] for box in pair)
    boxes["band west of the pair"] = (left, row_top, pair_left, top)
    boxes["band under the pair"] = (pair_left, row_top, pair_right, pair_bottom)
    boxes["pair channel"] = (pair[0][2], pair_bottom, pair[1][0], pair_top)
    boxes["port strip over the pair"] = (pair_left, pair_top, pair_right, top)
    boxes["band east of the pair"] = (pair_right, row_top, right, top)
    return {name: box for name, box in boxes.items() if box[2] > box[0] and box[3] > box[1]}


def placeable(box, macros, halo):
    """Area of a box less the macros and their halos, by a 0.5 um grid."""
    step = 0.5
    free = 0
    y = box[1] + step / 2
    while y < box[3]:
        x = box[0] + step / 2
        while x < box[2]:
            if not any(m[0] - halo < x < m[2] + halo and m[1] - halo < y < m[3] + halo for m in macros.values()):
                free += 1
            x += step
        y += step
    return free * step * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, _, classes = utilization.read_lefs(utilization.tech_lefs(args.tech))
    die, placed = read_def(args.def_file)
    margin = args.core_margin
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    macros = {}
    for name, master, x, y, orient in placed:
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros[name.split("/")[1]] = (x, y, x + width, y + height)
    if len(macros) != 10:
        sys.exit(f"floorplan_regions.py: {len(macros)} macros in the DEF, not 10")
    boxes = regions(core, macros, args.halo)

    area = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, master, x, y, _ in placed:
        if master not in sizes:
            sys.exit(f"floorplan_regions.py: no LEF for {master}")
        kind = classes[master]
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        region = next((label for label, box in boxes.items()
                       if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]), "elsewhere")
        match = UNIT.match(name)
        area[region][match.group(1) if match else "top level"] += width * height

    lines = [f"{'region':28s} {'box (um)':>30s} {'rows um2':>9s} {'cells um2':>9s} {'fill':>5s}  largest units"]
    for label, box in list(boxes.items()) + [("elsewhere", None)]:
        cells = sum(area[label].values())
        if box is None:
            if cells:
                lines.append(f"{label:28s} {'':>30s} {'':>9s} {cells:9.0f}")
            continue
        room = placeable(box, macros, args.halo)
        units = sorted(area[label].items(), key=lambda item: -item[1])[:4]
        shown = ", ".join(f"{unit[2:] if unit.startswith('u_') else unit} {value:.0f}" for unit, value in units)
        corners = f"{box[0]:.1f},{box[1]:.1f} {box[2]:.1f},{box[3]:.1f}"
        fill = f"{100 * cells / room:4.0f}%" if room else "  -"
        lines.append(f"{label:28s} {corners:>30s} {room:9.0f} {cells:9.0f} {fill:>5s}  {shown}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
