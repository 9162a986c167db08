#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256  # 16,384 random patterns

# LIBERTY


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    pin_pattern = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in cell_pattern.finditer(text):
            name = match.group(1)
            if name in cells:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in pin_pattern.finditer(body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", text)
    text = re.sub(r"(?<![\w\]])([01])(?![\w\[])", lambda m: "ONES" if m.group(1) == "1" else "ZEROS", text)
    code = compile(text, expression, "eval")
    return lambda v: eval(code, {"ONES": ONES, "ZEROS": ZEROS}, {"v": v})


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)

# VERILOG


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.ports = {}          # bit name -> direction
        self.buses = {}          # name -> (msb, lsb)
        self.insts = {}          # name -> (master, {pin: [net bits]})
        self.assigns = []
        self.parse(list(tokens(open(path).read())))

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items, position):
        token = items[position]
        if token == "{":
            bits = []
            position += 1
            while items[position] != "}":
                part, position = self.expression(items, position)
                bits.extend(part)
                if items[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), radix)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
        if position + 1 < len(items) and items[position + 1] == "[":
            index = items[position + 2]
            if items[position + 3] == ":":
                msb, lsb = int(index), int(items[position + 4])
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], position + 6
            return [f"{token}[{index}]"], position + 4
        return self.bits(token), position + 1

    def parse(self, items):
        position = items.index(";", items.index("module")) + 1
        while items[position] != "endmodule":
            token = items[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if items[position] == "[":
                    bus = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while True:
                    name = items[position]
                    if bus:
                        self.buses[name] = bus
                    if token != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = token
                    position += 1
                    if items[position] == ";":
                        break
                    position += 1
                position += 1
            elif token == "assign":
                left, position = self.expression(items, position + 1)
                right, position = self.expression(items, position + 1)
                self.assigns.extend(zip(left, right))
                position += 1
            else:
                master, name = token, items[position + 1]
                position += 3
                pins = {}
                while items[position] != ")":
                    pin = items[position + 1]
                    position += 3
                    if items[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = self.expression(items, position)
                    position += 1
                    if items[position] == ",":
                        position += 1
                self.insts[name] = (master, pins)
                position += 2


# GRAPH AND SIMULATION


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}                 # net -> (inst, pin) or ("port", bit)
        self.loads = defaultdict(list)   # net -> [(inst, pin)]
        self.pin_net = {}                # (inst, pin bit) -> net
        self.kind = {}                   # inst -> logic, sequential, macro
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[self.resolve(bit)].append(("port", bit))
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            self.kind[name] = "macro" if cell is None else ("sequential" if cell["sequential"] else "logic")
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets):
                    net = self.resolve(net)
                    self.pin_net[(name, bit)] = net
                    if self.direction(name, bit) == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, inst, bit):
        master = self.netlist.insts[inst][0]
        cell = self.cells.get(master)
        if cell is None:
            return "output" if macro_output(bit) else "input"
        return cell["pins"][bit.split("[")[0]][0]

    def leaf_key(self, inst, bit):
        """The shared variable behind a register, macro or port output, with its polarity."""
        if self.kind[inst] == "macro":
            return (inst, bit), False
        return (inst, "state"), bit.endswith("N") and bit != "GCLK"

    def simulate(self, values_of_leaf):
        values = {}
        order = self.topological()
        for net in order:
            source = self.driver.get(net)
            if net.startswith("1'b"):
                values[net] = ONES if net.endswith("1") else ZEROS
            elif source is None:
                values[net] = ZEROS  # undriven: reads 0
            elif source[0] == "port":
                values[net] = values_of_leaf(("port", source[1]), False)
            else:
                inst, bit = source
                if self.kind[inst] != "logic":
                    key, inverted = self.leaf_key(inst, bit)
                    values[net] = values_of_leaf(key, inverted)
                else:
                    values[net] = self.evaluate(inst, bit, values)
        return values

    def evaluate(self, inst, bit, values):
        master, pins = self.netlist.insts[inst]
        cell = self.cells[master]
        function = cell["pins"][bit][1]
        if function is None:
            return ZEROS  # tie-offs and cells without logic
        compiled = COMPILED.get((master, bit))
        if compiled is None:
            compiled = COMPILED[(master, bit)] = compile_function(function, None)
        inputs = {}
        for pin, (direction, _) in cell["pins"].items():
            if direction == "input":
                net = self.pin_net.get((inst, pin))
                inputs[pin] = values[net] if net is not None else ZEROS
        return compiled(inputs)

    def topological(self):
        state = {}
        order = []
        for start in list(self.driver) + [net for net in self.loads]:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                source = self.driver.get(net)
                if source and source[0] != "port" and self.kind[source[0]] == "logic":
                    for before in self.inputs(source[0]):
                        if not state.get(before):
                            stack.append((before, False))
        return order

    def inputs(self, inst):
        master, pins = self.netlist.insts[inst]
        cell = self.cells.get(master)
        nets = []
        for pin, (direction, _) in (cell["pins"].items() if cell else []):
            if direction == "input" and (inst, pin) in self.pin_net:
                nets.append(self.pin_net[(inst, pin)])
        return nets


