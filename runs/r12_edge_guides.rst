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
the flow of commit 3c4cf9e (8 threads) through its second ECO round, and
its slew stage with that of 8a23a1d. From the stage logs:

* Global route without overflow, 14.94% use (M7 5.39%).
* Route stage: the guides of 238 nets moved (462 gcells removed, 3,475
  added); detailed routing ended with 0 violations after 7 iterations
  (1,149 s).
* First ECO round: 1 output port buffered; 203 buffers in 188 nets and
  148 hold buffers on the routed extraction; 4,131 cells new, moved,
  resized or rewired, 17,578 nets routed again; on the new global routes
  (no overflow) 138 buffers in 83 nets, 7 more and 35 hold buffers; the
  guides of 396 nets moved; 0 violations, no cleanup.
* Second ECO round: 99 buffers in 88 nets and 25 hold buffers; 343 cells
  changed, 17,882 nets routed again; 49 buffers in 34 nets and 12 hold
  buffers on the new global routes; the guides of 385 nets moved; 0
  violations, no cleanup.

So the route stage and both ECO rounds ended clean for the first time
since run r8, where r9 to r11 had each left one to three shorts at the
partitions' pin edges.

The slew stage found 15 pins over the 120 ps limit, all inputs of leaf
buffers on one clock net of the register tree,
``clknet_3_3_0_clkbuf_side_west_trace_clk_net``: its driver stands in the
channel between slice 0 and the merger at y 95 um, its 15 leaf buffers
along the die's south edge at y 3 to 12 um and x 184 to 223 um (165 to
192 ps). In run r11's clock-tree database the same driver fed a single
buffer that the tree's repair had put half way; in r12 it did not. The ECO
rounds' repair skips clock nets. Six drivers were swapped to SLVT cells,
which left the clock pins at 165 to 185 ps.

The stage then got the split of commit 8a23a1d (``FLOW_SLEW_SPLIT_LOADS``
8). Its first form routed only the changed nets again on the routed
database: detailed routing reported connectivity breaks on unchanged nets
and crashed (exit 139), as the ECO rounds of r3 and r4 had with partial
reroutes. Its second form routes every net again: ``eco_split_1``
(BUFx8_ASAP7_75t_SL) at the loads' centre, 17 cells new, moved or rewired,
17,944 nets routed again; on the global routes (no overflow) 16 buffers in
15 nets, 6 setup buffers, 3 cells to another threshold voltage and 10 hold
buffers; the guides of 383 nets moved. Detailed routing ended with 2
violations on one net, ``bcast_time[10]``: an M6 line end 29 nm outside
slice 3's west edge at y 104.45 um, too close to the slice's obstruction
(metal spacing and end of line), which three cleanup rounds did not clear.
After it, no pin lay within 10% of the slew limit, and the worst hold
slack was +7.82 ps (+1.07 ps before the split).

Own checks on the final database (``make check-targets-tsm_top
measure-b0-tsm_top scan-flush-tsm_top``): SLVT 11.3% of cells, hold
buffers 3.90% of cell area, widest channel 11.90 um, 36 nets over 90 ps at
SS and 16 hold endpoints under 10 ps at FF (allowance 822 each), eight
chains flushed; all pass.

6 Sign-off of the top
=====================

``signoff run signoff/tsm_top.toml -j 14 --record`` on r12's final database
(slew stage of 8a23a1d), with no pending row
(excerpts/r12_tsm_top_signoff.txt): **SIGNOFF FAIL**, 26 checks passed;
routing, DRC and LVS failed.

* Passed: electrical (slew met everywhere, 13 of 13 items), slack (setup
  +25.3 ps at SS, hold +7.0 ps at FF), clocks (port skew of trace_clk 35.1
  ps at SS, 22.5 ps at TT, 21.4 ps at FF against 55.55 ps), IR drop
  (1.64% VDD, 1.87% VSS against 2.0%), macros, levels, bench, gatesim,
  equivalence, mutants and the rest.
* Routing: "no wire has a patch", with 13,456 minimum-area misses on M2
  and more on M3 to M6 and 1,578 corner spacings on M2 to M7. The slew
  stage extracted parasitics in its own process, which drops the router's
  patches from the database, and then wrote that database; DRC's 10,661 V1
  enclosures by M2 and its corner spacings are the same cause.
* LVS and DRC: 3 wires, vias or pins of the database missing from the GDS,
  all on M2, at (56.994, 5.517), (224.574, 8.523) and (190.374, 205.857) um;
  the cause was not read.

These misses are in signoff/pending with their figures. Commit 6b68f03
extracts the stage's parasitics in a run of its own (``extract.tcl``) and
writes the split path's database before its closing extraction; the slew
stage was running again with it when this record was written. The flat
timing run, which was to read r12's finals, started that rebuild of the
stage through make's dependencies and had not run on r12's finals.

7 The slew stage again
======================

The slew stage ran again on r12's second-round database with the flow of
commit 83c08ca (parasitics extracted in a run of their own, 6b68f03; one
cleanup round, then a reroute of the nets still listed in guides widened
by a gcell). From its log: the same 6 swaps and split as before, 17,944
nets routed again, 16 buffers in 15 nets, 6 setup buffers, 3 cells to
another threshold voltage and 10 hold buffers on the global routes; the
detailed route, its cleanup round and the reroute in widened guides each
left ``bcast_time[10]`` with the same M6 metal spacing and end of line at
(266.731-266.760, 104.448-104.480) um, beside slice 3's west edge. The
reroute in widened guides did not reach ``edge_guides.tcl``'s move, which
kept the net ("guides off the gcell grid": it takes the gcell from the
smallest guide side, three gcells once widened). No pin within 10% of the
slew limit; worst hold +7.82 ps.

That the line end stays at the same place in every reroute points to the
access to the net's pin itself: a via stack at the pin's own edge whose M6
enclosure comes within the spacing of the slice's M6 obstruction. Next: a
detailed-route obstruction on M5 and M6 a spacing wide along the
partitions' pin edges, so that pin access turns up outside it.

The flat run (``make flat-timing``, excerpts/r12_flat_timing.txt) on these
finals, with the merger's of r12 and the slice's of r4, passed in both
modes: func setup +9.1 ps at SS, hold +1.6 ps at FF; shift setup +742.5 ps,
hold +1.6 ps.

A full sign-off run on this final database (``signoff run
signoff/tsm_top.toml -j 14 --record``, with signoff/pending emptied, since
a first run with r12's rows had ended its routing check with "nothing
fails under the pending row tsm_top:routing:rules/*: remove the row";
excerpts/r12_slew2_tsm_top_signoff.txt): **SIGNOFF PASS**, every check
passed or not applicable (29 passed). Setup +25.4 ps at SS and hold +7.0 ps at FF were
within 0.1 ps of section 6's; routing, DRC and LVS pass with the router's patches kept.
