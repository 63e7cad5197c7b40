#!/usr/bin/env python3
# ============================================================================
# eco_cones.py: changed register cones between two netlists
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF)")
MACRO_OUTPUT = re.compile(r"^rd_out")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$")
BIT = re.compile(r"\\\S+|[^\s,{}]+")

PATTERNS = 8192
WIDTH_MASK = (1 << PATTERNS) - 1

# A net whose signature has fewer ones or zeros than this is a rare event
# (a wide decode, say), which random patterns can't tell apart from other
# rare events, so it is never taken as a match.
RARE = 24


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def base_type(cell_type):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell_type)


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def cell_functions(library):
    functions = {}
    files = glob.glob(os.path.join(library, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
    if not files:
        raise SystemExit("eco_cones: no Liberty files in %s" % library)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as source:
            for line in source:
                line = line.strip()
                match = re.match(r"^cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = base_type(match.group(1))
                    continue
                match = re.match(r"^pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"^direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"^function\s*:\s*\"(.*)\"", line)
                if match and cell and pin and direction == "output":
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:

    def __init__(self, path, functions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        self.functions = functions
        cell = None
        with open(path) as source:
            for line in source:
                port = PORT.match(line)
                if port:
                    direction, _, high, low, name = port.groups()
                    bits = [name] if high is None else \
                        ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                    continue
                start = INSTANCE.match(line)
                if start and start.group(1) not in ("module", "wire", "input", "output"):
                    cell = {"type": start.group(1), "pins": {}}
                    self.cells[net_name(start.group(2))] = cell
                    continue
                if cell is not None:
                    connection = CONNECTION.match(line)
                    if connection:
                        pin, text = connection.groups()
                        text = text.strip()
                        if text.startswith("{"):
                            bits = [net_name(bit) for bit in BIT.findall(text)]
                            for index, bit in enumerate(reversed(bits)):
                                cell["pins"]["%s[%d]" % (pin, index)] = bit
                        elif text:
                            cell["pins"][pin] = net_name(text)
                    elif line.strip() == ");":
                        cell = None
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell["type"], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell_type, pin):
        if cell_type.startswith("fakeram"):
            return bool(MACRO_OUTPUT.match(pin))
        if cell_type.startswith("ICG"):
            return pin == "GCLK"
        if SEQUENTIAL.match(cell_type):
            return pin in ("Q", "QN")
        return pin in self.functions.get(base_type(cell_type), {})

    # Registers, macros and clock gates end the logic: their outputs are
    # named leaves.
    def is_leaf(self, name):
        cell_type = self.cells[name]["type"]
        return bool(SEQUENTIAL.match(cell_type)) or cell_type.startswith(("fakeram", "ICG"))

    def signatures(self, leaf_signature):
        values = {}
        for net in self.inputs:
            values[net] = leaf_signature(("port", net))
        for start in list(self.driver) + list(self.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in self.driver:
                    raise SystemExit("eco_cones: net %s has no driver" % net)
                name, pin = self.driver[net]
                cell = self.cells[name]
                if self.is_leaf(name):
                    values[net] = leaf_signature(("leaf", name, pin))
                    stack.pop()
                    continue
                inputs = {p: n for p, n in cell["pins"].items() if not self.is_output(cell["type"], p)}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = self.functions[base_type(cell["type"])][pin]
                arguments = {p: values[n] for p, n in inputs.items()}
                if function == "0":
                    value = 0
                elif function == "1":
                    value = WIDTH_MASK
                else:
                    value = eval(function, {}, arguments) & WIDTH_MASK
                values[net] = value
                stack.pop()
        return values


def reliable(value):
    ones = bin(value).count("1")
    return RARE <= ones <= PATTERNS - RARE


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--library", required=True)
    arguments = parser.parse_args()

    functions = cell_functions(arguments.library)
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions)

    # Leaves of one name get one random value in both netlists.
    generator = random.Random(1)
    leaves = {}

    def leaf_signature(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(PATTERNS)
        return leaves[key]

    old_values = old.signatures(leaf_signature)
    new_values = new.signatures(leaf_signature)

    # Old sources by signature: ports, then driver pins
    old_sources = {}
    for net, value in old_values.items():
        source = ["port", net] if net in old.inputs else ["pin"] + list(old.driver[net])
        old_sources.setdefault(value, []).append(source)
    for sources in old_sources.values():
        sources.sort(key=lambda source: (source[0] != "port", len(str(source)), source))

    # Changed and new register, macro and clock gate inputs, and outputs
    ends = []
    for name, cell in sorted(new.cells.items()):
        if not new.is_leaf(name):
            continue
        before = old.cells.get(name)
        for pin, net in sorted(cell["pins"].items()):
            if new.is_output(cell["type"], pin):
                continue
            changed = before is None or pin not in before["pins"] \
                or old_values[before["pins"][pin]] != new_values[net]
            if changed:
                ends.append((name, pin, net, before is None))
    for port in sorted(new.outputs):
        if old_values.get(port) != new_values.get(port):
            raise SystemExit("eco_cones: output %s changed, which the patch does not handle" % port)

    added_registers = {name for name, _, _, added in ends if added}
    patch = Patch(new, new_values, old_sources)

    # A new register's inputs are copied cone by cone.
    registers = {}
    for name in sorted(added_registers):
        cell = new.cells[name]
        pins = {}
        for pin, net in cell["pins"].items():
            if new.is_output(cell["type"], pin):
                pins[pin] = patch.created(net)
            elif pin == "CLK":
                pins[pin] = None
            else:
                pins[pin] = patch.copy(net)
        registers[name] = {"type": cell["type"], "pins": pins}

    # A changed register whose new function equals its old one with a
    # single new register at reset gets a select between its old input and
    # the new cone with that register set. The old cone then stays as
    # placed. Any other change copies the whole new cone.
    reconnect = []
    for name, pin, net, added in ends:
        if added:
            continue
        leaves = new_register_leaves(new, net, added_registers)
        old_net = old.cells[name]["pins"][pin]
        if len(leaves) == 1:
            leaf = leaves[0]
            leaf_net = new.cells[leaf]["pins"]["QN"]
            at_reset = cone_value(new, net, new_values, {leaf_net: WIDTH_MASK})
            if at_reset == old_values[old_net]:
                reconnect.append({"cell": name, "pin": pin,
                                  "net": patch.select(name, pin, leaf_net, net)})
                continue
        reconnect.append({"cell": name, "pin": pin, "net": patch.copy(net)})
    patch.resolve_inputs("", {})

    # Old registers on each new register's clock, for its leaf net
    clock_peers = {}
    for name in registers:
        clock = new_values[new.cells[name]["pins"]["CLK"]]
        clock_peers[name] = sorted(other for other, cell in old.cells.items()
                                   if SEQUENTIAL.match(cell["type"]) and "CLK" in cell["pins"]
                                   and old_values[cell["pins"]["CLK"]] == clock)
        if not clock_peers[name]:
            raise SystemExit("eco_cones: no old register shares the clock of %s" % name)

    simplify(patch, functions)
    result = layout_patch(patch, registers, reconnect, clock_peers)
    with open(arguments.patch, "w") as output:
        json.dump(result, output, indent=1, sort_keys=True)

    print("eco_cones: %d changed inputs, %d new registers, %d gates, %d new nets"
          % (len(reconnect), len(registers), len(patch.gates),
             sum(1 for net in result["nets"].values() if net["kind"] == "new")))
    for end in result["reconnect"]:
        print("eco_cones: %s/%s from %s" % (end["cell"], end["pin"], end["net"]))
    return 0


# Copies under forced values can hold gates with a constant input. Each is
# replaced by what it reduces to: a constant, its other input, or an
# inverter.
def simplify(patch, functions):
    changed = True
    while changed:
        changed = False
        for name, gate in list(patch.gates.items()):
            cell_type = gate["type"]
            outputs = [p for p in gate["pins"] if p in functions.get(base_type(cell_type), {})]
            inputs = [p for p in gate["pins"] if p not in outputs]
            ties = [p for p in inputs if gate["pins"][p] in ("tie0", "tie1")]
            if not ties or len(outputs) != 1:
                continue
            free = [p for p in inputs if p not in ties]
            output = outputs[0]
            function = functions[base_type(cell_type)][output]
            table = []
            for row in range(1 << len(free)):
                values = {p: int(gate["pins"][p] == "tie1") for p in ties}
                values.update({p: (row >> index) & 1 for index, p in enumerate(free)})
                table.append(eval(function, {}, values) & 1)
            replacement = None
            if all(bit == table[0] for bit in table):
                replacement = "tie%d" % table[0]
            for index, p in enumerate(free):
                column = [(row >> index) & 1 for row in range(1 << len(free))]
                if table == column:
                    replacement = gate["pins"][p]
                elif table == [1 - bit for bit in column]:
                    flavor = re.search(r"_ASAP7_75t_(L|R|SL)$", cell_type).group(1)
                    gate["type"] = "INVx1_ASAP7_75t_" + flavor
                    gate["pins"] = {"A": gate["pins"][p], "Y": gate["pins"][output]}
                    changed = True
                    break
            if replacement is not None:
                target = gate["pins"][output]
                del patch.gates[name]
                patch.nets.pop(target, None)
                for other in patch.gates.values():
                    for pin, net in other["pins"].items():
                        if net == target:
                            other["pins"][pin] = replacement
                patch.aliases[target] = replacement
                changed = True


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def layout_name(name):
    name = re.sub(r"^eco[._]", "", name)
    return "eco_" + re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", name)).strip("_")


# Patch in the form that the layout script reads: cells, pins to reconnect
# and the nets with where each comes from
def layout_patch(patch, registers, reconnect, clock_peers):
    def resolve(net):
        while net in patch.aliases:
            net = patch.aliases[net]
        return net

    nets = {}

    def net_entry(reference):
        reference = resolve(reference)
        if reference in nets:
            return reference
        source = patch.nets[reference] if reference in patch.nets else ["tie", int(reference[-1])]
        if source[0] == "new":
            nets[reference] = {"kind": "new", "name": layout_name(reference) + "_net"}
        elif source[0] == "tie":
            nets[reference] = {"kind": "tie", "value": source[1]}
        elif source[0] == "pinnet":
            nets[reference] = {"kind": "pinnet", "cell": odb_name(source[1]), "pin": source[2]}
        else:
            nets[reference] = {"kind": "old", "sources": [
                [kind, odb_name(name)] + rest for kind, name, *rest in source]}
        return reference

    cells = []
    for name, gate in sorted(patch.gates.items()):
        cells.append({"name": layout_name(name), "master": gate["type"], "register": False,
                      "pins": {p: net_entry(n) for p, n in gate["pins"].items()}})
    for name, register in sorted(registers.items()):
        cells.append({"name": odb_name(name), "master": register["type"], "register": True,
                      "peers": [odb_name(peer) for peer in clock_peers[name]],
                      "pins": {p: net_entry(n) for p, n in register["pins"].items() if n is not None}})
    return {
        "cells": cells,
        "reconnect": [{"cell": odb_name(end["cell"]), "pin": end["pin"], "net": net_entry(end["net"])}
                      for end in reconnect],
        "nets": nets,
    }


def new_register_leaves(netlist, net, added_registers):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        name, _ = netlist.driver[current]
        if netlist.is_leaf(name):
            if name in added_registers:
                found.add(name)
            continue
        cell = netlist.cells[name]
        stack.extend(n for p, n in cell["pins"].items() if not netlist.is_output(cell["type"], p))
    return sorted(found)


def cone_value(netlist, net, values, forced):
    memo = dict(forced)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        name, pin = netlist.driver.get(current, (None, None))
        if name is None or netlist.is_leaf(name):
            memo[current] = values[current]
            stack.pop()
            continue
        cell = netlist.cells[name]
        inputs = {p: n for p, n in cell["pins"].items() if not netlist.is_output(cell["type"], p)}
        waiting = [n for n in inputs.values() if n not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        function = netlist.functions[base_type(cell["type"])][pin]
        memo[current] = eval(function, {}, {p: memo[n] for p, n in inputs.items()}) & WIDTH_MASK
        stack.pop()
    return memo[net]


class Patch:

    def __init__(self, netlist, values, old_sources):
        self.netlist = netlist
        self.values = values
        self.old_sources = old_sources
        self.gates = {}
        self.nets = {}
        self.selects = 0
        self.aliases = {}

    def created(self, net):
        name = "eco." + net
        self.nets[name] = ["new"]
        return name

    # The new netlist's cone of a net, down to nets that the old one has,
    # under the forced values of some nets; returns the patch net.
    def copy(self, net, forced=None, suffix=""):
        forced = forced or {}
        values = {}
        result = None
        stack = [net]
        while stack:
            current = stack.pop()
            if current in values:
                continue
            value = forced.get(current)
            if value is None:
                value = cone_value(self.netlist, current, self.values, forced) if forced else self.values[current]
            values[current] = value
            name, pin = self.netlist.driver.get(current, (None, None))
            if value == 0 or value == WIDTH_MASK:
                if forced or name is None or not self.netlist.is_leaf(name):
                    self.nets["tie" + str(int(value != 0))] = ["tie", int(value != 0)]
                    continue
            if value in self.old_sources and (reliable(value) or name is None or self.netlist.is_leaf(name)):
                self.nets["old." + current + suffix] = self.old_sources[value][:4]
                continue
            if name is None:
                raise SystemExit("eco_cones: input %s is not in the old netlist" % current)
            if self.netlist.is_leaf(name):
                self.created(current)
                continue
            cell = self.netlist.cells[name]
            gate = "eco." + name + suffix
            pins = {}
            for input_pin, input_net in cell["pins"].items():
                if self.netlist.is_output(cell["type"], input_pin):
                    pins[input_pin] = "eco." + input_net + suffix
                    self.nets[pins[input_pin]] = ["new"]
                else:
                    stack.append(input_net)
            self.gates[gate] = {"type": cell["type"], "pins": pins, "inputs": {
                p: n for p, n in cell["pins"].items() if not self.netlist.is_output(cell["type"], p)},
                "forced": suffix}
        return self.reference(net, values, suffix)

    def reference(self, net, values, suffix):
        value = values[net]
        if "eco." + net + suffix in self.nets:
            return "eco." + net + suffix
        if "old." + net + suffix in self.nets:
            return "old." + net + suffix
        if "eco." + net in self.nets:
            return "eco." + net
        return "tie" + str(int(value != 0))

    # Old input when the new register is at reset, else the new cone with
    # the register set: AO22 with an inverter on the register's QN
    def select(self, cell, pin, leaf_net, net):
        set_values = {leaf_net: 0}
        taken = self.copy(net, set_values, "__set")
        self.resolve_inputs("__set", set_values)
        self.selects += 1
        register = "eco." + leaf_net
        self.nets[register] = ["new"]
        active = register + "__inverse"
        if active not in self.nets:
            self.nets[active] = ["new"]
            self.gates["eco_select_inverter." + leaf_net] = {
                "type": "INVx1_ASAP7_75t_L", "pins": {"A": register, "Y": active}, "inputs": {}, "forced": ""}
        old_input = "pin." + cell + "/" + pin
        self.nets[old_input] = ["pinnet", cell, pin]
        output = "eco_select.%s/%s" % (cell, pin)
        self.nets[output] = ["new"]
        self.gates["eco_select." + cell + "/" + pin] = {
            "type": "AO22x1_ASAP7_75t_L",
            "pins": {"A1": active, "A2": taken, "B1": register, "B2": old_input, "Y": output},
            "inputs": {}, "forced": ""}
        return output

    # Input pins of copied gates point at patch nets.
    def resolve_inputs(self, suffix, forced):
        for gate in self.gates.values():
            if gate["forced"] != suffix or not gate["inputs"]:
                continue
            for pin, net in gate["inputs"].items():
                value = forced.get(net)
                if value is None:
                    value = cone_value(self.netlist, net, self.values, forced) if forced else self.values[net]
                gate["pins"][pin] = self.reference(net, {net: value}, suffix)
            gate["inputs"] = {}


if __name__ == "__main__":
    sys.exit(main())
