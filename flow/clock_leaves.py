#!/usr/bin/env python3
# ============================================================================
# clock_leaves.py: how far each leaf net's arrival moved between two layouts
# ============================================================================
"""Reads two tables of flow/clock_leaves.tcl (the tree stage's estimate and
the final extraction) and prints, for the leaf nets found in both, how far
the earliest register arrival at SS moved, as a histogram in 5 ps bins and
its range. Fails when a table is missing, a line does not parse, or the two
tables share no leaf net."""

import sys


def read(path):
    leaves = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"clock_leaves: {path}:{number}: cannot parse: {line.rstrip()}")
            name, cell, gate, levels, count, low, high = fields
            leaves[name] = (float(low), float(high), gate)
    return leaves


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_leaves.py TREE_STAGE_TABLE FINAL_TABLE")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("clock_leaves: the two tables share no leaf net")
    moves = [after[name][0] - before[name][0] for name in common]
    bins = {}
    for move in moves:
        key = int(move // 5) * 5
        bins[key] = bins.get(key, 0) + 1
    print(f"leaf nets in both: {len(common)} (tree stage {len(before)}, final {len(after)})")
    for key in sorted(bins):
        print(f"  {key:+5d} to {key + 5:+5d} ps  {bins[key]:5d}")
    print(f"earliest arrival moved from {min(moves):+.1f} to {max(moves):+.1f} ps, "
          f"a range of {max(moves) - min(moves):.1f} ps")


main()
