=====================================================================
Run r2: every level placed within the period
=====================================================================

1 What was run
==============

``make place-tsm_slice``, ``place-tsm_merger``, ``views-tsm_slice``,
``views-tsm_merger`` and ``place-tsm_top`` on the RTL of commit 198e475, with
8 threads for each level. Each level was synthesized at full size, scan flops
were swapped in after the floorplan, the power grid was built, and the cells
were placed globally and in detail with timing-driven repair. The top was
placed with the partitions as hard macros, from LEF and Liberty views written
from their placed databases one corner a session. The flow's own checks
(constraints matched, endpoints constrained, macros legal, supplies
connected, SLVT share) and ``make check-floorplan-LEVEL`` passed at every
level, and ``signoff run --early`` gave PARTIAL with every judged check
passing at every level.

2 Results
=========

The placed figures at SS in the functional mode are as follows (excerpts in
excerpts/).

==========  ========  ========  ===========  =========  =========  ======  ======
Level       WNS (ps)  TNS (ps)  Cell area    Rows used  Flops      Gates   SLVT
==========  ========  ========  ===========  =========  =========  ======  ======
tsm_slice   +16.7     0         6,751 um2    56.0%      6,688      59      14.2%
tsm_merger  +223.1    0         3,918 um2    53.2%      5,413      32      9.6%
tsm_top     +1.4      0         1,497 um2    11.2%      1,467      0       10.6%
==========  ========  ========  ===========  =========  =========  ======  ======

The shift mode has +205 ps, +223 ps and +721 ps of slack. The slice's
synthesized netlist has 49,100 cells, the merger's 23,715 and the top's 7,998
of its own.

The slice's worst path runs from the registered horizon through the raise of
an idle cluster's bound into the order bits of the order select. Against r1,
the retimed front end and the queue changes took the slice from -16.6 ps to
+16.7 ps and from 56,546 to 51,683 cells. Registering the reset inside the
merger took it from +100.3 ps to +223.1 ps.

The top's worst path runs from the trace reset synchronizer through the gate
that holds ``ing3_ready`` low in reset to the pin, 631.6 ps against the 633 ps
that the 445 ps output budget leaves. One synchronizer output reaches the
seven gated outputs on both long edges. A copy of the synchronizer next to
each edge's pins would shorten it, and this is the next change for the top.

3 Function checks on the same RTL
=================================

``signoff run signoff/tsm_top.toml --only design,bench`` passed all ten runs,
with ``bench_egress_packets_per_cycle`` = 1.0 over a window of 3,000 cycles.
``--only coverage,mutants`` gave 100% of lines and 99.7% of branches, and
caught 29 of 30 mutants over all modules and 20 of 20 in control logic. The
surviving mutant inverts the value-valid term of an unstarted cluster in the
slice's order select. It matters only while the horizon is not valid, when
that cluster's value is ``T - SKEW_WINDOW``, which is before every time in the
unit, so the slice picks the same head either way. No test was found that
reaches it, and it stays listed as a survivor.

4 The project's own checks on bad input
=======================================

``scripts/check_floorplan.tcl`` was run on a slice database with one SRAM
flipped and ``ing_valid`` moved to the north edge. It failed three items
(macro orientation, keep-out and ingress pin side) and exited with 1. The
flow's placed checks were run with an SDC that names a port that does not
exist, and failed "constraints matched" and "endpoints constrained".

5 Not run
=========

Clock trees, scan chain stitching, routing, hold at FF, transition limits,
power, IR drop, GDS and the full sign-off run were not run. Runs of the RTL
with a random start state stop on a skid FIFO assertion in the first cycle,
before the registered reset has reached the slice, and were not pursued.
