#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = ["LVT", "SLVT", "RVT"]          # LVT is the base flavour, SLVT and RVT are mixed in
SUFFIX = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
SIGNAL_LAYERS = ("M1", "M7")               # M1 carries pins and rails, routing starts on M2
CLOCK_LAYERS = ("M4", "M7")
POWER_LAYERS = ("M8", "M9")


class SetupError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# KIT LOCATIONS

def kit_paths():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise SetupError("FLOW_HOME and PDK_ROOT must both be set")
    platform = Path(flow_home) / "platforms" / "asap7"
    pdk = Path(pdk_root) / "asap7"
    for folder in (platform / "lib" / "NLDM", platform / "lef", pdk / "netlist"):
        if not folder.is_dir():
            raise SetupError(f"kit folder missing: {folder}")
    return platform, pdk


def library_dates(platform):
    """Dates of each library group as the platform names them, so a second copy of a file is never picked."""
    text = (platform / "config.mk").read_text()
    dates = {}
    for group, date, suffix in re.findall(r"asap7sc7p5t_(\w+?)_PLACEHOLDERVT_[A-Z]{2}_nldm_(\d+)\.(lib(?:\.gz)?)", text):
        dates[group] = (date, suffix)
    missing = [group for group in GROUPS if group not in dates]
    if missing:
        raise SetupError(f"platform names no NLDM library for {missing}")
    return dates


def library_sets(platform):
    folder = platform / "lib" / "NLDM"
    dates = library_dates(platform)
    sets = {}
    for corner in CORNERS:
        files = []
        for flavour in FLAVOURS:
            for group in GROUPS:
                date, suffix = dates[group]
                path = folder / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.{suffix}"
                if not path.is_file():
                    raise SetupError(f"library missing: {path}")
                files.append(path)
        sets[corner] = files
    return sets


# LIBERTY AND LEF CONTENTS

def liberty_cells(path):
    """Cell name -> (area, output pins, barred by the library)."""
    text = read_text(path)
    header = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text), re.search(r"\bnom_temperature\s*:\s*(-?[\d.]+)", text)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        barred = re.search(r"\bdont_use\s*:\s*true", body) is not None
        outputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*output", body):
            outputs.append(pin.group(1))
        cells[name] = (float(area.group(1)) if area else 0.0, outputs, barred)
    conditions = tuple(float(match.group(1)) if match else None for match in header)
    return cells, conditions


def lef_macros(path):
    macros = {}
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
        macros[match.group(1)] = kind.group(1) if kind else ""
    return macros


def lef_layers(path):
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.S | re.M):
        body = match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) != "ROUTING":
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        pitch = [float(value) for value in re.search(r"\bPITCH\s+([\d.]+(?:\s+[\d.]+)?)\s*;", body).group(1).split()]
        layers[match.group(1)] = (direction, pitch)
    return layers


# CELL LISTS

