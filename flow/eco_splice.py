# ============================================================================
# eco_splice.py: the changed nets' new wires into the rewired database
# ============================================================================
#
# Run by openroad -python. Encodes the wires of 10_metal_wires.txt, code by
# code as eco_metal.tcl decoded them, into the nets of 10_rewire.odb (the
# changed nets, and the neighbours of 10_metal_moved.txt in place of their
# old wires), whose every other wire is still release 1.2's, and writes 10_splice.odb for the
# checks of eco_splice.tcl. Python does this step since Tcl can't tell the
# encoder's point with an extension from a point with a property.

import os
import sys

import odb

build = os.environ["FLOW_BUILD"]

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "10_rewire.odb"))
block = db.getChip().getBlock()
tech = db.getTech()


def fail(message):
    print("eco_splice: " + message)
    sys.exit(1)


def read_wires(path):
    wires = []
    with open(path) as source:
        current = None
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "net":
                current = (fields[1], [])
            elif fields[0] == "end":
                wires.append(current)
                current = None
            elif current is None:
                fail("can't read the line %s" % line.strip())
            else:
                current[1].append(fields)
    if current is not None:
        fail("the last wire of %s has no end" % path)
    return wires


def encode(name, codes):
    net = block.findNet(name)
    if net is None:
        fail("no net %s" % name)
    if net.getWire() is not None:
        if name not in moved:
            fail("net %s still has wires" % name)
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    pending = None
    layer = None

    # A path begins at its first point, so that a rule that follows the
    # path's code still reaches it.
    def start():
        nonlocal pending
        if pending is None:
            return
        kind, value, wire_type, rule = pending
        rule_object = None
        if rule is not None:
            ndr = block.findNonDefaultRule(rule[0])
            if ndr is None:
                fail("no rule %s for %s" % (rule[0], name))
            rule_object = ndr.getLayerRule(rule[1])
        if kind == "PATH":
            target = value
        else:
            if value not in ids:
                fail("junction %s of %s is unknown" % (value, name))
            target = ids[value]
        if rule_object is None:
            encoder.newPath(target, wire_type)
        else:
            encoder.newPath(target, wire_type, rule_object)
        pending = None

    for code in codes:
        kind = code[0]
        if kind == "PATH":
            start()
            layer = tech.findLayer(code[1])
            if layer is None:
                fail("no layer %s" % code[1])
            pending = ["PATH", layer, code[2], None]
        elif kind == "JUNCTION":
            start()
            pending = ["JUNCTION", code[1], code[2], None]
        elif kind == "RULE":
            if pending is None:
                fail("a rule outside a path in %s" % name)
            pending[3] = (code[1], pending[1] if pending[0] == "PATH" else layer)
        elif kind == "POINT":
            start()
            ids[code[1]] = encoder.addPoint(int(code[2]), int(code[3]))
        elif kind == "POINT_EXT":
            start()
            ids[code[1]] = encoder.addPoint(int(code[2]), int(code[3]), int(code[4]), 0)
        elif kind == "VIA":
            start()
            via = block.findVia(code[2])
            if via is None:
                fail("no via %s for %s" % (code[2], name))
            ids[code[1]] = encoder.addVia(via)
        elif kind == "TECH_VIA":
            start()
            via = tech.findVia(code[2])
            if via is None:
                fail("no technology via %s for %s" % (code[2], name))
            ids[code[1]] = encoder.addTechVia(via)
        elif kind == "RECT":
            start()
            encoder.addRect(*[int(value) for value in code[1:5]])
        else:
            fail("can't encode %s in %s" % (kind, name))
    start()
    encoder.end()


# Neighbours that the router moved keep their pins; their old wires go.
with open(os.path.join(build, "10_metal_moved.txt")) as source:
    moved = {line.strip() for line in source if line.strip()}
wires = read_wires(os.path.join(build, "10_metal_wires.txt"))
for name, codes in wires:
    encode(name, codes)
print("eco_splice: %d nets get their new wires" % len(wires))
odb.write_db(db, os.path.join(build, "10_splice.odb"))
