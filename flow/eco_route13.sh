#!/bin/bash
# ============================================================================
# eco_route13.sh: route stage of release 1.3, in rounds
# ============================================================================
#
# Each round routes the changed nets in a scratch session (eco_metal.tcl),
# encodes their wires into the rewired database (eco_splice.py), checks it
# and the base over the same boxes (eco_splice.tcl, eco_drc_box.tcl), and
# judges the markers (eco_markers.py). A held neighbour that a marker pairs
# with the patch is left unheld in the next round; after five rounds the
# stage fails.

set -o pipefail
B=${FLOW_BUILD:?}
OPENROAD="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
rm -f "$B/10_metal_unheld.txt"
for round in 1 2 3 4 5; do
    echo "eco_route13: round $round"
    $OPENROAD -log "$B/metal_$round.log" flow/eco_metal.tcl > /dev/null || exit 1
    openroad -python -no_splash -exit flow/eco_splice.py > "$B/splice_py_$round.log" 2>&1 \
        || { tail -5 "$B/splice_py_$round.log"; exit 1; }
    grep "^eco_splice" "$B/splice_py_$round.log"
    $OPENROAD -log "$B/splice_$round.log" flow/eco_splice.tcl > /dev/null || exit 1
    $OPENROAD -log "$B/drc_base_$round.log" flow/eco_drc_box.tcl > /dev/null || exit 1
    python3 flow/eco_markers.py "$B"
    status=$?
    grep -h "^eco_metal" "$B/metal_$round.log"
    if [ $status -eq 0 ]; then
        echo "eco_route13: clean after round $round"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        exit 1
    fi
done
echo "eco_route13: patch markers remain after five rounds"
exit 1
