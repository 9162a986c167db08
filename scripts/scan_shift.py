#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import random
import re
import sys

from reset_xcheck import KIT_MODEL_DIR, MACRO_MODELS, ROOT, cell_models, run_simulator, write_file_list

HARNESS = ROOT / "tests/harness/scan_shift_tb.sv"
CHAINS = 16
PASS_LINE = "SCAN PASS"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


# CHAIN FILE
def read_chains(path):
    data = json.loads(pathlib.Path(path).read_text())
    chains = {}
    for entry in data["chains"]:
        index = int(entry["index"])
        if index in chains:
            raise ValueError(f"chain {index} is listed twice")
        flops = [str(name) for name in entry["flops"]]
        if int(entry["length"]) != len(flops):
            raise ValueError(f"chain {index} gives length {entry['length']} but lists {len(flops)} flops")
        if entry["scan_in"] != f"scan_in[{index}]" or entry["scan_out"] != f"scan_out[{index}]":
            raise ValueError(f"chain {index} runs from {entry['scan_in']} to {entry['scan_out']}")
        chains[index] = {"clock": entry["clock"], "flops": flops}
    missing = sorted(set(range(CHAINS)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if missing or extra:
        raise ValueError(f"chains missing {missing}, unexpected {extra}")
    return chains, bool(data.get("inverting_flops", False))


# NETLIST
def output_pins():
    """Output pins of every cell of the kit, by cell name without its threshold suffix."""
    outputs = {}
    for path in KIT_MODEL_DIR.glob("asap7sc7p5t_*_RVT_*.v"):
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\([^;]*\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
                pins.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = pins
    if not outputs:
        raise ValueError(f"no cell models in {KIT_MODEL_DIR}")
    return outputs


def net_name(tokens, position):
    """A plain net at tokens[position] (name or name[bit]); returns the name and the next position,
    or None for anything else (constants, concatenations, part selects)."""
    token = tokens[position]
    if token.startswith("\\"):
        name = token[1:]
    elif re.match(r"[A-Za-z_]", token):
        name = token
    else:
        return None, position
    position += 1
    if tokens[position] == "[" and tokens[position + 2] == "]":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def ports(tokens):
    """Bits named by the body of a port declaration, such as [15:0] scan_in."""
    names = []
    bits = [None]
    position = 0
    while position < len(tokens):
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            bits = range(min(high, low), max(high, low) + 1)
            position += 5
        elif tokens[position] == ",":
            position += 1
        else:
            name = tokens[position].lstrip("\\")
            names += [name if bit is None else f"{name}[{bit}]" for bit in bits]
            position += 1
    return names


class Netlist:
    def __init__(self, path, top):
        text = COMMENT.sub("", pathlib.Path(path).read_text())
        modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
        if modules != [top]:
            raise ValueError(f"{path} must hold the flat module {top} alone, it defines {len(modules)} modules")
        tokens = TOKEN.findall(text)
        self.parent = {}
        self.instances = {}
        self.drivers = {}
        self.inputs = set()
        outputs = output_pins()

        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "input":
                end = tokens.index(";", position)
                self.inputs.update(ports(tokens[position + 1:end]))
                position = end + 1
            elif word in ("module", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                position += 1
            elif word == "assign":
                left, after = net_name(tokens, position + 1)
                right, end = net_name(tokens, after + 1) if tokens[after] == "=" else (None, after)
                if left and right and tokens[end] == ";":
                    self.join(left, right)
                position = tokens.index(";", position) + 1
            else:
                position = self.read_instance(tokens, position, outputs)

        joined = {}
        for net, drivers in self.drivers.items():
            joined.setdefault(self.find(net), []).extend(drivers)
        self.drivers = joined

    def read_instance(self, tokens, position, outputs):
        cell = tokens[position]
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            raise ValueError(f"cannot read the statement at {cell} {name}")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"instance {name} connects by order")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            net, after = net_name(tokens, position)
            if net and tokens[after] == ")":
                pins[pin] = net
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
        if tokens[position + 1] != ";":
            raise ValueError(f"instance {name} does not end with a semicolon")
        self.instances[name] = (cell, pins)
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        for pin in outputs.get(base, ()):
            if pin in pins:
                self.drivers.setdefault(pins[pin], []).append((name, pin))
        return position + 2

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def reaches(self, net, port, inverted=False, depth=0):
        """Whether a net follows an input port through buffers and pairs of inverters."""
        if self.find(net) == self.find(port):
            return not inverted
        drivers = self.drivers.get(self.find(net), [])
        if depth > 40 or len(drivers) != 1:
            return False
        cell, pins = self.instances[drivers[0][0]]
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        if not re.match(r"(BUF|HB|INV)", base) or "A" not in pins:
            return False
        return self.reaches(pins["A"], port, inverted != base.startswith("INV"), depth + 1)

    def passes_with(self, port, pins, inputs):
        """The input of a two-input AND that passes the other while the port is high, or None."""
        enables = [pin for pin in inputs if pin in pins and self.reaches(pins[pin], port)]
        others = [pin for pin in inputs if pin in pins and pin not in enables]
        return others[0] if len(enables) == 1 and len(others) == 1 else None

    def trace(self, index):
        """Walks chain index back from its scan_out port to its scan_in port. Returns the flops in
        shift order and the count of inversions on the way."""
        start = self.find(f"scan_in[{index}]")
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while self.find(net) != start:
            if self.find(net) in seen:
                raise ValueError(f"chain {index} loops at net {net}")
            seen.add(self.find(net))
            drivers = self.drivers.get(self.find(net), [])
            if not drivers and net in self.inputs:
                raise ValueError(f"chain {index} runs back to the input {net}")
            if len(drivers) != 1:
                raise ValueError(f"chain {index}: net {net} has {len(drivers)} drivers")
            name, pin = drivers[0]
            cell, pins = self.instances[name]
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if re.match(r"SDFHx\d+$", base) and pin == "QN":
                flops.append(name)
                inversions += 1
                input_pin = "SI"
            elif re.match(r"(BUF|HB)", base):
                input_pin = "A"
            elif re.match(r"INV", base):
                inversions += 1
                input_pin = "A"
            elif re.match(r"AND2x", base) and self.passes_with("scan_en", pins, ("A", "B")):
                input_pin = self.passes_with("scan_en", pins, ("A", "B"))
            else:
                raise ValueError(f"chain {index} passes through {name} ({cell}) at pin {pin}")
            if input_pin not in pins:
                raise ValueError(f"chain {index}: {name} has no net on {input_pin}")
            net = pins[input_pin]
        flops.reverse()
        return flops, inversions


def compare_order(index, listed, traced):
    if listed == traced:
        return None
    for position, (expected, found) in enumerate(zip(listed, traced)):
        if expected != found:
            return f"chain {index}: flop {position} is {found} in the netlist, {expected} in the chain file"
    return f"chain {index}: {len(traced)} flops in the netlist, {len(listed)} in the chain file"


# PATTERNS
def make_streams(lengths, inverts, extra_bits, seed):
    """Stimulus and expected lines, chain 15 first, for max(length) - 1 + extra_bits cycles."""
    cycles = max(lengths) - 1 + extra_bits
    generator = random.Random(seed)
    bits = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    stimulus = []
    expected = []
    for cycle in range(cycles):
        stimulus.append("".join(str(bits[cycle][chain]) for chain in reversed(range(CHAINS))))
        line = []
        for chain in reversed(range(CHAINS)):
            source = cycle - lengths[chain] + 1
            line.append("x" if source < 0 else str(bits[source][chain] ^ inverts[chain]))
        expected.append("".join(line))
    return cycles, stimulus, expected


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the stitched netlist.")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SHIFT_SIM"),
                        help="simulator command; the file list is added as -f LIST (default: $SCAN_SHIFT_SIM)")
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build/flow/zrop.v")
    parser.add_argument("--chains", type=pathlib.Path, default=ROOT / "build/flow/scan_chains.json")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--extra-bits", type=int, default=256, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    parser.add_argument("--no-simulation", action="store_true", help="stop after the chain file, netlist and streams")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    faults = []

    # CHAINS AND NETLIST
    try:
        chains, inverting_flops = read_chains(args.chains)
        netlist = Netlist(args.netlist, "zrop")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    lengths = []
    inverts = []
    for index in range(CHAINS):
        listed = chains[index]["flops"]
        try:
            traced, inversions = netlist.trace(index)
            difference = compare_order(index, listed, traced)
            if difference:
                faults.append(difference)
        except ValueError as error:
            # Without a traced path the chain file decides the parity, so that the simulation still
            # shows how the chain fails.
            faults.append(str(error))
            inversions = len(listed) if inverting_flops else 0
        lengths.append(len(listed))
        inverts.append(inversions % 2)
        print(f"chain {index:2d} on {chains[index]['clock']}: {len(listed)} flops, {inversions} inversions")

    # STREAMS
    cycles, stimulus, expected = make_streams(lengths, inverts, args.extra_bits, args.seed)
    stimulus_path = args.work / "stimulus.txt"
    expected_path = args.work / "expected.txt"
    stimulus_path.write_text("\n".join(stimulus) + "\n")
    expected_path.write_text("\n".join(expected) + "\n")

    # SIMULATION
    if args.no_simulation:
        faults.append("simulation not run")
    elif not args.simulator:
        faults.append("no simulator command (--simulator or SCAN_SHIFT_SIM)")
    else:
        try:
            libraries = cell_models([args.netlist], args.work)
        except RuntimeError as error:
            print(f"FAIL {error}")
            return 1
        file_list = args.work / "files.f"
        write_file_list(file_list, [args.netlist.resolve()] + MACRO_MODELS + [HARNESS], libraries)
        with open(file_list, "a") as handle:
            handle.write(f"+scan_stimulus={stimulus_path}\n+scan_expected={expected_path}\n+scan_cycles={cycles}\n")
        log_path = args.work / "sim.log"
        code, output, seconds = run_simulator(args.simulator, file_list, log_path, args.timeout)
        print(f"simulated {cycles} shift cycles in {seconds:.1f} s (log {log_path})")

        faults += [match.group(0).strip() for match in re.finditer(r"(EARLY|UNKNOWN|MISMATCH) chain .*", output)]
        results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)))
                   for match in re.finditer(r"^chain (\d+): (\d+) wrong, (\d+) bits checked", output, re.M)}
        if results:
            counts = [checked for wrong, checked in results.values()]
            print(f"{sum(wrong for wrong, checked in results.values())} wrong of {min(counts)} to {max(counts)} bits checked a chain")
        for index in range(CHAINS):
            if index not in results:
                faults.append(f"chain {index}: no result from the simulation")
            elif results[index][0] or not results[index][1]:
                faults.append(f"chain {index}: {results[index][0]} wrong of {results[index][1]} bits checked")
        if f"shifted {cycles} cycles" not in output:
            faults.append("simulation did not reach its end")
        if code is None:
            faults.append("simulator did not finish")
        elif code != 0:
            faults.append(f"simulator exit code {code}")
        if PASS_LINE not in output:
            faults.append("harness did not report a pass")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan shift on {args.netlist}: {'PASS' if not faults else 'FAIL'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
