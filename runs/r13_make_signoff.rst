=====================================================================
Run r13: make signoff end to end, thread counts, the router's marker
=====================================================================

1 make signoff on the signed-off databases
==========================================

``make signoff`` (``scripts/signoff_all.sh``, commit 8aad4b2,
``SIGNOFF_THREADS=7``, so ``signoff run -j 14 --record``) ran end to end
on the build folder that holds the slice of run r4 and the merger and top
of run r12. Before it, every content stamp of the three levels' layout
stages (28: synthesis to final, the views, the top's two ECO rounds and
its slew stage) was computed again from the checkout and compared with the
stamp in the build folder: all 28 equal, so the layout steps did nothing
(0 min each) and the run did not rebuild any database. It took 62 minutes
(excerpts/r13_make_signoff.txt, the script's summary and each level's
sign-off lines):

==================  ======  ==========================================
step                result  figures
==================  ======  ==========================================
signoff tsm_slice   PASS    27 passed; setup +6.6 ps SS, hold +2.9 ps FF
signoff tsm_merger  PASS    26 passed; setup +202.3 ps, hold +5.5 ps
signoff tsm_top     PASS    29 passed; setup +25.4 ps, hold +7.0 ps
targets (3 levels)  pass    SLVT 13.6% / 7.9% / 11.3%; hold buffers
                            6.30% / 7.48% / 3.90%; utilization 52.4%
                            / 49.9%; widest channel 11.90 um
B0 measure          pass    nets over 90 ps at SS 29 / 11 / 36; hold
                            endpoints under 10 ps at FF 411 / 110 / 16
scan flush          pass    4 / 4 / 8 chains
flat timing         PASS    func setup +9.1 ps, hold +1.6 ps; shift
                            setup +742.5 ps, hold +1.6 ps
four-state sim      PASS    control outputs known after reset
==================  ======  ==========================================

The figures that ``--record`` wrote to runs/signoff.csv are those of the
earlier runs on the same databases (the file did not change). Each
level's sign-off ran alone: the slice in 12 minutes, the merger in 5, the
top in 23 (DRC the longest, 1,428 s).

What the run does not show: that a clean checkout builds the same
databases. Its layout steps had nothing to do, and a clean build takes
the stages' thread counts from the command line (section 2).

2 Thread counts of the layout stages
====================================

