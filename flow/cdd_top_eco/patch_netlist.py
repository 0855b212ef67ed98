#!/usr/bin/env python3
"""Derive the ECO's logic from the synthesized netlists of two releases."""
import argparse
import fnmatch
import gzip
import json
import random
import subprocess
import tempfile
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0])
                if direction and direction.group(1) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            cells[name] = {"pins": pins, "functions": functions,
                           "sequential": bool(SEQUENTIAL.match(name)) or "ff (" in body or "ff(" in body}
    return cells


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, expression, "eval")


# NETLIST
def bus_bits(text):
    """The bit names of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1]):
            bits.extend(bus_bits(part))
        return bits
    if text.startswith("\\"):
        return [text[1:].strip()]
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", text)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [text]


class Netlist:
    def __init__(self, path, library, macro_pins):
        text = ATTRIBUTE.sub("", Path(path).read_text())
        body = text[text.index("module "):]
        body = body[:body.index("endmodule")]
        self.inputs = []
        self.outputs = []
        for kind, high, low, name in PORT.findall(body):
            names = [name] if not high else [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)]
            (self.inputs if kind == "input" else self.outputs).extend(names)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in CONNECTION.findall(pins.strip()):
                bits = bus_bits(net) if net else []
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, connections)
            info = library.get(master)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if info is not None:
                    direction = info["pins"].get(pin, info["pins"].get(base))
                else:
                    direction = macro_pins.get(master, {}).get(base)
                if direction is None:
                    sys.exit(f"patch_netlist: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self, library):
        return {name for name, (master, _) in self.cells.items()
                if master in library and library[master]["sequential"]}


# SIMULATION
# Every register output, macro output and input port gets the same random
# word in both netlists, by name. Nets are then evaluated bit-parallel, so
# that a register's next state, and any net, can be compared by its word.
def leaf_key(netlist, library, net):
    if net in netlist.driver:
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if master in library and not library[master]["sequential"]:
            return None
        return f"{cell}/{pin}"
    return f"port:{net}"


def simulate(netlist, library, width, seed, held):
    mask = (1 << width) - 1
    values = {}
    words = {f"port:{port}": mask if level else 0 for port, level in held.items()}

    def leaf_word(key):
        if key not in words:
            words[key] = random.Random(f"{seed}:{key}").getrandbits(width)
        return words[key]

    compiled = {}
    order = []
    state = {}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        key = leaf_key(netlist, library, net)
        if key is not None:
            values[net] = leaf_word(key)
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            master, connections = netlist.cells[cell]
            pending = []
            for input_pin, input_net in connections.items():
                if input_net in values or netlist.driver.get(input_net, (None, None))[0] == cell:
                    continue
                if library[master]["pins"].get(input_pin) != "input":
                    continue
                input_key = leaf_key(netlist, library, input_net)
                if input_key is not None:
                    values[input_net] = leaf_word(input_key)
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            function = library[master]["functions"].get(pin)
            if function is None:
                sys.exit(f"patch_netlist: no function for {master}/{pin}")
            if function not in compiled:
                compiled[function] = python_function(function)
            scope = {p: values[n] for p, n in connections.items()
                     if library[master]["pins"].get(p) == "input"}
            values[top] = eval(compiled[function], {}, scope) & mask
            stack.pop()
        return values[net]

    return value


# PROOF
# A net of release 1.0 replaces a net of the patch only where ABC's cec
# proves the two cones equal over their registers, macros and ports. Random
# words alone miss conditions such as a timer at zero and a slot free.
def cone_blif(netlist, library, net, held, invert):
    names = {}

    def name(item):
        if item not in names:
            names[item] = f"n{len(names)}"
        return names[item]

    inputs = set()
    lines = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, library, current)
        if key is not None:
            if key.startswith("port:") and key[5:] in held:
                lines.append(f".names {name(current)}" + ("\n1" if held[key[5:]] else ""))
            else:
                inputs.add(key)
                lines.append(f".names {name('leaf:' + key)} {name(current)}\n1 1")
            continue
        cell, pin = netlist.driver[current]
        master, connections = netlist.cells[cell]
        function = library[master]["functions"].get(pin)
        if function is None:
            sys.exit(f"patch_netlist: no function for {master}/{pin}")
        used = [p for p in connections if library[master]["pins"].get(p) == "input"
                and re.search(rf"\b{p}\b", function)]
        code = python_function(function)
        rows = []
        for index in range(1 << len(used)):
            scope = {p: (index >> bit) & 1 for bit, p in enumerate(used)}
            if eval(code, {}, scope) & 1:
                rows.append("".join(str(scope[p]) for p in used) + " 1")
        header = " ".join(name(connections[p]) for p in used)
        lines.append(f".names {header} {name(current)}".replace("  ", " ") + ("\n" + "\n".join(rows) if rows else ""))
        stack.extend(connections[p] for p in used)
    output = name(net)
    lines.append(f".names {output} out\n{'0' if invert else '1'} 1")
    return inputs, names, lines


def input_name(key):
    return "i_" + re.sub(r"\W", "_", key)


def write_blif(path, inputs, names, lines):
    with open(path, "w") as handle:
        handle.write(".model cone\n")
        handle.write(".inputs " + " ".join(input_name(key) for key in sorted(inputs)) + "\n")
        handle.write(".outputs out\n")
        for key in sorted(inputs):
            handle.write(f".names {input_name(key)} {names['leaf:' + key]}\n1 1\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write(".end\n")


def prove_equal(after, before, library, net_after, net_before, invert, held, folder):
    inputs_a, names_a, lines_a = cone_blif(after, library, net_after, held, False)
    inputs_b, names_b, lines_b = cone_blif(before, library, net_before, held, invert)
    union = inputs_a | inputs_b
    for names, lines, inputs in ((names_a, lines_a, inputs_a), (names_b, lines_b, inputs_b)):
        for key in union - inputs:
            names["leaf:" + key] = f"u{len(names)}"
    # Leaves map by name; a leaf missing on one side is an unused input there.
    write_blif(folder / "after.blif", union, names_a, lines_a)
    write_blif(folder / "before.blif", union, names_b, lines_b)
    result = subprocess.run(["yosys-abc", "-c", f"cec {folder / 'after.blif'} {folder / 'before.blif'}"],
                            capture_output=True, text=True, timeout=120)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return True
    if "NOT EQUIVALENT" in text or "are not equivalent" in text.lower():
        return False
    sys.exit(f"patch_netlist: cec gave no verdict:\n{text[-2000:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--after", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--db-nets", required=True,
                        help="nets of the start database with their drivers (patch_apply.py --dump-nets)")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=LEVEL",
                        help="input ports held in functional mode, such as scan_en=0")
    parser.add_argument("--ignore-outputs", nargs="*", default=[], metavar="PATTERN",
                        help="outputs that only the layout drives, such as scan_out*")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", default="cdd-eco")
    parser.add_argument("--out", required=True, help="JSON description of the patch")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    macros = read_liberty(args.macro_liberty)
    macro_pins = {name: info["pins"] for name, info in macros.items()}
    for info in macro_pins.values():
        for pin in list(info):
            info[pin.split("[")[0]] = info[pin]
    before = Netlist(args.before, library, macro_pins)
    after = Netlist(args.after, library, macro_pins)

    def next_state_net(netlist, register):
        return netlist.cells[register][1]["D"]

    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    value_before = simulate(before, library, args.width, args.seed, held)
    value_after = simulate(after, library, args.width, args.seed, held)

    registers_before = before.registers(library)
    registers_after = after.registers(library)
    new_registers = sorted(registers_after - registers_before)
    lost = sorted(registers_before - registers_after)
    if lost:
        sys.exit(f"patch_netlist: registers of release 1.0 missing after the patch: {lost[:10]}")
    changed = sorted(name for name in registers_before & registers_after
                     if value_before(next_state_net(before, name)) != value_after(next_state_net(after, name)))

    # Outputs and macro inputs must keep their function: the patch only
    # reaches registers.
    for port in after.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_outputs):
            continue
        if port in after.loads or port in after.driver:
            if value_before(port) != value_after(port):
                changed_port = port
                sys.exit(f"patch_netlist: output {changed_port} changes; not handled")

    # Signatures of release 1.0's nets, for reuse of equal logic. Only a net
    # that the start database still has, driven by the same cell, is reused.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    database = {}
    for line in Path(args.db_nets).read_text().splitlines():
        net, driver = line.split()
        database[net] = driver
    signature = {}
    for net in before.driver:
        if database.get(escaped(net)) != escaped(before.driver[net][0]):
            continue
        cell = before.driver[net][0]
        master = before.cells[cell][0]
        if master in library and library[master]["sequential"]:
            continue
        word = value_before(net)
        if word in (0, (1 << args.width) - 1):
            continue
        signature.setdefault(word, net)

    # CONES
    # From each changed or new register's D back to registers, macros,
    # ports or a net of release 1.0 with the same word.
    cells = {}
    reused = {}
    inverted = {}
    refused = 0
    scratch = Path(tempfile.mkdtemp(prefix="patch_netlist_"))
    stack = [next_state_net(after, name) for name in changed + new_registers]
    for name in new_registers:
        master, connections = after.cells[name]
        for pin, net in connections.items():
            if library[master]["pins"].get(pin) == "input" and pin not in ("D", "CLK"):
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = leaf_key(after, library, net)
        if key is not None:
            continue
        word = value_after(net)
        if word in signature and prove_equal(after, before, library, net, signature[word], False, held, scratch):
            reused[net] = signature[word]
            continue
        inverse = word ^ ((1 << args.width) - 1)
        if inverse in signature and prove_equal(after, before, library, net, signature[inverse], True, held,
                                                scratch):
            inverted[net] = signature[inverse]
            continue
        if word in signature or inverse in signature:
            refused += 1
        cell, pin = after.driver[net]
        if cell in cells:
            continue
        master, connections = after.cells[cell]
        cells[cell] = master
        for input_pin, input_net in connections.items():
            if library[master]["pins"].get(input_pin) == "input":
                stack.append(input_net)

    patch = {
        "new_registers": {name: after.cells[name][0] for name in new_registers},
        "changed_registers": changed,
        "cells": {cell: {"master": master, "pins": after.cells[cell][1]} for cell, master in sorted(cells.items())},
        "registers": {name: after.cells[name][1] for name in changed + new_registers},
        "reused_nets": reused,
        "inverted_nets": inverted,
        "leaves": {},
    }
    for cell in list(patch["cells"]) + changed + new_registers:
        for pin, net in after.cells[cell][1].items():
            master = after.cells[cell][0]
            if library[master]["pins"].get(pin) != "input" or net in reused or net in inverted:
                continue
            key = leaf_key(after, library, net)
            if key is not None:
                patch["leaves"][net] = key
    Path(args.out).write_text(json.dumps(patch, indent=1, sort_keys=True) + "\n")
    print(f"patch_netlist: {len(new_registers)} new registers, {len(changed)} changed registers, "
          f"{len(cells)} cells and {len(inverted)} inverters, {len(reused)} nets of release 1.0 reused "
          f"({refused} equal in simulation refused by cec), "
          f"{len(patch['leaves'])} leaves")
    for name in changed:
        print(f"patch_netlist: changed {name}")


if __name__ == "__main__":
    main()
