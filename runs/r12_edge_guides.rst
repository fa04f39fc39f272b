=========================================================================
Run r12: route guides out of the partitions, the merger's ECO round again
=========================================================================

1 The end of run r11
====================

Run r11 (flow of commit b017c01, from the top's floorplan, 8 threads; its
start is in runs/r10_top_edges.rst, section 4) was stopped in its second
ECO round. From that round's log (``eco_repair2.log``): on the first
round's routed extraction, 90 buffers in 80 nets and 12 hold buffers; 285
cells new, moved, resized or rewired; a full global route of 17,840 nets
without overflow; on the new global routes, 41 buffers in 32 nets, 5 more
and 2 hold buffers. Detailed routing ran 61 iterations and ended with 3
shorts on M6, from the router's report:

* ``cand_pkt[73]`` twice against the merger, at its west edge
  (x 194.832 um), 91 nm inside, at y 66.7 and 75.8 um;
* ``bcast_horizon[18]`` against slice 3, at its west edge (x 266.760 um),
  99 nm inside, at y 94.0 um.

The run was stopped when the cleanup's first round began. It reached no
final database, so it had no sign-off run.

2 Cause: the global router's guides inside the partitions
=========================================================

The guides that the global router wrote into r11's global-route database
were read with a probe (2 threads). ``bcast_time[14]``, one of r11's route
stage shorts, had its pin's gcell at slice 3's west edge, which lies on the
gcell grid (x 266.760 um, gcell column 468, 0.57 um), so that column lies
wholly inside the slice. The net came down M7 along that column from the
channel north of slice 3 (y 112.3 to 102.6 um) and had M6, M5 and M4 guides
at its pin's gcell: the router's via stack from M7 to the M4 pin stood
inside the slice's M5 and M6 obstruction, and detailed routing had no guide
in which the turn from M7 to M6 was legal. The merger's west edge lies
108 nm inside its gcell column (341); ``cand_pkt[200]`` had its via stacks
in that column over two of its pins on the merger and ran M7 between them.

The global router counts a pin's gcell as reachable by a via stack
whatever the obstruction above the pin, so neither the supply straps'
move (r11) nor the M7 strips (r10) changed these guides.

3 The fix: guides moved out before each detailed route
======================================================

``flow/tsm_top/edge_guides.tcl`` (commit 3c4cf9e) runs in the top's
``detailed_route`` wrapper (``route_layers.tcl``), so in the route stage,
both ECO rounds and their cleanup. For each net without wires, a gcell of
its guides on M5 or M6 that is not over the net's own pin on that layer
and lies at least half inside that layer's obstruction of a partition, or
overlaps it over one of the net's pins on another layer, is removed, and
the net's gcells in that column (or row) are copied outwards up to the
first gcell clear of the obstruction. A net whose guides would come apart,
lie off the gcell grid, or reach more than two gcells in keeps them.

Probes on r11's global-route database, each followed by a full detailed
route with the route stage's options:

====================================  =====  ============  ==========  =====================================
Criterion                             Nets   Gcells        Threads     Detailed route
====================================  =====  ============  ==========  =====================================
half a gcell inside only              53     105 removed   4           3 violations at iteration 19, stopped:
                                                                       ``cand_pkt[200]`` M5 and M6 at the
                                                                       merger's west edge
also any overlap over a pin           260    475 removed,  8           0 violations after 5 iterations
                                             3,029 added
====================================  =====  ============  ==========  =====================================

r11's own route stage, on the same database and 8 threads, had ended with
2 shorts after 49 iterations (2,375 s); the probe's route took 18 minutes,
with 323,673 um of wire (+0.02%) and 173,516 vias (+0.4%). A second run of
the function on the changed guides finds nothing left to move.

4 The merger's ECO round again
==============================

The merger's ECO stage inputs had changed in content since its r4 build
(``eco_repair.tcl`` of a2f07c9, which repairs again on the new global
routes), so its ECO round, final database and views were built again with
the flow of commit 1e1abae on 4 threads: 6,084 cells new, moved, resized
or rewired, 32,369 nets routed again, 0 violations without cleanup. Its
full sign-off run (``signoff run signoff/tsm_merger.toml -j 6 --record``,
excerpts/r12_tsm_merger_signoff.txt): **SIGNOFF PASS**, 26 checks passed;
setup +202.3 ps at SS, hold +5.5 ps at FF (r4: +7.3 ps), IR drop 0.14%,
cell area 4,500.3 um2. Its own checks (``make check-targets-tsm_merger
measure-b0-tsm_merger scan-flush-tsm_merger``): SLVT 7.9% of cells, hold
buffers 7.48% of cell area, 49.9% of the rows, 11 nets over 90 ps at SS
and 110 hold endpoints under 10 ps at FF (allowance 1,596 each), four
chains flushed.

5 The top
=========

The top was built again from its floorplan on the new merger views, with
the flow of commit 3c4cf9e, on 8 threads.
