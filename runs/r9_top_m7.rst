=========================================================================
Run r9: the top with M7 open over the partitions
=========================================================================

1 What was run
==============

The top was built again from its clock tree stage with the flow of commit
49e3ffb, on the partition views of run r4 and the RTL of commit f0f483e,
on 8 threads. Three changes against run r8
(runs/r8_top_die_margin.rst):

* M7 over the partitions is open to global routing
  (``flow/tsm_top/route_layers.tcl``). The global router counts a layer as
  blocked over a hard macro when the layer below it is obstructed there and
  the layer above lies outside the routing range. With M7 the top's last
  signal layer, the partitions' M6 obstruction closed M7 over every slice
  and the merger, which is why r8 routed no long M7 wire over a slice. A
  probe on r8's global-route database, stripped to the macros and the grid,
  routed three test nets from the middle channel across a slice: with
  signals on M2 to M7 they ran round the slice's edge (712 um in all);
  with M2 to M8 and M8 given no capacity, straight down M7 (327 um), and
  M7's resource rose from 388,237 to 1,026,870. Every global route now
  runs that way, and every detailed route on M2 to M7, which detailed
  routing takes from the database's layer range.
* Every global route allows congestion, and a full route fails by itself
  on any overflow in its report. The first attempt of this run stopped in
  the repair on global routes (GRT-0232) on six one-gcell horizontal steps
  of capacity 0 at the partitions' edges, which M7's new vertical capacity
  over them had let the repair's incremental routes take.
* Delay buffers shared up the register tree (commit 9126a37), first run
  here: 182 delay buffers at the tree stage (r8: 328).

Global routing ended without overflow at 15.0% use (r8: 18.6%), with M7
at 5.5% of its new resource. On global routes the late tenth of the trace
clock's registers stood at 522.0 ps at SS (525.4 ps at the tree stage),
where in r8 it had moved from 519.6 to 645.4 ps with the clock nets'
detours; the tree
was evened again with 21 delay buffers (r8: 617), west minus east
-3.2 ps at SS. The repair there met setup (+2.2 ps on global
routes) with 104 hold buffers. Detailed routing ended with 0 violations,
and the ECO round's with 0 after its cleanup.

In the routed database 72 vertical M7 runs longer than 20 um lie over a
slice (43 over slice 0, 29 over slice 3) out of 448; in r8's none of 441
did. The picture (pictures/tsm_top_final.png) shows them as the vertical
lines across the two southern slices.

2 Sign-off run
==============

The full ``signoff run signoff/tsm_top.toml -j 10 --record`` on the final
database after the first ECO round (excerpts/r9_tsm_top_signoff.txt):

