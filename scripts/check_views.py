import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

import klayout.db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def kit_files(tech):
    """Lists of the technology set-up, by variable name."""
    lists = {}
    with open(tech) as settings:
        for line in settings:
            found = re.match(r"set (TECH_\w+) \[list (.*)\]$", line.strip())
            if found:
                lists[found.group(1)] = found.group(2).split()
    return lists


def tolerated_messages(kit):
    # The kit's ASAP7 libraries put timing groups on the output pins of a few cells, which the timer
    # passes by. The kit's own flow suppresses this message, and it is accepted only from those files.
    libraries = sorted({lib for name, files in kit.items() if name.startswith("TECH_LIBS_") for lib in files})
    return [(re.compile(rf"^Warning 1212: ({'|'.join(map(re.escape, libraries))}) line \d+, timing group from output port\.$"),
             "timing groups on output pins in the kit's own libraries")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_session(tool, load, settings, work, log_name):
    environment = dict(os.environ, VIEW_LOAD=load, VIEW_WORK=work, **settings)
    command = [tool, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, log_name), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def scan_behind_held_gates(lines, at):
    """True where the unconstrained endpoints listed after line at are all scan or data inputs of
    registers or scan outputs, and the session held clock gates open: scan paths launched behind those
    gates, and data inputs whose port budget counts from a register behind one. With scan_en held at 1
    every register takes its scan input, so a data input carries nothing in that mode."""
    held = next((int(found.group(1)) for line in lines
                 for found in [re.match(r"clock gates held open by case analysis: (\d+)", line)] if found), 0)
    count = int(re.search(r"There are (\d+) unconstrained endpoints", lines[at]).group(1))
    listed = []
    for line in lines[at + 1:]:
        if not line.startswith("  "):
            break
        listed.append(line.strip())
    return held > 0 and len(listed) == count and all(re.fullmatch(r"\S+/(SI|D)|scan_out\[\d+\]", name) for name in listed)


def judge(name, status, lines, tolerated, expected):
    """Faults of one session: its exit status, every warning or error not tolerated, a missing summary."""
    faults = []
    counts = {}
    if status != 0:
        faults.append(f"{name}: exit status {status}")
    for at, line in enumerate(lines):
        if not MESSAGE.search(line):
            continue
        reason = next((why for pattern, why in tolerated if pattern.match(line)), None)
        # In scan shift the test enable holds every clock gate open, and the open timer then passes no
        # clock edge through them, so the scan paths that start behind a gate are not timed here.
        # Sign-off times them; any other unconstrained endpoint fails.
        if not reason and "unconstrained endpoints" in line and scan_behind_held_gates(lines, at):
            reason = "scan paths behind clock gates that the test enable holds open, and data inputs in shift"
        if reason:
            counts[reason] = counts.get(reason, 0) + 1
        else:
            faults.append(f"{name}: {line}")
    if not any(line.startswith(expected) for line in lines):
        faults.append(f"{name}: no line starting '{expected}'")
    return faults, counts


def port_names(path, drop_buses=False):
    if not os.path.isfile(path):
        return None
    with open(path) as names:
        ports = {line.strip() for line in names if line.strip()}
    if drop_buses:
        ports = {port for port in ports if not any(other.startswith(port + "[") for other in ports)}
    return ports


def load_gds(path, design, width, height):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [design]:
        faults.append(f"gds: top cells {tops}, expected {design} alone")
        return f"gds {os.path.basename(path)}: top cells {tops}", faults
    box = layout.top_cell().dbbox()
    summary = (f"gds {os.path.basename(path)}: top cell {design}, {layout.cells()} cells, "
               f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        faults.append(f"gds: extent reaches outside the abstract's {width:.3f} x {height:.3f} um")
    return summary, faults


def main():
    parser = argparse.ArgumentParser(description="Loads every hand-off view once, as integration reads it.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="technology set-up, for the kit's LEF and Liberty")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    kit = kit_files(args.tech)
    tolerated = tolerated_messages(kit)
    common = {"FLOW_TECH": os.path.abspath(args.tech), "VIEW_DESIGN": args.design,
              "VIEW_DIR": os.path.abspath(args.views)}
    design = args.design

    # VIEWS AND THEIR SESSIONS
    # The netlist is read in the parasitics and constraints sessions, the GDS here.
    views = [("gds", f"{design}.gds", "-", None),
             ("lef", f"{design}.lef", "-", ("openroad", "lef", {}))]
    views += [("liberty", f"{design}_{corner}.lib", corner, ("sta", "liberty", {"VIEW_CORNER": corner}))
              for corner in args.corners]
    views += [("netlist", f"{design}.v", "-", None)]
    views += [("spef", f"{design}_{corner}.spef", corner, ("sta", "spef", {"VIEW_CORNER": corner}))
              for corner in args.corners]
    views += [("sdc", f"{design}_{mode}.sdc", mode, ("sta", "sdc", {"VIEW_MODE": mode}))
              for mode in args.modes]
    missing = [file for _, file, _, _ in views if not os.path.isfile(os.path.join(args.views, file))]
    if missing:
        sys.exit(f"views missing in {args.views}: {' '.join(missing)}")

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for kind, file, which, session in views:
            if session:
                tool, load, settings = session
                work = os.path.join(args.work, kind if which == "-" else f"{kind}_{which}")
                os.makedirs(work, exist_ok=True)
                sessions[file] = (work, pool.submit(run_session, tool, load, dict(common, **settings), work, "load.log"))

    # JUDGEMENT
    faults = []
    tolerated_counts = {}
    summaries = {}
    for kind, file, which, session in views:
        if not session:
            continue
        work, future = sessions[file]
        status, lines = future.result()
        expected = {"lef": "lef ", "liberty": "liberty ", "spef": "netlist ", "sdc": "sdc "}[kind]
        found, counts = judge(file, status, lines, tolerated, expected)
        faults += found
        for reason, count in counts.items():
            tolerated_counts[reason] = tolerated_counts.get(reason, 0) + count
        summaries[file] = [line for line in lines if re.match(r"(lef|liberty|netlist|sdc|Found|unannotated|clock gates) ", line)
                           or "unconstrained endpoints" in line]

    # The abstract, the timing models and the netlist must name the same ports.
    lef_work = sessions[f"{design}.lef"][0]
    lef_ports = port_names(os.path.join(lef_work, "lef.ports"))
    for kind, file, which, session in views:
        if kind == "liberty":
            compared = port_names(os.path.join(sessions[file][0], f"liberty_{which}.ports"), drop_buses=True)
        elif kind in ("spef", "sdc"):
            compared = port_names(os.path.join(sessions[file][0], "netlist.ports"))
        else:
            continue
        if lef_ports is None or compared is None:
            faults.append(f"{file}: no port list to compare")
        elif compared != lef_ports:
            faults.append(f"{file}: {len(compared - lef_ports)} ports not in the abstract, "
                          f"{len(lef_ports - compared)} of its pins missing")

    size_file = os.path.join(lef_work, "lef.size")
    if os.path.isfile(size_file):
        with open(size_file) as size:
            width, height = map(float, size.read().split())
        gds_summary, gds_faults = load_gds(os.path.join(args.views, f"{design}.gds"), design, width, height)
        summaries[f"{design}.gds"] = [gds_summary]
        faults += gds_faults
    else:
        faults.append(f"{design}.gds: no outline from the abstract to compare")

    # REPORT
    rows = [f"{kind:<8} {file:<18} {which:<6} {sha256(os.path.join(args.views, file))}" for kind, file, which, _ in views]
    lines = [f"views in {os.path.abspath(args.views)}", "",
             f"{'view':<8} {'file':<18} {'for':<6} sha256"] + rows + [""]
    for kind, file, which, _ in views:
        if summaries.get(file):
            lines += [f"{file}"] + [f"  {line}" for line in summaries[file]]
    lines.append("")
    for reason, count in tolerated_counts.items():
        lines.append(f"tolerated: {count} x {reason}")
    # Each file's first few faults are listed; a broken view can print thousands.
    shown = {}
    for fault in faults:
        file = fault.split(":")[0]
        shown[file] = shown.get(file, 0) + 1
        if shown[file] <= 5:
            lines.append(f"FAIL {fault}")
    lines += [f"FAIL {file}: {count - 5} more faults in its log" for file, count in shown.items() if count > 5]
    lines.append(f"view load check: {'FAIL' if faults else 'PASS'}, {len(views)} views, {len(faults)} faults")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