def read_table(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["list", "cells", "flavours", "reason"]:
        raise SetupError(f"{path}: first line must name the columns list, cells, flavours, reason")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise SetupError(f"{path}:{number}: needs four tab-separated fields, each filled")
        rows.append(dict(zip(["list", "cells", "flavours", "reason"], fields), line=number))
    return rows


def expand(row, known, flavours_in_use):
    flavours = flavours_in_use if row["flavours"] == "all" else [
        flavour for flavour in FLAVOURS if SUFFIX[flavour] in row["flavours"].split()]
    if not flavours:
        raise SetupError(f"cells.tsv:{row['line']}: unknown flavours '{row['flavours']}'")
    found = []
    for flavour in flavours:
        tail = f"_ASAP7_75t_{SUFFIX[flavour]}"
        names = sorted(name for name in known if name.endswith(tail)
                       and fnmatch.fnmatchcase(name[: -len(tail)], row["cells"]))
        if not names:
            raise SetupError(f"cells.tsv:{row['line']}: '{row['cells']}' matches no {flavour} cell of the kit")
        found.extend(names)
    return found


def build(out):
    platform, pdk = kit_paths()
    sets = library_sets(platform)

    # Every corner and flavour must hold the same cells.
    cells_by_corner = {}
    conditions = {}
    kit_barred = set()
    for corner, files in sets.items():
        cells = {}
        for path in files:
            found, condition = liberty_cells(path)
            cells.update(found)
            kit_barred.update(name for name, (_, _, barred) in found.items() if barred)
            conditions.setdefault(corner, condition)
        cells_by_corner[corner] = cells
    names = set(cells_by_corner["SS"])
    for corner in CORNERS[1:]:
        if set(cells_by_corner[corner]) != names:
            difference = sorted(set(cells_by_corner[corner]) ^ names)[:5]
            raise SetupError(f"{corner} and SS libraries hold different cells, for example {difference}")
    logic = cells_by_corner["SS"]

    lef_folder = platform / "lef"
    tech_lef = lef_folder / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_folder / f"asap7sc7p5t_28_{SUFFIX[flavour]}_1x_220121a.lef" for flavour in FLAVOURS]
    for path in [tech_lef] + cell_lefs:
        if not path.is_file():
            raise SetupError(f"LEF missing: {path}")
    physical = {}
    for path in cell_lefs:
        physical.update(lef_macros(path))
    for name in names:
        if name not in physical:
            raise SetupError(f"{name} has Liberty but no LEF")

    rows = read_table(Path(__file__).with_name("cells.tsv"))
    lists = {}
    reasons = {}
    macros = []
    for row in rows:
        if row["list"] == "macro":
            macros.append(row["cells"])
            continue
        known = physical if row["list"] in ("fill", "tap") else names
        for name in expand(row, known, FLAVOURS):
            lists.setdefault(row["list"], []).append(name)
            reasons[(row["list"], name)] = row["reason"]

    for name in sorted(kit_barred):
        lists.setdefault("dont_use", []).append(name)
        reasons[("dont_use", name)] = "barred by the kit's Liberty"
    dont_use = sorted(set(lists["dont_use"]))
    synthesis_dont_use = sorted(set(dont_use) | set(lists["synthesis"]))

    # Cells that a list puts to use must not be barred.
    for name_of_list in ("clock_buffer", "clock_gate", "hold_buffer", "tie_high", "tie_low"):
        for name in lists[name_of_list]:
            if name in dont_use:
                raise SetupError(f"{name} is in {name_of_list} and also barred")
            if name in kit_barred:
                raise SetupError(f"{name} is in {name_of_list} but the kit's Liberty bars it")
    for name in ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1"):
        if any(f"{name}_ASAP7_75t_{SUFFIX[flavour]}" in dont_use for flavour in FLAVOURS):
            raise SetupError(f"{name} must stay usable: registers map to DFFHQN and are swapped for SDFH")

    ties = {}
    for kind in ("tie_high", "tie_low"):
        if len(lists[kind]) != 1:
            raise SetupError(f"{kind} must name exactly one cell")
        cell = lists[kind][0]
        outputs = logic[cell][1]
        if len(outputs) != 1:
            raise SetupError(f"{cell} must have one output pin, has {outputs}")
        ties[kind] = (cell, outputs[0])

    macro_libs, macro_lefs = [], []
    for macro in macros:
        lib = platform / "lib" / "NLDM" / f"{macro}.lib"
        lef = lef_folder / f"{macro}.lef"
        for path in (lib, lef):
            if not path.is_file():
                raise SetupError(f"macro view missing: {path}")
        if macro not in liberty_cells(lib)[0]:
            raise SetupError(f"{lib} does not define {macro}")
        macro_libs.append(lib)
        macro_lefs.append(lef)

    # LAYERS AND TRACKS
    layers = lef_layers(tech_lef)
    metal = [name for name in layers if re.fullmatch(r"M\d", name)]
    for name in SIGNAL_LAYERS + CLOCK_LAYERS + POWER_LAYERS:
        if name not in layers:
            raise SetupError(f"technology LEF has no routing layer {name}")
    tracks = []
    for line in (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines():
        match = re.match(r"\s*make_tracks\s+(\S+)\s+-x_offset\s+\S+\s+-x_pitch\s+(\S+)\s+-y_offset\s+\S+\s+-y_pitch\s+(\S+)", line)
        if not match or match.group(1) not in metal:
            continue
        layer, x_pitch, y_pitch = match.group(1), float(match.group(2)), float(match.group(3))
        direction, pitch = layers[layer]
        least = min(pitch)
        across = x_pitch if direction == "VERTICAL" else y_pitch
        if across + 1e-9 < least:
            raise SetupError(f"kit track pitch {across} on {layer} is finer than its LEF pitch {least}")
        tracks.append(line.strip())
    for name in metal:
        if not any(line.split()[1] == name for line in tracks):
            raise SetupError(f"the platform gives {name} no tracks")

    # VIEWS FOR LAYOUT AND CHECKS
    gds = [platform / "gds" / f"asap7sc7p5t_28_{SUFFIX[flavour]}_220121a.gds" for flavour in FLAVOURS]
    cdl = [pdk / "netlist" / f"asap7sc7p5t_28_{SUFFIX[flavour]}.cdl" for flavour in FLAVOURS]
    for path in gds + cdl:
        if not path.is_file():
            raise SetupError(f"view missing: {path}")

    # OUTPUT
    files = {}
    values = {
        "TECH_LIBS_SS": sets["SS"], "TECH_LIBS_TT": sets["TT"], "TECH_LIBS_FF": sets["FF"],
        "TECH_MACRO_LIBS": macro_libs, "TECH_LEF": [tech_lef], "TECH_CELL_LEFS": cell_lefs,
        "TECH_MACRO_LEFS": macro_lefs, "TECH_GDS": gds, "TECH_CDL": cdl,
        "TECH_MACROS": macros,
        "TECH_DONT_USE": dont_use, "TECH_SYNTH_DONT_USE": synthesis_dont_use,
        "TECH_CLOCK_BUFFERS": lists["clock_buffer"], "TECH_CLOCK_GATES": lists["clock_gate"],
        "TECH_HOLD_BUFFERS": lists["hold_buffer"],
        "TECH_TIE_HIGH": list(ties["tie_high"]), "TECH_TIE_LOW": list(ties["tie_low"]),
        "TECH_FILL_CELLS": lists["fill"], "TECH_TAP_CELL": lists["tap"],
        "TECH_SIGNAL_LAYERS": list(SIGNAL_LAYERS), "TECH_MIN_ROUTING_LAYER": ["M2"],
        "TECH_MAX_ROUTING_LAYER": [SIGNAL_LAYERS[1]], "TECH_MIN_CLK_ROUTING_LAYER": [CLOCK_LAYERS[0]],
        "TECH_POWER_LAYERS": list(POWER_LAYERS),
    }
    for corner in CORNERS:
        voltage, temperature = conditions[corner]
        values[f"TECH_VOLTAGE_{corner}"] = [f"{voltage:g}"]
        values[f"TECH_TEMPERATURE_{corner}"] = [f"{temperature:g}"]

    make_lines = [f"{name} := {' '.join(str(item) for item in items)}" for name, items in values.items()]
    files["tech.mk"] = "\n".join(make_lines) + "\n"
    tcl_lines = [f"set {name} [list {' '.join(tcl_word(item) for item in items)}]" for name, items in values.items()]
    files["tech.tcl"] = "\n".join(tcl_lines) + "\n"
    files["tracks.tcl"] = "\n".join(tracks) + "\n"
    files["layers.tcl"] = (
        f"set_routing_layers -signal M2-{SIGNAL_LAYERS[1]} -clock {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}\n")
    for name_of_list, file_name in (("dont_use", "dont_use.tsv"), ("synthesis", "dont_use_synthesis.tsv"),
                                     ("clock_buffer", "clock_buffers.tsv"), ("clock_gate", "clock_gates.tsv"),
                                     ("hold_buffer", "hold_buffers.tsv"), ("fill", "fill_cells.tsv")):
        entries = sorted(set(lists[name_of_list]))
        files[file_name] = "".join(f"{name}\t{reasons[(name_of_list, name)]}\n" for name in entries)

    out.mkdir(parents=True, exist_ok=True)
    changed = []
    for name, text in files.items():
        path = out / name
        if path.is_file() and path.read_text() == text:
            continue
        temporary = path.with_suffix(path.suffix + ".new")
        temporary.write_text(text)
        temporary.replace(path)
        changed.append(name)
    print(f"technology set-up in {out}: {len(names)} logic cells in {len(FLAVOURS)} flavours, "
          f"{len(dont_use)} barred, {len(synthesis_dont_use)} barred in synthesis, "
          f"{len(lists['hold_buffer'])} hold buffers, {len(macros)} macros; "
          f"{'rewrote ' + ', '.join(changed) if changed else 'unchanged'}")


def tcl_word(item):
    text = str(item)
    return "{" + text + "}" if re.search(r"[\s$\[\]{}\"\\;]", text) else text


def main():
    parser = argparse.ArgumentParser(description="Derive the technology set-up from the installed ASAP7 kit.")
    parser.add_argument("--out", default="build/tech", help="output folder")
    arguments = parser.parse_args()
    try:
        build(Path(arguments.out))
    except SetupError as error:
        print(f"tech/setup.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
