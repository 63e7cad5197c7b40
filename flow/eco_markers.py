#!/usr/bin/env python3
# ============================================================================
# eco_markers.py: design rule markers of the spliced database against the
# base's, box by box
# ============================================================================
#
# For each box of 10_splice_boxes.txt, the router's check has run on the
# spliced database (10_splice_drc_BOX.rpt) and on the base
# (10_base_drc_BOX.rpt). The patch passes when no marker names a changed
# net and every other marker of the spliced database is one of the base's,
# which sign-off has passed. Changed nets and the neighbours that the router
# moved count as the patch's. For a marker of the patch, the other nets that
# it names go to 10_metal_unheld.txt, which eco_metal.tcl leaves unheld on
# its next round, and the script exits 3. A marker of the patch that names no
# other net, any other difference, or a report that can't be read exits 1.

import argparse
import os
import re
import sys


def markers(path):
    if not os.path.exists(path):
        raise SystemExit("eco_markers: no report %s" % path)
    with open(path) as source:
        text = source.read()
    found = []
    for block in text.split("violation type:")[1:]:
        match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", block)
        if not match:
            raise SystemExit("eco_markers: can't read a marker of %s: %s" % (path, block.strip()[:200]))
        nets = tuple(sorted(re.findall(r"net:(\S+)", block)))
        found.append((block.split("\n")[0].strip(), nets, match.group(5),
                      tuple(float(value) for value in match.groups()[:4])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    arguments = parser.parse_args()
    build = arguments.build

    changed = set()
    for name in ("10_changed_nets.txt", "10_metal_moved.txt"):
        with open(os.path.join(build, name)) as source:
            changed |= {line.strip() for line in source if line.strip()}
    unheld_path = os.path.join(build, "10_metal_unheld.txt")
    unheld = set()
    if os.path.exists(unheld_path):
        with open(unheld_path) as source:
            unheld = {line.strip() for line in source if line.strip()}
    with open(os.path.join(build, "10_splice_boxes.txt")) as source:
        labels = [line.split()[0] for line in source if line.strip()]
    if "patch" not in labels:
        raise SystemExit("eco_markers: no patch box")

    patch_markers = []
    extra = []
    for label in labels:
        spliced = markers(os.path.join(build, "10_splice_drc_%s.rpt" % label))
        base = markers(os.path.join(build, "10_base_drc_%s.rpt" % label))
        base_set = set(base)
        ours = [marker for marker in spliced if set(marker[1]) & changed]
        others = [marker for marker in spliced if not set(marker[1]) & changed]
        patch_markers += ours
        extra += [marker for marker in others if marker not in base_set]
        print("eco_markers: %-8s spliced %3d markers (%d of the patch), base %3d"
              % (label, len(spliced), len(ours), len(base)))
    for marker in extra:
        print("eco_markers: FAIL marker not in the base: %s" % (marker,))
    if extra:
        return 1
    for marker in patch_markers:
        print("eco_markers: patch marker: %s" % (marker,))
    if patch_markers:
        neighbours = {net for marker in patch_markers for net in marker[1] if net not in changed}
        if not neighbours or neighbours <= unheld:
            print("eco_markers: FAIL patch markers that no unheld neighbour can clear")
            return 1
        with open(unheld_path, "w") as output:
            for name in sorted(unheld | neighbours):
                output.write(name + "\n")
        print("eco_markers: %d neighbours left unheld on the next round: %s"
              % (len(unheld | neighbours), " ".join(sorted(unheld | neighbours))))
        return 3
    print("eco_markers: PASS no marker names a changed net, and every other marker is the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
