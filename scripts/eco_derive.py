#!/usr/bin/env python3
"""Gate-level change of a metal-only revision, from two netlists.

The routed netlist of the release (old) and the synthesized netlist of the
patched RTL (new) are simulated on the same random values of their ports,
registers and macro outputs, which both name alike. Registers whose next state
differs, and registers that only the new netlist has, are the changed cones.
Each changed cone is cut at the nearest nets whose values equal a net of the
old netlist (either polarity), so only the logic between those nets and the
register is new. Revision bits that the new netlist takes from the other tie
cell of their pair are listed as swaps. The patch is written as a Verilog
module of its own, for mapping onto the spare cells' functions, and as a JSON
description of its inputs and outputs in the old netlist's names.
"""

import argparse
import gzip
import json
import os
import re
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PATTERNS = 16384
BLOCK = 64
# Each value draws its ones in every block of 64 patterns with a probability
# of its own, so that wide decodes and rare enables are seen set as well as
# clear. A net is matched only where both values occur often enough.
DENSITIES = [0.5, 0.02, 0.98, 0.1, 0.9, 0.3, 0.7, 0.05, 0.95, 0.2, 0.8]
MINIMUM_EACH = 16
MASK = (1 << PATTERNS) - 1


class DeriveError(Exception):
    pass


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find("timing") if "timing" in pin_body else len(pin_body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|\d", text)
    position = 0

    def parse_or():
        nonlocal position
        left = parse_xor()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        nonlocal position
        left = parse_unary()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] == "(" or tokens[position] == "!"
                                          or re.match(r"[A-Za-z_]", tokens[position])):
            if tokens[position] in "*&":
                position += 1
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            value = f"(MASK ^ {parse_unary()})"
        elif tokens[position] == "(":
            position += 1
            value = parse_or()
            if tokens[position] != ")":
                raise DeriveError(f"unbalanced function {text}")
            position += 1
        elif tokens[position] in ("0", "1"):
            value = "MASK" if tokens[position] == "1" else "0"
            position += 1
        else:
            value = f"v[{tokens[position]!r}]"
            position += 1
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(MASK ^ {value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise DeriveError(f"unread tail in function {text}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def verilog_function(text, pins):
    """A Liberty function as a Verilog expression, pins renamed by the map."""
    result = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|\d|\s+", text):
        if token.isspace():
            result.append(" ")
        elif token in pins:
            result.append(pins[token])
        elif token == "!":
            result.append("~")
        elif token in "*&":
            result.append(" & ")
        elif token in "+|":
            result.append(" | ")
        elif token == "'":
            # postfix complement of the operand before it
            depth = 0
            position = len(result) - 1
            while position >= 0:
                if result[position] == ")":
                    depth += 1
                elif result[position] == "(":
                    depth -= 1
                if depth == 0 and result[position].strip():
                    break
                position -= 1
            result.insert(position, "~")
        elif token in ("0", "1"):
            result.append(f"1'b{token}")
        else:
            result.append(token)
    # juxtaposed operands are a product
    text = "".join(result)
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[~(A-Za-z_])", r"\1 & ", text)
    return text


# netlists

class Netlist:
    def __init__(self, path, top, library):
        with open(path) as handle:
            modules = netlist.parse_modules(handle.read())
        if top not in modules:
            raise DeriveError(f"{path}: no module {top}")
        self.path = path
        self.module = modules[top]
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in self.module.instances:
            pins = {}
            for pin, expression in connections.items():
                nets = netlist.expand(self.module, expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif len(nets) > 1:
                    pins[pin] = nets
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                for bit_index, bit in enumerate(net if isinstance(net, list) else [net]):
                    pin_name = pin if not isinstance(net, list) else f"{pin}[{len(net) - 1 - bit_index}]"
                    direction = cell["pins"].get(pin, (None,))[0] if cell else None
                    if cell is None:
                        direction = self.macro_direction(master, pin)
                    if direction == "output":
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_name))

    def macro_direction(self, master, pin):
        return self.library_macros.get(master, {}).get(pin, "input")

    def inputs(self):
        result = []
        for port in self.module.ports:
            if self.module.directions.get(port) == "input":
                result.extend(netlist.bits(self.module, port))
        return result

    def outputs(self):
        result = []
        for port in self.module.ports:
            if self.module.directions.get(port) == "output":
                result.extend(netlist.bits(self.module, port))
        return result


def split_bus(name):
    """Bus and bit of a value's name, such as ('state:u_slot.remaining', 14)."""
    match = re.match(r"(.*)\[(\d+)\](\$\S*)?$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


BUSES = {}


def bus_words(bus):
    """Per-pattern words of a bus. Each block of 64 patterns takes one of four
    kinds: bits drawn alone at a density of their own, small values (0 to 3),
    values near all ones, or words drawn at one density for the whole bus. The
    small and near-full values give counters and compares their end values."""
    if bus in BUSES:
        return BUSES[bus]
    generator = numpy.random.default_rng(zlib.crc32(bus.encode()))
    blocks = PATTERNS // BLOCK
    words = numpy.zeros(PATTERNS, dtype=numpy.uint64)
    for block in range(blocks):
        kind = generator.random()
        span = slice(block * BLOCK, (block + 1) * BLOCK)
        if kind < 0.35:
            densities = generator.choice(DENSITIES, size=64)
            draws = generator.random((BLOCK, 64)) < densities
            words[span] = numpy.packbits(draws[:, ::-1], axis=1, bitorder="big").view(">u8").ravel().astype(numpy.uint64)
        elif kind < 0.6:
            words[span] = generator.integers(0, 4, BLOCK, dtype=numpy.uint64)
        elif kind < 0.75:
            words[span] = ~generator.integers(0, 4, BLOCK, dtype=numpy.uint64)
        else:
            density = generator.choice(DENSITIES)
            draws = generator.random((BLOCK, 64)) < density
            words[span] = numpy.packbits(draws[:, ::-1], axis=1, bitorder="big").view(">u8").ravel().astype(numpy.uint64)
    BUSES[bus] = words
    return words


def free_value(name, held):
    if name in held:
        return MASK if held[name] else 0
    bus, index = split_bus(name)
    if index >= 64:
        bus, index = name, 0
    bits = ((bus_words(bus) >> numpy.uint64(index)) & numpy.uint64(1)).astype(numpy.uint8)
    return int.from_bytes(numpy.packbits(bits[::-1], bitorder="big").tobytes(), "big")


def telling(value):
    """Whether a value shows both levels often enough to be matched."""
    ones = bin(value).count("1")
    return MINIMUM_EACH <= ones <= PATTERNS - MINIMUM_EACH


def register_name(name):
    return name


def simulate(design, library, held, state_names=None):
    """Values of every net; registers are free, named by their instance."""
    values = {}
    functions = {}
    for net in design.inputs():
        values[net] = free_value(net, held)
    pending = {}
    ready = []
    for name, (master, pins) in design.cells.items():
        cell = library.get(master)
        if cell is None or cell["sequential"]:
            # registers, clock gates and macros: outputs are free values
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for bit_index, bit in enumerate(nets):
                    pin_name = pin if not isinstance(net, list) else f"{pin}[{len(nets) - 1 - bit_index}]"
                    if design.driver.get(bit) == (name, pin_name):
                        if cell is not None and pin == "QN":
                            state = free_value(f"state:{name}", held)
                            values[bit] = MASK ^ state
                        elif cell is not None and pin == "Q":
                            values[bit] = free_value(f"state:{name}", held)
                        else:
                            values[bit] = free_value(f"{name}/{pin_name}", held)
            continue
        inputs = [net for pin, net in pins.items() if cell["pins"].get(pin, (None,))[0] == "input"]
        pending[name] = len(inputs)
        if not inputs:
            ready.append(name)
    waiting = {}
    for name, count in pending.items():
        master, pins = design.cells[name]
        cell = library[master]
        for pin, net in pins.items():
            if cell["pins"].get(pin, (None,))[0] == "input":
                waiting.setdefault(net, []).append(name)
    for net in list(values):
        for name in waiting.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = design.cells[name]
        cell = library[master]
        pin_values = {pin: values.get(net, 0) for pin, net in pins.items()
                      if cell["pins"].get(pin, (None,))[0] == "input"}
        for pin, net in pins.items():
            direction, function = cell["pins"].get(pin, (None, None))
            if direction != "output":
                continue
            if function is None:
                raise DeriveError(f"{master} pin {pin} has no function")
            if (master, pin) not in functions:
                functions[(master, pin)] = compile_function(function)
            values[net] = functions[(master, pin)](pin_values)
            for load in waiting.get(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise DeriveError(f"{design.path}: {len(stuck)} cells not evaluated (a loop or an undriven input), "
                          f"such as {stuck[:5]}")
    return values


def next_states(design, library, values):
    """Next-state value of each register, in functional mode."""
    result = {}
    for name, (master, pins) in design.cells.items():
        cell = library.get(master)
        if cell is None or not cell["sequential"] or "D" not in pins:
            continue
        data = values.get(pins["D"], 0)
        if "SE" in pins:
            enable = values.get(pins["SE"], 0)
            if enable != 0:
                raise DeriveError(f"{name}: scan enable is not held low in functional mode")
        result[name] = data
    return result


def revision_reads(design, bits=8):
    """For each revision bit, which of its two tie cells has loads."""
    reads = {}
    for index in range(bits):
        prefix = f"u_top_regs.u_revision.gen_bit[{index}]."
        for kind, pin in (("high", "H"), ("low", "L")):
            name = prefix + f"u_{kind}"
            if name not in design.cells:
                raise DeriveError(f"{design.path}: no tie cell {name}")
            net = design.cells[name][1].get(pin)
            if net is not None and design.loads.get(net):
                if index in reads:
                    raise DeriveError(f"{design.path}: both tie cells of revision bit {index} are read")
                reads[index] = (kind, net)
        if index not in reads:
            raise DeriveError(f"{design.path}: revision bit {index} reads neither tie cell")
    return reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="bhs_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="Liberty of a macro (pin directions)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--out", required=True, help="folder for patch.v and patch.json")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    macros = {}
    for path in arguments.macro:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        name = re.search(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)", text).group(1)
        pins = {}
        for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", text, re.S):
            pins[match.group(1)] = match.group(2)
        macros[name] = pins
    Netlist.library_macros = macros
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    old = Netlist(arguments.old, arguments.top, library)
    new = Netlist(arguments.new, arguments.top, library)

    # revision bits that moved to the other tie cell
    old_reads = revision_reads(old)
    new_reads = revision_reads(new)
    swaps = [index for index in range(8) if old_reads[index][0] != new_reads[index][0]]
    for index in swaps:
        prefix = f"u_top_regs.u_revision.gen_bit[{index}]."
        was, net = old_reads[index]
        now = new_reads[index][0]
        read_pin = {"high": "H", "low": "L"}
        # in the old netlist, the read net moves to the other cell
        old_master, old_pins = old.cells[prefix + f"u_{was}"]
        other_master, other_pins = old.cells[prefix + f"u_{now}"]
        stub = other_pins.get(read_pin[now])
        other_pins[read_pin[now]] = net
        if stub is not None:
            old_pins[read_pin[was]] = stub
        else:
            del old_pins[read_pin[was]]
        old.driver[net] = (prefix + f"u_{now}", read_pin[now])
        print(f"revision bit {index}: read from its {now} tie cell, was {was}")

    old_values = simulate(old, library, held)
    new_values = simulate(new, library, held)
    old_next = next_states(old, library, old_values)
    new_next = next_states(new, library, new_values)

    changed = []
    added = []
    for name, value in sorted(new_next.items()):
        if name not in old_next:
            added.append(name)
        elif old_next[name] != value:
            changed.append(name)
    removed = sorted(name for name in old_next if name not in new_next)
    unexplained = [name for name in removed if not name.startswith("spare_")]
    if unexplained:
        raise DeriveError(f"registers of the release that the patched RTL lacks: {unexplained[:10]}")
    for port in new.outputs():
        if old_values.get(port) != new_values.get(port) and not port.startswith("scan_out"):
            changed.append(f"port:{port}")
    print(f"registers compared {len(new_next) - len(added)}, changed {len(changed)}, added {len(added)}")
    for name in changed:
        print(f"changed: {name}")
    for name in added:
        print(f"added: {name}")

    # old nets by value, either polarity; constants say nothing
    # A port's own net comes last, so that a patch takes an input from behind
    # its port buffer.
    port_nets = set(old.inputs())
    ordered = sorted(old_values, key=lambda net: net in port_nets)
    by_value = {}
    for net in ordered:
        if telling(old_values[net]):
            by_value.setdefault(old_values[net], net)
    for net in ordered:
        if telling(old_values[net]):
            by_value.setdefault(MASK ^ old_values[net], "!" + net)

    added_states = {name: f"state:{name}" for name in added}
    leaves = {}
    gates = []
    seen = set()
    outputs = {}

    def leaf_for(net):
        """The old net (or new register) that a new net can be taken from, if any."""
        driver = new.driver.get(net)
        if driver is not None:
            name, pin = driver
            if name in added_states and pin in ("Q", "QN"):
                return ("state", name, pin == "QN")
        value = new_values.get(net)
        if value is None:
            raise DeriveError(f"{new.path}: net {net} has no value")
        if not telling(value):
            return None
        match = by_value.get(value)
        if match is None:
            return None
        inverted = match.startswith("!")
        return ("net", match.lstrip("!"), inverted)

    def visit(net, depth=0):
        if net in seen:
            return
        seen.add(net)
        found = leaf_for(net)
        if found is not None and depth > 0:
            leaves[net] = found
            return
        driver = new.driver.get(net)
        if driver is None:
            raise DeriveError(f"{new.path}: net {net} in a changed cone has no driver and no match")
        name, pin = driver
        master, pins = new.cells[name]
        cell = library.get(master)
        if cell is None or cell["sequential"]:
            raise DeriveError(f"{new.path}: changed cone reaches {name}/{pin} with no match in the release")
        gates.append((name, master, pins))
        for input_pin, input_net in pins.items():
            if cell["pins"].get(input_pin, (None,))[0] == "input":
                visit(input_net, depth + 1)

    for name in changed + added:
        if name.startswith("port:"):
            raise DeriveError(f"output {name[5:]} changed; only register cones are patched")
        master, pins = new.cells[name]
        outputs[name] = pins["D"]
        visit(pins["D"])

    os.makedirs(arguments.out, exist_ok=True)
    # the patch as a module: leaves in, register inputs out
    def port_name(net):
        return re.sub(r"[^A-Za-z0-9_]", "_", net)

    # Leaves arrive in the old netlist's polarity; the patch module takes the
    # old nets and states as inputs and inverts where the match was inverted.
    inputs = {}
    for net, (kind, name, inverted) in sorted(leaves.items()):
        if kind == "state":
            port = "o_" + port_name("qn_" + name)
            inputs[port] = {"kind": "state", "name": name, "pin": "QN"}
            inverted = not inverted
        else:
            port = "o_" + port_name(name)
            inputs[port] = {"kind": "net", "name": name}
        leaves[net] = (kind, name, inverted, port)
    lines = ["// Generated by scripts/eco_derive.py from the release's routed netlist and the patched",
             "// RTL's synthesized netlist. Do not edit.",
             f"module {arguments.top}_patch ("]
    ports = [f"  input  {port}" for port in sorted(inputs)]
    ports += [f"  output {port_name('d_' + name)}" for name in sorted(outputs)]
    lines.append(",\n".join(ports) + "\n);")
    for net, (kind, name, inverted, port) in sorted(leaves.items()):
        lines.append(f"  wire w_{port_name(net)} = {'~' if inverted else ''}{port};")
    for name, master, pins in reversed(gates):
        cell = library[master]
        names = {pin: "w_" + port_name(net) for pin, net in pins.items()}
        for pin, net in pins.items():
            direction, function = cell["pins"][pin]
            if direction == "output":
                lines.append(f"  wire w_{port_name(net)} = {verilog_function(function, names)};")
    for name, net in sorted(outputs.items()):
        lines.append(f"  assign {port_name('d_' + name)} = w_{port_name(net)};")
    lines.append("endmodule")
    with open(os.path.join(arguments.out, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    description = {
        "generated_by": "scripts/eco_derive.py",
        "old": arguments.old,
        "new": arguments.new,
        "revision_swaps": swaps,
        "changed": changed,
        "added": added,
        "inputs": inputs,
        "outputs": {port_name("d_" + name): {"register": name, "added": name in added} for name in sorted(outputs)},
        "gates": len(gates),
    }
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"patch: {len(gates)} gates of the patched netlist, {len(leaves)} inputs, {len(outputs)} register inputs")
    for port, source in sorted(inputs.items()):
        print(f"  input {port}: {source['kind']} {source['name']}")


if __name__ == "__main__":
    try:
        main()
    except (DeriveError, netlist.NetlistError) as error:
        sys.exit(f"eco_derive: {error}")