::

   OPEN  electrical   slew/func/SS: 2 pins over; worst wire10082/A 0.1352 ns, _08690_/A 0.1223 ns (at most 0.12)
   FAIL  slack        pending/setup/func/SS: nothing fails under the pending row
   FAIL  clocks       pending/port_skew/*: nothing fails under the pending row
   SIGNOFF FAIL tsm_top (not signed off): 26 passed; failed: slack, clocks; open: electrical

The two failures say that setup and port skew, open in r8, are now met and
their pending rows must go. DRC (0 judged errors), LVS, IR drop (1.87%),
routing, macros and levels pass.

==================  =====================================  =====================================
Item                r8                                     r9, first ECO round
==================  =====================================  =====================================
setup at SS         -18.8 ps, 3 endpoints                  +34.1 ps
hold at FF          +1.7 ps                                +1.5 ps
port skew, SS/TT    35.4 / 48.7 ps                         26.2 / 18.7 ps
port skew, FF       58.1 ps, 24 of 533 over                20.7 ps, none over
slew over 120 ps    7 pins, worst 363 ps                   2 pins, worst 135 ps
cells, cell area    18,885, 2,257.3 um2                    16,009, 2,017.1 um2
hold buffers        9.38% of cell area                     3.10%
wire length         -                                      322,486 um (M7 27,604 um)
==================  =====================================  =====================================

The two nets left over the slew limit run north-south in the east column
(``net12129``, about 92 um from ``wire12130`` at y 211 um to ``wire10082``
at y 119 um, 19.7 fF; ``net13649``, about 70 um, 16.5 fF), routed again
from scratch in the ECO round after its repair had seen only their global
routes.

3 Own checks
============

On the final database of this run with its SPEF:

==========================  ==================================================  ========
Check                       Result                                              r8
==========================  ==================================================  ========
SLVT share                  11.1% of 16,009 cells (limit 35%)                   11.5%
hold buffer area            62.5 of 2,017.1 um2, 3.10% (limit 10%)              9.38%
top channels                11.90 um (limit 12)                                 11.90
B0 nets over 90 ps at SS    76 of 17,052 data nets (allowance 800)              89
B0 hold under 10 ps at FF   32 of 5,354 endpoints (allowance 800)               44
scan flush                  8 chains through the partitions' chains, pass       pass
==========================  ==================================================  ========

4 Flat timing
=============

The flat run now counts the port budgets from the mean clock arrival at
the top's own registers (commit 07c00ca), as the top's sign-off does,
where it had counted them from every register of the flat netlist, the
partitions' included. On r8's finals that moved func setup at SS from
-38.5 ps (input ports into the slices' ingress registers) to -18.8 ps,
TNS -28.7 ps, which are the top's own reset-fanout paths of r8. A run that
named a partition instance absent from the netlist failed on it
(``partition instance u_nothing is not in the netlist``, and every
register left in).

``scripts/flat_timing.sh`` on this run's finals after the first ECO round
(excerpts/r9_flat_timing.txt):

==========  ======  =========  ============  =======  ======
Mode        Corner  WNS (ps)   TNS (ps)      Verdict  r8 WNS
==========  ======  =========  ============  =======  ======
func        slow    +9.2       0             PASS     -38.5
func        fast    -2.7       -2.8          FAIL     -3.0
shift       slow    +733.2     0             PASS     +687.2
shift       fast    -2.7       -2.8          FAIL     -3.0
==========  ======  =========  ============  =======  ======

The r8 column is the old port reference. The hold misses are at slice
inputs from the top's registers (``u_slice0/in_flit_q[66]``, -2.7 ps, and
one of -0.1 ps). The top's own run, which times the slice by its view,
gives that path +2.1 ps: the view's scalar hold constraint at the pin
(148.9 ps) is about 5 ps short of what the flat netlist gives for the same
check, with the slice's inner clock tree seen from the top's clock net. On
r8 the same comparison at ``u_slice2/in_flit_q[34]`` gave +4.4 ps with the
view and -3.0 ps flat (a probe with sta on both).

5 Second ECO round
==================

The new stage ``eco2`` (commit b5f737a) runs the ECO script once more on
the first round's routed database. Its first attempt cleared only the
changed nets' wires (``FLOW_ECO_REROUTE_ALL=0``): detailed routing ended in
208 connectivity breaks and a crash, as the partitions' rounds had in runs
r3 and r4. The second attempt routes every net again: on the routed
database's extraction it buffered 79 nets over the 90 ps target and added
31 hold buffers, then on the new global routes (no overflow) 35 more nets
and 3 hold buffers. Detailed routing ended with 4 shorts on M6 where
``cand_pkt[108]``, ``cand_pkt[483]`` and ``bcast_horizon[32]`` meet the
merger's and slice 3's obstruction at their edges, and three cleanup
rounds that routed those three nets again left them.

Its final database (16,173 cells, 2,031.9 um2) was run through the full
sign-off command (excerpts/r9_eco2_tsm_top_signoff.txt):

::

   OPEN  electrical   slew/func/SS: 1 pins over; worst wire9852/A 0.1207 ns (at most 0.12)
   FAIL  routing      rules/Short/M6: bcast_horizon[32] and inst:u_slice3 at 266.778 96.912 um

The run passed 27 checks, DRC and LVS among them, with setup (+6.5 ps at
SS), hold (+0.3 ps at FF) and port skew met in every mode and corner
(SIGNOFF FAIL on routing, open on electrical). The routing check fails on the one short that the router's
own report also lists; it is no pending row, so the stage is not taken by
the flow for now (``FLOW_ECO2_LEVELS`` is empty) and the design's figures
are the first round's. Flat timing on these finals passes in every mode
and corner (excerpts/r9_eco2_flat_timing.txt): func setup +6.5 ps, hold
+0.3 ps at FF, shift setup +738.6 ps, after the round's hold repair on
the extraction (31 buffers with a 10 ps margin, then 3); which of those
buffers lie on the slice inputs that failed before was not read. Own checks on it: SLVT 11.2%, hold buffers 3.20%,
B0 53 nets over 90 ps and 47 hold endpoints under 10 ps (allowance 808),
scan flush of the 8 chains passes.

Next:

* Detailed routes that keep M6 clear of the partitions' obstruction at
  their edges, so that the second round can be taken, and its last slew pin
  (120.7 ps).
* The flat hold at the slice inputs after the first round (-2.7 ps), which
  passes on the second round's finals (+0.3 ps): a hold repair on the
  routed extraction in the round that is taken.
