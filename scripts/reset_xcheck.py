#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/harness/reset_xcheck_tb.sv"
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
KIT_MODEL_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PASS_LINE = "XCHECK PASS"

# The kit's flops and latches drive their outputs with no delay once specify blocks are off, and a
# simulator may then let a flop behind a deep buffer chain or a clock gate capture the value that a
# flop nearer the clock root drives in the same edge. The copies delay every flop and latch output
# by 10 ps, well inside any clock period, so that every capture sees the old value.
CLOCK_TO_OUTPUT = "#0.01"


# CELL MODELS FOR A NETLIST
def netlist_cells(paths):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    used = set()
    defined = set()
    unconnected = set()
    connected = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = instance.match(line)
                if not match or match.group(1) in keywords:
                    if line.startswith("module"):
                        defined.add(re.match(r"module\s+([\w$]+)", line).group(1))
                    continue
                cell = match.group(1)
                used.add(cell)
                (unconnected if match.group(3) else connected).add(cell)
    return used - defined, unconnected - connected


def cell_models(netlists, work):
    """Copies of the kit's models for each threshold voltage in the netlists, and empty modules for
    cells without a model or connections (taps)."""
    kit_files = sorted(KIT_MODEL_DIR.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        raise RuntimeError(f"no cell models in {KIT_MODEL_DIR}")
    used, physical = netlist_cells(netlists)
    flavours = sorted({match.group(1) for cell in used for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})

    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    modelled = set()
    for kit_file in kit_files:
        text = kit_file.read_text()
        if kit_file.name == KIT_SEQUENTIAL:
            text, count = re.subn(r"^(\s*buf) (\(\s*QN?\s*,\s*int_fwire_IQN?\s*\))", rf"\1 {CLOCK_TO_OUTPUT} \2", text, flags=re.M)
            if count == 0:
                raise RuntimeError(f"no flop outputs found to delay in {kit_file}")
        for flavour in flavours:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            modelled.update(re.findall(r"^module\s+(\w+)", copy, flags=re.M))
            path = folder / f"{flavour}_{kit_file.name}"
            path.write_text(copy)
            files.append(path)

    macros = {re.search(r"^module\s+(\w+)", model.read_text(), flags=re.M).group(1) for model in MACRO_MODELS}
    missing = used - modelled - macros
    stubs = sorted(missing & physical)
    if missing - physical:
        raise RuntimeError("no model for cells: " + " ".join(sorted(missing - physical)))
    if stubs:
        path = folder / "physical_only.v"
        path.write_text("".join(f"module {cell};\nendmodule\n" for cell in stubs))
        files.append(path)
    return files


# SIMULATOR
def run_simulator(command, file_list, log_path, timeout):
    """Runs the simulator command with the file list added. Returns its exit code and its output,
    or None for the code if it ran out of time or could not start."""
    arguments = shlex.split(command) + ["-f", str(file_list)]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = None
                print(f"simulator ran past {timeout:.0f} s")
    except OSError as error:
        code = None
        print(f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    output = log_path.read_text(errors="replace") if log_path.exists() else ""
    return code, output, seconds


def write_file_list(path, sources, libraries):
    lines = [str(source) for source in sources] + [f"-v {library}" for library in libraries]
    path.write_text("\n".join(lines) + "\n")


def default_rtl():
    return sorted((ROOT / "rtl").glob("*.sv"))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs of zrop.")
    parser.add_argument("--simulator", default=os.environ.get("RESET_XCHECK_SIM"),
                        help="simulator command; the file list is added as -f LIST (default: $RESET_XCHECK_SIM)")
    parser.add_argument("--netlist", type=pathlib.Path, help="gate-level netlist of zrop in place of the RTL")
    parser.add_argument("--rtl", type=pathlib.Path, nargs="+", help="RTL files (default: rtl/*.sv)")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/reset_xcheck")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds")
    args = parser.parse_args()

    if not args.simulator:
        print("FAIL no simulator command (--simulator or RESET_XCHECK_SIM)")
        return 1
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        if args.netlist:
            if not args.netlist.is_file():
                raise RuntimeError(f"no netlist {args.netlist}")
            design = f"netlist {args.netlist}"
            sources = [args.netlist.resolve()] + MACRO_MODELS + [HARNESS]
            libraries = cell_models([args.netlist], args.work)
        else:
            rtl = args.rtl or default_rtl()
            if not rtl:
                raise RuntimeError("no RTL files")
            design = f"RTL ({len(rtl)} files)"
            sources = [path.resolve() for path in rtl] + MACRO_MODELS + [HARNESS]
            libraries = [KIT_MODEL_DIR / KIT_SEQUENTIAL]
        for path in sources + libraries:
            if not pathlib.Path(path).is_file():
                raise RuntimeError(f"missing file {path}")
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1

    file_list = args.work / "files.f"
    write_file_list(file_list, sources, libraries)
    log_path = args.work / "sim.log"
    code, output, seconds = run_simulator(args.simulator, file_list, log_path, args.timeout)

    # VERDICT
    faults = []
    faults += [line[line.index("UNKNOWN "):].strip() for line in output.splitlines() if "UNKNOWN " in line]
    for line in output.splitlines():
        if re.search(r"(unknown in \d+ of \d+ cycles|rast_ready first high|checked \d+ control outputs)", line):
            print(line.strip())
    if code is None:
        faults.append("simulator did not finish")
    elif code != 0:
        faults.append(f"simulator exit code {code}")
    if PASS_LINE not in output:
        faults.append("run did not reach its end" if "XCHECK FAIL" not in output else "harness reported a failure")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"reset X check on {design}: {'PASS' if not faults else 'FAIL'} in {seconds:.1f} s (log {log_path})")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
