#!/usr/bin/env python3
"""Write the place_pin commands of every port, edge by edge, from the port list of a DEF."""

import argparse
import re
import sys

PIN_SPACING = 0.192  # four M4 or M5 tracks


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    ports = re.findall(r"^\s*- (\S+) \+ NET \S+", pins_section, re.M)
    return die, ports


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def spread(names, start, end):
    """Even positions for names between start and end, in the given order."""
    step = (end - start) / len(names)
    if step < PIN_SPACING:
        sys.exit(f"pins.py: {len(names)} pins do not fit between {start:.1f} and {end:.1f} um")
    return {name: start + step * (i + 0.5) for i, name in enumerate(names)}


def separate(positions, low, high):
    """Push pins apart along one edge to at least PIN_SPACING, keeping their order."""
    names = sorted(positions, key=lambda n: positions[n])
    placed = {}
    last = low - PIN_SPACING
    for name in names:
        placed[name] = max(positions[name], last + PIN_SPACING)
        last = placed[name]
    if last > high:
        sys.exit("pins.py: the south edge is too full")
    return placed


def group(ports, *prefixes):
    chosen = [p for p in ports if any(p == prefix or p.startswith(prefix) for prefix in prefixes)]
    return sorted(chosen, key=lambda p: (prefixes.index(next(x for x in prefixes if p == x or p.startswith(x))), bus_key(p)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--north-span", type=float, nargs=2, required=True,
                        help="x span of the north edge that the AXI pins take, over the staging pair")
    parser.add_argument("--west-span", type=float, nargs=2,
                        help="y span of the west edge that the rasterizer pins take; the middle 40% of the edge if not given")
    parser.add_argument("--horizontal-layer", required=True)
    parser.add_argument("--vertical-layer", required=True)
    parser.add_argument("--corner-offset", type=float, required=True)
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--ring-chain", type=int, required=True)
    args = parser.parse_args()

    (die_left, die_bottom, die_right, die_top), ports = read_def(args.def_file)
    margin = args.core_margin
    core_left, core_bottom = die_left + margin, die_bottom + margin
    core_right, core_top = die_right - margin, die_top - margin
    width, height = core_right - core_left, core_top - core_bottom

    # WEST: rasterizer
    # The handshake stands in the middle of the bus, so that the skid buffer's load enable reaches
    # both ends equally, and the bus takes the middle of the edge, beside the input stage.
    west_data = group(ports, "rast_x", "rast_y", "rast_coverage", "rast_prim", "rast_depth")
    half = len(west_data) // 2
    west = west_data[:half] + group(ports, "rast_valid", "rast_ready") + west_data[half:]
    if args.west_span:
        west_y = spread(west, *args.west_span)
    else:
        west_y = spread(west, core_bottom + 0.3 * height, core_top - 0.3 * height)

    # EAST: shader dispatch
    east = group(ports, "disp_valid", "disp_ready", "disp_x", "disp_y", "disp_coverage", "disp_prim")
    east_y = spread(east, core_bottom + 0.3 * height, core_top - 0.3 * height)

    # NORTH: AXI, read data over the fill buffer and write data over the eviction buffer
    north = group(ports, "axi_ar", "axi_r", "axi_aw", "axi_w", "axi_b")
    north_x = spread(north, *args.north_span)

    # SOUTH: clock and reset at the corner, ring, test
    ring_chain = (f"scan_in[{args.ring_chain}]", f"scan_out[{args.ring_chain}]")
    ring = group(ports, "clk_ring", "rst_ring_n", "ring_in", "ring_out") + list(ring_chain)
    south_x = spread(ring, core_left + 0.2 * width, core_left + 0.2 * width + 0.55 * len(ring))
    south_x.update(spread(["scan_en", "test_mode"], core_left + 0.45 * width, core_left + 0.45 * width + 1.0))

    # Chain i runs up and down the i-th slice of the core, so its pins sit under that slice.
    for chain in range(args.scan_chains):
        centre = core_left + (chain + 0.5) * width / args.scan_chains
        south_x[f"scan_in[{chain}]"] = centre - 0.5
        south_x[f"scan_out[{chain}]"] = centre + 0.5
    south_x = separate(south_x, core_left + args.corner_offset + 2 * PIN_SPACING, core_right)
    corner = {"clk": core_left + args.corner_offset, "rst_n": core_left + args.corner_offset + PIN_SPACING}

    placed = set(west_y) | set(east_y) | set(north_x) | set(south_x) | set(corner)
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"pins.py: no edge for {', '.join(missing)}")

    h, v = args.horizontal_layer, args.vertical_layer
    lines = []
    for name, y in west_y.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {h} -location {{{die_left:.3f} {y:.3f}}} -force_to_die_boundary")
    for name, y in east_y.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {h} -location {{{die_right:.3f} {y:.3f}}} -force_to_die_boundary")
    for name, x in north_x.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {v} -location {{{x:.3f} {die_top:.3f}}} -force_to_die_boundary")
    for name, x in list(corner.items()) + list(south_x.items()):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {v} -location {{{x:.3f} {die_bottom:.3f}}} -force_to_die_boundary")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
