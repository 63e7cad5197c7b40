.. ============================================================================
.. 005_clock_tree_trials.rst: cfg_clk delay and gate balancing trials
.. ============================================================================

==================================
Run 005: Clock tree trials
==================================

The tree stage was run alone on the placed database of run 002, in two
variants side by side at four threads, to judge two changes before a full
pass. Both variants delay the ``cfg_clk`` tree at its root to the
``core_clk`` registers' mean arrival, and both repair hold with the
crossings' hold checks put back and 50 ps of extra hold margin on the scan
inputs. The second also delays each clock gate's pin until the mean arrival
of its registers reaches that of the latest gate. A third variant, with the
tree builder's ``-balance_levels``, was stopped after its ``cfg_clk`` step
and gave no result.

The ``cfg_clk`` delay converged in three rounds with 11 ``BUFx2`` cells::

    cfg_clk, round 0: mean 140.7 ps against 342.2 ps
    cfg_clk, round 1: mean 163.9 ps against 342.2 ps
    cfg_clk, round 2: mean 285.9 ps against 342.2 ps
    cfg_clk, round 3: mean 338.1 ps against 342.2 ps

Gate balancing narrowed the spread of the gates' mean arrivals in four
rounds, with 339 buffers, but raised every arrival toward the latest gate::

    Gated branches, round 0: mean 295.6 to 389.8 ps
    Gated branches, round 3: mean 391.8 to 411.3 ps

The table below gives the figures before and after repair at the tree stage
(estimated wires, SS unless marked).

=================================== ============== ==============
Figure                              cfg_clk delay  and gate delay
=================================== ============== ==============
Setup before repair, ps             -53.0          -42.8
Hold before repair, ps              -77.5          -142.1
Hold TNS before repair, ps          -24,957        -43,600
Hold endpoints under 10 ps margin   7,009          7,881
Hold buffers inserted               8,312          stopped
Setup after repair, ps              +22.8          n/a
Hold after repair, SS / FF, ps      +20.8 / +8.2   n/a
Used area, um2                      15,722.1       n/a
=================================== ============== ==============

Gate balancing made hold worse, so it was stopped during repair and left
out of the flow. The registers of one gate still spread over tens of ps,
and the hold paths that need buffers are mostly scan shift paths between
neighbouring flip-flops of different gates: of the chains of hold buffers
in the first variant, 4,525 end at an SI pin, 1,415 at an A pin, 403 at a D
pin and the rest at other inputs, about 6,700 in all. Raising whole gates
does not help those pairs. The first variant became the flow.

ECO stage on the routed database of run 003
===========================================

The new ECO stage (extraction, the flow's constraints with the crossings'
hold checks, threshold swaps on short paths) was run on the routed database
of run 003. Its extraction gave the same worst hold as sign-off, -174.1 ps
at SS. It swapped 59 cells in eight rounds and stopped with 109 endpoints
under 2 ps, all of them too far short for a swap, while setup stayed at
+54.8 ps. Three earlier attempts failed. The first read the SPEF while an SRAM clock buffer still shared
its net's name, so the renames now come before extraction. The second
crashed in ``get_property`` on a path that a later timing query had made
stale, so the script now reads every path's pins before it queries slack
or swaps anything. The third swapped with ``replace_cell`` and then timed
setup in the same session at -2,754.4 ps, although a fresh session read
+54.8 ps on the database that it wrote. The cause inside the timer was not
traced. The swaps now go through the database (``swapMaster``), after which
the session's own figures match a fresh session's. The
hold target of the stage was then raised from 2 to 3 ps, since the flow's
extraction and sign-off's differed by up to 1.3 ps at run 003.
