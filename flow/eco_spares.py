#!/usr/bin/env python3
# ============================================================================
# eco_spares.py: a metal-only patch from spare cells, found and checked by
# signatures
# ============================================================================
#
# Reads the netlist of the base layout, the netlist of the new RTL and a
# recipe (eco/count_hold.json) that gives each spare cell of the patch its
# function. Every net of both netlists gets a signature from 8,192 random
# patterns, with registers, macros and clock gates as named inputs, as in
# eco_cones.py. The script then
#
#   1. lists the ends: the register, macro and clock gate inputs whose
#      signature differs between the netlists, and the new registers;
#   2. finds for each new:NAME of the recipe the base nets of equal (or, for
#      ~new:NAME, complementary) signature, and the base net on each pin:;
#   3. applies the recipe to a copy of the base netlist and fails unless
#      every register, macro and clock gate input of the new netlist then
#      has the same signature in the patched one;
#   4. writes the patch for flow/eco_rewire.tcl, with the candidate base
#      nets of each input and the ungated clock nets of the new register.
#
# Random patterns can't tell rare events apart (a full address decode is
# true in about 1 pattern of 256), so the check runs again on patterns that
# hold the recipe's focus registers (the register address) at one value in
# 15 of 16 patterns. It can still pass a patch that is wrong only in events
# rare under both; sign-off's equivalence check proves the patched layout
# against the new netlist.
#
# --break CELL/PIN moves one input of the recipe to the base net of the
# pin's other input, to see the check fail.

import argparse
import json
import os
import random
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_cones  # noqa: E402

MASK = eco_cones.WIDTH_MASK