COMPILED = {}


def macro_output(bit):
    return bit.split("[")[0] in ("rd_out",)


# PATCH


def signature(array):
    return array.tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(Netlist(args.old), cells)
    new = Design(Netlist(args.new), cells)

    generator = np.random.default_rng(args.seed)
    leaves = {}

    def leaf(key, inverted):
        if key not in leaves:
            leaves[key] = generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)
        return ~leaves[key] if inverted else leaves[key]

    old_values = old.simulate(leaf)
    new_values = new.simulate(leaf)

    # ENDPOINTS
    # Inputs of registers and macros with the same instance name, and the output ports, except the
    # clock and scan pins that only the routed netlist has.
    skip_pins = {"CLK", "SE", "SI", "clk"}
    changed = []
    compared = 0
    for inst, (master, pins) in new.netlist.insts.items():
        if new.kind[inst] == "logic":
            continue
        if inst not in old.netlist.insts:
            sys.exit(f"FAIL register or macro {inst} is missing from the routed netlist")
        for pin, nets in pins.items():
            for bit, net in pin_bits(pin, nets):
                if bit.split("[")[0] in skip_pins or new.direction(inst, bit) == "output":
                    continue
                old_net = old.pin_net.get((inst, bit))
                if old_net is None:
                    sys.exit(f"FAIL pin {inst}/{bit} is missing from the routed netlist")
                compared += 1
                if signature(new_values[new.resolve(net)]) != signature(old_values[old_net]):
                    changed.append((inst, bit, new.resolve(net)))
    for bit, direction in new.netlist.ports.items():
        if direction == "output" and not bit.startswith("scan_out"):
            compared += 1
            if signature(new_values[new.resolve(bit)]) != signature(old_values[old.resolve(bit)]):
                changed.append(("port", bit, new.resolve(bit)))
    print(f"{compared} endpoints compared, {len(changed)} changed")
    for inst, bit, _ in changed:
        print(f"  changed {inst}/{bit}")

    # Nets of the routed netlist by function, the earliest of equals first
    depth = {}
    for net in old.topological():
        source = old.driver.get(net)
        if source and source[0] != "port" and old.kind[source[0]] == "logic":
            depth[net] = 1 + max((depth.get(n, 0) for n in old.inputs(source[0])), default=0)
        else:
            depth[net] = 0
    by_function = {}
    for net, value in old_values.items():
        if net.startswith("1'b"):
            continue
        key = signature(value)
        if key not in by_function or depth[net] < depth[by_function[key]]:
            by_function[key] = net

    # New cells, back from each changed endpoint to nets that the routed netlist already has
    added = {}        # new inst -> (master, {pin: net})
    net_map = {}      # new net -> net in the patched netlist
    counter = [0]

    def patched_net(net, unit):
        if net in net_map:
            return net_map[net]
        found = by_function.get(signature(new_values[net]))
        if found is not None:
            net_map[net] = found
            return found
        inst, bit = new.driver[net]
        if new.kind[inst] != "logic":
            sys.exit(f"FAIL no net of the routed netlist carries {inst}/{bit}")
        counter[0] += 1
        name = f"{unit}/{args.prefix}_net_{counter[0]}"
        net_map[net] = name
        master = new.netlist.insts[inst][0]
        cell_name = name.replace("_net_", "_cell_")
        connections = {bit: name}
        for pin, (direction, _) in cells[master]["pins"].items():
            if direction == "input" and (inst, pin) in new.pin_net:
                connections[pin] = patched_net(new.pin_net[(inst, pin)], unit)
        added[cell_name] = (master, connections)
        return name

    # Each changed pin is moved to its new function ahead of any chain of buffers that holds it.
    rewires = []
    for inst, bit, net in changed:
        # New cells are named after the unit of the endpoint that they serve.
        target = patched_net(net, inst.split("/")[0] if inst != "port" else args.prefix)
        pin = (inst, bit)
        while pin[0] != "port":
            source = old.driver.get(old.pin_net[pin])
            if source is None or source[0] == "port":
                break
            master = old.netlist.insts[source[0]][0]
            function = cells[master]["pins"][source[1]][1]
            buffer_input = [p for p, (d, _) in cells[master]["pins"].items() if d == "input"]
            if function is None or len(buffer_input) != 1 or function.strip() != buffer_input[0]:
                break
            if len(old.loads[old.pin_net[pin]]) != 1:
                break
            pin = (source[0], buffer_input[0])
        rewires.append((pin, target))

    # CELLS LEFT WITHOUT A LOAD
    loads = {net: list(items) for net, items in old.loads.items()}
    for (inst, bit), target in rewires:
        loads[old.pin_net[(inst, bit)]].remove((inst, bit))
    used = set()
    for cell_name, (master, connections) in added.items():
        for pin, net in connections.items():
            if cells[master]["pins"][pin][0] == "input":
                used.add(net)
    removed = []
    queue = [old.pin_net[pin] for pin, _ in rewires]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in old.netlist.ports:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "port" or old.kind[source[0]] != "logic":
            continue
        inst = source[0]
        if inst in removed:
            continue
        master = old.netlist.insts[inst][0]
        other_outputs = [old.pin_net[(inst, p)] for p, (d, _) in cells[master]["pins"].items()
                         if d == "output" and (inst, p) in old.pin_net]
        if any(loads.get(n) or n in used for n in other_outputs):
            continue
        removed.append(inst)
        for before in old.inputs(inst):
            loads[before] = [item for item in loads[before] if item[0] != inst]
            queue.append(before)

    # OUTPUT
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/netlist_patch.py from the routed and the resynthesized netlist\n")
        handle.write("set eco_added {\n")
        for cell_name, (master, connections) in sorted(added.items()):
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{{{cell_name}}} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for (inst, bit), target in rewires:
            handle.write(f"  {{{{{inst}}} {bit} {{{target}}}}}\n")
        handle.write("}\nset eco_removed {\n")
        for inst in sorted(removed):
            handle.write(f"  {{{inst}}}\n")
        handle.write("}\n")
    # Nets whose wires change: new ones, those on moved pins and those of removed cells, which go
    touched = {net for _, connections in added.values() for net in connections.values()}
    for pin, target in rewires:
        touched.update((old.pin_net[pin], target))
    for inst in removed:
        touched.update(net for (name, _), net in old.pin_net.items() if name == inst)
    summary = {
        "endpoints_compared": compared,
        "endpoints_changed": [f"{i}/{b}" for i, b, _ in changed],
        "cells_added": len(added),
        "cells_removed": len(removed),
        "removed": sorted(removed),
        "added": {name: master for name, (master, _) in sorted(added.items())},
        "rewired": [f"{i}/{b}" for (i, b), _ in rewires],
        "nets_new": len({c[name] for _, c in added.values() for name in c}),
        "nets_touched": len(touched),
        "patterns": WORDS * 64,
    }
    json.dump(summary, open(args.json, "w"), indent=2)
    print(f"{len(added)} cells added, {len(removed)} removed, {len(rewires)} pins moved, "
          f"{summary['nets_touched']} nets whose wires change")


if __name__ == "__main__":
    main()