The stage logs in the build folder show the counts on which the recorded
databases were built ("Using N thread(s)" in every stage of the flow, and
the detailed router's ratio of CPU to elapsed time in the ECO rounds):

* slice (run r4): 8 threads in every stage, its ECO round included
  (20:37 CPU over 2:35 elapsed);
* merger: 6 threads from synthesis to detailed routing (run r4), 4 in its
  ECO round and final of run r12 (13:26 over 3:22);
* top (run r12): 8 threads in every stage.

``make signoff`` passed 4 threads to both partitions, so on a clean checkout
it would have built other partitions than the signed-off ones. Commit
a34083f fixes each level's and stage's count in ``flow/flow.mk`` (the
counts above), and the script passes none. ``NUM_CORES`` on the command line
still overrides them, which CI's placement uses; the checks, views and
pictures take ``NUM_CORES``. The stamps do not hash the counts, so no stage
ran again.

A reproduction on a clean clone of a34083f (its own build folder, make
-j2 ``final-tsm_merger route-tsm_slice``, 6 + 8 threads) is recorded in
section 4.

3 The detailed router's marker beside slice 3
=============================================

The slew stage's report (``eco_slew_drc.rpt``) keeps two markers, a metal
spacing and an end-of-line spacing on M6 at (266.731, 104.448) to (266.760,
104.480) um, between ``bcast_time[10]`` and ``u_slice3``. The net's wire
was decoded from the final database and from the slew stage's database
(the same wire) with a probe:

* The net has no M6 segment and no via to M6 anywhere; its only M5 runs
  lie at x 267.42 and 267.85 um between y 112.86 and 118.96 um, north of
  slice 3 (whose obstruction ends at y 111.98 um).
* Beside the marker the net runs on M3 at x 266.733 um from y 101.916 to
  112.815 um (18 nm wide: its edge lies 18 nm, the M3 spacing, from the
  slice's edge at x 266.760 um) and reaches its pin (M4, x 266.760 to
  266.856 um, y 101.904 to 101.928 um) with an M4 stub.
* Slice 3's abstract obstructs M1 to M6 from its edge inwards.

The marker's box is as tall as an M6 wire (32 nm) and ends at the slice's
edge, but the written database holds no shape of the net there. Its cause
was not found: the router's own view of the net was not compared with the
database. Sign-off's routing, DRC (on the merged GDS) and LVS pass on this
database. The detailed-route obstruction along the pin edges planned in
run r12's record is not backed by these reads, since the net has no M6
there, and it was not run.

4 A build from a clean clone
============================

A clean clone of commit a34083f, with a build folder of its own, ran
``make -j2 final-tsm_merger route-tsm_slice`` (no ``NUM_CORES``, so the
pinned counts: the merger on 6 threads to detailed routing and 4 for its
ECO round and final, the slice on 8), side by side, in 1 h 31 min. Each
result was compared with the signed-off build's:

=====================  =================================================
result                 against the signed-off build
=====================  =================================================
both ``synth.v``       identical
floorplan, placement   both levels' databases identical byte for byte;
and clock tree         the slice's placement and clock tree as well
merger global route,   the databases differ in 201 to 1,523 bytes of
detailed route, ECO,   17 to 67 MB; the DEF written from each (cells,
final; slice global    pins and every wire) is identical, and so are
and detailed route     every net's route guides at the merger's global
                       route
merger ``final.v``     identical
merger ``final.spef``  identical apart from its date line
merger ``final.gds``   same geometry in all 176 cells (KLayout's layout
                       comparison); 1,062 bytes differ (dates)
=====================  =================================================

So a clean build reproduces the merger's signed-off layout from its RTL,
and the slice's through detailed routing. The slice's ECO round (some four
hours on 8 threads in run r4) and the top (some four hours) were not built
again from the clean clone; their stages ran on the pinned counts in the
recorded runs (section 2).

5 The surviving mutant of the order select
==========================================

Every CI run's mutant check passes with one survivor: in the slice's order
select, the term ``pop[c] ? (next_valid[c] | refill_pending[c]) :
head_valid[c]`` of ``next_value_valid`` inverted. Run r2's record (section
3) argued that it changes nothing visible. The RTL (``tsm_order_select.sv``,
``tsm_time_base.sv``) was read again:

* The inverted term decides a cluster's bound-valid bit only where
  ``entry_match`` and ``idle_next_valid`` (``started | horizon_valid``) are
  both low, that is for a cluster that has not started while the horizon
  is invalid. Its head is then empty and it is not popped, so the RTL gives
  0 and the mutant 1, with the horizon as the bound's value in both.
* The horizon is ``T - SKEW_WINDOW`` and is invalid until ``SKEW_WINDOW``
  cycles have passed since reset or a load, so while it is invalid its
  value lies before the time loaded (0 after reset). A load is accepted
  only with the unit empty and clears every cluster's ``started``, and a
  first flit takes the broadcast time, so every packet in the unit then
  has a time at or after the time loaded.
* The mutant's extra bound therefore lies before every queued packet: no
  started cluster becomes least in the slice, and in the merger a stream
  whose bound lies before every head holds back the same packets as a
  stream without a bound.

A first reading in this run took the load case for a gap in run r2's
argument (a forward load with heads queued from before it); that state
cannot occur, since a load needs an empty unit. By this reading the mutant
is equivalent in every reachable state. No formal proof was run.

A bench case was added to the ``late_horizon`` run (commit 3109e77): after
a load with ``SKEW_WINDOW`` 1000, one cluster starts and moves 300 cycles
ahead, and a second one (in another slice, then in the same slice) starts
40 cycles later. No packet may leave before the horizon is valid, and the
three must leave in time order without a late flag. On the RTL the horizon
became valid at cycle 4826 and the packets left at 4904, 4943 and 5204
(variant 0). With the mutant the egress cycles were the same, as the
reading above predicts. A design copy that also raised an unstarted
cluster's bound 1,000 cycles past the horizon failed the case ("a packet
left at cycle 3904, before the horizon was valid"). ``signoff run
signoff/tsm_top.toml --only design,bench,coverage,mutants`` passed with
the case in (bench 15 of 15, mutants 2 of 2, the same survivor), and
``--only gatesim`` passed 22 of 22. The full run of the top was not
repeated with the case.