# The base netlist is written by OpenROAD, with the first connection on the
# instance's line; it is rewritten one connection a line for the reader.
def normalized(path):
    with open(path) as source:
        text = source.read()
    lines = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        port = re.match(r"^(input|output)\s+(\[\d+:\d+\]\s+)?(.*)$", statement)
        if port:
            for name in port.group(3).split(","):
                lines.append("%s %s%s;" % (port.group(1), port.group(2) or "", name.strip()))
            continue
        if re.match(r"^(wire|inout|module|endmodule|assign)\b", statement):
            if statement.startswith("assign"):
                raise SystemExit("eco_spares: the base netlist has an assign: %s" % statement)
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not cell:
            raise SystemExit("eco_spares: can't read the statement %s" % statement[:200])
        lines.append("%s %s (" % (cell.group(1), cell.group(2)))
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3))
        lines.append(",\n".join("  .%s(%s)" % (pin, net.strip()) for pin, net in connections))
        lines.append(");")
    handle, name = tempfile.mkstemp(suffix=".v")
    with os.fdopen(handle, "w") as output:
        output.write("\n".join(lines) + "\n")
    return name


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def master_base(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("recipe")
    parser.add_argument("patch")
    parser.add_argument("--library", required=True)
    parser.add_argument("--break", dest="broken", default=None)
    arguments = parser.parse_args()

    functions = eco_cones.cell_functions(arguments.library)
    path = normalized(arguments.base)
    try:
        old = eco_cones.Netlist(path, functions)
    finally:
        os.remove(path)
    new = eco_cones.Netlist(arguments.new, functions)
    with open(arguments.recipe) as source:
        recipe = json.load(source)

    generator = random.Random(1)
    leaves = {}

    def leaf_signature(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(eco_cones.PATTERNS)
        return leaves[key]

    old_values = old.signatures(leaf_signature)
    new_values = new.signatures(leaf_signature)

    # A second set of patterns holds the recipe's focus registers at a value
    # in most patterns (15 of 16), so that a decode of that value, a rare
    # event above, is true in about 500 of them.
    focus = recipe.get("focus", {})
    focus_generator = random.Random(2)
    focus_leaves = {}

    def focus_signature(key):
        if key not in focus_leaves:
            value = focus_generator.getrandbits(eco_cones.PATTERNS)
            if key[0] == "leaf" and key[1] in focus:
                held = MASK if focus[key[1]] else 0
                if key[2] == "QN":
                    held ^= MASK
                keep = MASK
                for _ in range(4):
                    keep &= focus_generator.getrandbits(eco_cones.PATTERNS)
                value = (held & (MASK ^ keep)) | (value & keep)
            focus_leaves[key] = value
        return focus_leaves[key]

    # ------------------------------------------------------------------------
    # Ends
    # ------------------------------------------------------------------------

    def leaf_inputs(netlist):
        for name, cell in sorted(netlist.cells.items()):
            if netlist.is_leaf(name):
                for pin, net in sorted(cell["pins"].items()):
                    if not netlist.is_output(cell["type"], pin):
                        yield name, pin, net

    ends = []
    for name, pin, net in leaf_inputs(new):
        before = old.cells.get(name)
        if before is None:
            ends.append((name, pin))
        elif pin in before["pins"] and old_values[before["pins"][pin]] != new_values[net]:
            ends.append((name, pin))
    # Scan outputs are tied low in the RTL and driven by the chains in the
    # layout, so they are left out.
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if old_values.get(port) != new_values.get(port):
            raise SystemExit("eco_spares: output %s changed, which a spare patch does not handle" % port)
    added = sorted({name for name, pin in ends if name not in old.cells})
    print("eco_spares: %d ends, new registers %s" % (len(ends), ", ".join(added) or "none"))
    for name, pin in ends:
        print("eco_spares: end %s/%s" % (name, pin))

    register = recipe["register"]
    if added != [register["name"]]:
        raise SystemExit("eco_spares: the new registers are %s, the recipe has %s" % (added, register["name"]))

    # ------------------------------------------------------------------------
    # Base nets of the recipe
    # ------------------------------------------------------------------------

    by_value = {}
    for net, value in old_values.items():
        by_value.setdefault(value, []).append(net)

    # A base pin is CELL/PIN, or driver:CELL/PIN:PIN2 for pin PIN2 of the
    # cell that drives the net on CELL/PIN.
    def base_pin(reference):
        if reference.startswith("driver:"):
            inner, pin = reference[len("driver:"):].rsplit(":", 1)
            net = base_pin_net(inner)
            if net not in old.driver:
                raise SystemExit("eco_spares: %s has no driver" % inner)
            cell = old.driver[net][0]
        else:
            cell, pin = reference.rsplit("/", 1)
        if cell not in old.cells or pin not in old.cells[cell]["pins"]:
            raise SystemExit("eco_spares: no pin %s in the base" % reference)
        return cell, pin

    def base_pin_net(reference):
        cell, pin = base_pin(reference)
        return old.cells[cell]["pins"][pin]

    resolved = {}

    def resolve(reference):
        if reference in resolved:
            return resolved[reference]
        if reference.startswith("$"):
            result = {"kind": "new", "name": "eco13_%s_net" % reference[1:]}
        elif reference.startswith(("new:", "~new:")):
            inverse = reference.startswith("~")
            name = reference.split(":", 1)[1]
            if name not in new_values:
                raise SystemExit("eco_spares: no net %s in the new netlist" % name)
            value = new_values[name] ^ (MASK if inverse else 0)
            if not eco_cones.reliable(value):
                print("eco_spares: note: %s is a rare event for random patterns" % reference)
            candidates = sorted(net for net in by_value.get(value, []) if net in old.driver)
            if not candidates:
                raise SystemExit("eco_spares: no base net has the signature of %s" % reference)
            result = {"kind": "old", "nets": candidates}
        elif reference.startswith("pin:"):
            result = {"kind": "old", "nets": [base_pin_net(reference[4:])]}
        elif reference == "tie:low":
            result = {"kind": "tie", "value": 0}
        else:
            raise SystemExit("eco_spares: can't read the net %s" % reference)
        resolved[reference] = result
        return result

    # A rewire moves an input of a base cell to another base net of the same
    # signature (an earlier point of a buffer tree, say), which changes no
    # function. driver:CELL/PIN names the base cell that drives that pin.
    rewires = []
    for entry in recipe.get("rewire", []):
        cell, _ = base_pin(entry["cell"] + ":" + entry["pin"] if entry["cell"].startswith("driver:")
                           else entry["cell"] + "/" + entry["pin"])
        current = old.cells[cell]["pins"][entry["pin"]]
        target = resolve(entry["net"])
        if target["kind"] != "old" or old_values[target["nets"][0]] != old_values[current]:
            raise SystemExit("eco_spares: rewire of %s/%s to %s would change its function"
                             % (cell, entry["pin"], entry["net"]))
        rewires.append((cell, entry["pin"], entry["net"]))

    cells = [dict(cell) for cell in recipe["cells"]]
    if arguments.broken:
        cell_name, pin = arguments.broken.split("/")
        target = [cell for cell in cells if cell["name"] == cell_name][0]
        other = [p for p in sorted(target["pins"]) if p not in (pin, "Y")][0]
        target["pins"] = dict(target["pins"], **{pin: target["pins"][other]})
        print("eco_spares: broken on purpose: %s/%s takes the net of %s" % (cell_name, pin, other))

    # ------------------------------------------------------------------------
    # Check: the recipe applied to the base netlist
    # ------------------------------------------------------------------------

    def check_net(reference):
        entry = resolve(reference)
        if entry["kind"] == "tie":
            return "eco13_tie_low"
        return entry["name"] if entry["kind"] == "new" else entry["nets"][0]

    clock_pin = [n for p, n in new.cells[register["name"]]["pins"].items() if p == "CLK"][0]
    clock_value = new_values[clock_pin]
    clocks = sorted({net for name, cell in old.cells.items() if eco_cones.SEQUENTIAL.match(cell["type"])
                     for pin, net in cell["pins"].items() if pin == "CLK" and old_values[net] == clock_value})
    if not clocks:
        raise SystemExit("eco_spares: no base register shares the clock of %s" % register["name"])

    patched = eco_cones.Netlist.__new__(eco_cones.Netlist)
    patched.functions = functions
    patched.inputs = set(old.inputs)
    patched.outputs = set(old.outputs)
    patched.cells = {name: {"type": cell["type"], "pins": dict(cell["pins"])} for name, cell in old.cells.items()}
    for cell in cells:
        pins = {pin: check_net(reference) for pin, reference in cell["pins"].items()}
        # An input that the recipe leaves keeps its spare tie, which is high
        # for these masters (specification, section 12.2).
        ties = ("AO22x1", "NAND2x1", "XOR2x1")
        inputs = re.findall(r"\b([A-Z]\d?)\b", functions[cell["master"]]["Y"])
        for pin in inputs:
            if pin not in pins:
                if cell["master"] not in ties:
                    raise SystemExit("eco_spares: %s/%s is tied low, which the recipe must not rely on"
                                     % (cell["name"], pin))
                pins[pin] = "eco13_tie_high"
        patched.cells["eco13_" + cell["name"]] = {"type": cell["master"] + "_ASAP7_75t_L", "pins": pins}
    patched.cells[register["name"]] = {
        "type": "SDFHx1_ASAP7_75t_L",
        "pins": dict({pin: check_net(reference) for pin, reference in register["pins"].items()}, CLK=clocks[0])}
    reconnects = []
    for target, reference in sorted(recipe["reconnect"].items()):
        cell, pin = base_pin(target)
        reconnects.append((cell, pin, reference))
    for cell, pin, reference in reconnects:
        patched.cells[cell]["pins"][pin] = check_net(reference)
    for cell, pin, reference in rewires:
        patched.cells[cell]["pins"][pin] = check_net(reference)
    patched.cells["eco13_tie"] = {"type": "TIEHIx1_ASAP7_75t_L", "pins": {"H": "eco13_tie_high"}}
    patched.cells["eco13_tie_lo"] = {"type": "TIELOx1_ASAP7_75t_L", "pins": {"L": "eco13_tie_low"}}
    patched.driver = {}
    patched.loads = {}
    for name, cell in patched.cells.items():
        for pin, net in cell["pins"].items():
            if patched.is_output(cell["type"], pin):
                patched.driver[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))
    misses = []
    checked = 0
    for label, signature in (("random", leaf_signature), ("focus", focus_signature)):
        if label == "focus" and not focus:
            continue
        patched_values = patched.signatures(signature)
        expected = new_values if label == "random" else new.signatures(signature)
        for name, pin, net in leaf_inputs(new):
            cell = patched.cells.get(name)
            if cell is None or pin not in cell["pins"]:
                misses.append("%s/%s is missing" % (name, pin))
                continue
            checked += 1
            if patched_values[cell["pins"][pin]] != expected[net]:
                misses.append("%s/%s differs under the %s patterns (%d of %d)"
                              % (name, pin, label,
                                 bin(patched_values[cell["pins"][pin]] ^ expected[net]).count("1"),
                                 eco_cones.PATTERNS))
    for miss in misses[:20]:
        print("eco_spares: FAIL %s" % miss)
    if misses:
        print("eco_spares: FAIL %d of %d register, macro and clock gate inputs differ from the new netlist"
              % (len(misses), checked))
        return 1
    print("eco_spares: PASS %d register, macro and clock gate inputs of the new netlist (both sets of patterns) "
          "have the same signature in the patched base" % checked)

    # ------------------------------------------------------------------------
    # Patch for the layout
    # ------------------------------------------------------------------------

    def layout_net(reference):
        entry = resolve(reference)
        if entry["kind"] in ("new", "tie"):
            return entry
        return {"kind": "old", "nets": [odb_name(net) for net in entry["nets"]]}

    result = {
        "register": {"name": odb_name(register["name"]), "master": register["master"],
                     "pins": {pin: layout_net(reference) for pin, reference in register["pins"].items()},
                     "clocks": [odb_name(net) for net in clocks]},
        "cells": [{"name": cell["name"], "master": cell["master"],
                   "pins": {pin: layout_net(reference) for pin, reference in cell["pins"].items()}}
                  for cell in cells],
        "reconnect": [{"cell": odb_name(cell), "pin": pin, "net": layout_net(reference)}
                      for cell, pin, reference in reconnects],
        "rewire": [{"cell": odb_name(cell), "pin": pin, "net": layout_net(reference)}
                   for cell, pin, reference in rewires],
    }
    with open(arguments.patch, "w") as output:
        json.dump(result, output, indent=1, sort_keys=True)
    print("eco_spares: %d spare gates and 1 spare register, %d inputs reconnected, %d base inputs rewired, "
          "%d ungated clock nets" % (len(cells), len(recipe["reconnect"]), len(rewires), len(clocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
