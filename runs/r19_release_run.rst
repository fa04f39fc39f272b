=====================================================================
Run r19: release run finished, B0 of every level on its sign-off
=====================================================================

1 Changes
=========

* The setup stage (``flow/lib/eco_b0_setup.tcl``) takes its figures from a
  path search (commit ``f0a23a9``). In run r18 its figures after the swaps,
  read with ``worst_slack``, gave -476.39 ps at SS and -268.34 ps at FF. A
  new OpenROAD session on the written database (``read_db``, the B0
  constraints, the SPEF of the post-route database for both corners, whose
  wires the swaps leave as they are) gave +11.87 ps at SS and +290.23 ps at
  FF by both ``worst_slack`` and ``report_checks``, and hold +12.29 ps and
  +5.62 ps. So ``worst_slack`` read stale values after ``swapMaster`` in
  the same session; the swaps themselves were chosen by the path search.
* The top's B0 round starts from the A0 database on the abstracts that A0
  was made with, as the fourth build of run r17 did (same commit). A round
  started from the A0 database read again on the B0 abstracts kept 7
  router violations in run r17 and 6 in run r18. A new stage after the
  setup stage (``flow/lib/b0_abstracts.tcl``, ``abstracts.odb``) writes
  the database as DEF and reads it again on the B0 partitions' LEFs, and
  fails where a B0 abstract obstructs a place that the abstract in the
  database leaves free, or where a pin's shapes differ. The check failed
  (FLW-0949) on a copy of the slice's B0 LEF whose M4 obstruction reached
  y 99.104 um, and passed on the real one (98.834 um, inside A0's
  99.023 um) with the top's database of run r17; the flow's final stage
  then ran on its result (probe, 82 s).
* ``make signoff`` can leave out the sign-off of configurations that an
  earlier part of the same run signed off (``SIGNOFF_SKIP``); the summary
  says so for each.
* The post-route stage swaps the drivers ahead of a slow pin's driver only
  where that driver is combinational (commit ``3678d9e``). In this run's
  first top B0 pass it had swapped 568 drivers of slice 3's and slice 0's
  inputs, for two merger pins that those slices drive
  (``u_merger/cand3_pkt[41]``, ``u_merger/cand0_bound[29]``); a
  partition's output slew does not follow its inputs' slews, so none of
  them could help, and they took the top's changed cells towards its
  allowance. The stage was stopped there and run again. At the
  partitions the change altered nothing (the slice swapped no such driver,
  the merger one combinational one). The procedures that the post-route
  and setup stages share are in ``flow/lib/eco_b0_common.tcl``; the setup
  stage gave the same slice database byte for byte with it.
* After the release commit, the setup-swap loop that both stages after
  routing ran (the duplicate-code report listed it) moved into
  ``eco_b0_common.tcl`` as ``eco_b0_setup_swaps``. Run on the release
  clone's slice inputs, the setup stage and the post-route stage gave
  databases equal byte for byte to the clone's (8 threads, 19 min for the
  post-route stage).
* ``make sim`` builds with 1 ns units (commit ``0c8c192``): ``make sim
  TEST=workload`` ends at 9 us after 8,389 cycles, BENCH PASS.

2 Release run (clean clone, ``make signoff``)
=============================================

The clone began with an empty build folder at commit ``dd9e93d`` (run
r17) and was resumed at ``7008a73`` (run r18) and at ``3678d9e`` (this
run, 15:33 UTC), with ``SIGNOFF_SKIP="tsm_slice tsm_merger tsm_top"``:
the three A0 levels had given SIGNOFF PASS in run r18, and the SHA-256 of
every A0 ``final.odb`` and ``final.gds`` was the same before and after
this part, so their layout steps rebuilt nothing. The partitions' B0
stages after routing ran again (their scripts changed); their rounds were
those of run r18, whose inputs had not changed. The summary of this part
is ``excerpts/r19_release_summary.txt``:

=====================================  =========================================
step                                   result
=====================================  =========================================
partitions' B0 after routing, views    pass (33 min)
top's B0 (round of this run's first    pass (15 min)
pass, post-route, setup, abstracts,
final)
signoff tsm_slice_b0 (-j 6)            SIGNOFF OPEN, 27 passed, electrical open
                                       under its ``tool:`` rows (16 min)
signoff tsm_merger_b0 (-j 6)           SIGNOFF OPEN, 26 passed, electrical open
                                       under its ``tool:`` rows (8 min)
signoff tsm_top_b0 (-j 14)             SIGNOFF FAIL, 26 passed: macros and
                                       electrical failed on stale pending rows
                                       alone, levels open (20 min)
own checks of A0 and B0                pass (targets, B0 measure, scan flush of
                                       every level; B0 moves, macros,
                                       flip-flops, changed share)
flat timing of A0 and of B0            pass (11 and 12 min)
four-state check                       pass
hand-off of both revisions             pass
=====================================  =========================================

The top's sign-off failed its macros and electrical checks only because
signoff/pending still held rows for misses of run r17 that this database
no longer has ("nothing fails under the pending row ... remove the row"):
the macros row of the A0 abstract and the TT and FF transition rows. The
rows were taken out or rewritten (commit ``93abdbe``) and the top's
sign-off was run again by hand in the clone (``signoff run
signoff/tsm_top_b0.toml -j 8 --record``, 16:52 to 17:21 UTC): SIGNOFF
OPEN, 27 checks passed, electrical open under its ``tool:`` rows and
levels open while the partitions are (``excerpts/r19_tsm_top_b0_signoff.txt``).
The earlier slice B0 database of this run (before the post-route stage
was run again) had also been signed off by hand after its stale setup row
went: SIGNOFF OPEN, the same figures.

Figures of the B0 sign-offs (``runs/signoff.csv`` from the clone):

=================================  ==========  ==========  ==========
figure                             slice B0    merger B0   top B0
=================================  ==========  ==========  ==========
setup slack at SS                  +11.87 ps   +200.45 ps  +14.19 ps
hold slack at FF (10 ps)           +5.62 ps    +5.40 ps    +3.41 ps
cells added or resized             2.13%       1.92%       2.16%
data pins over 90 ps (sign-off)    0           0           0
clock-tree pins over 90 ps at SS   3           1           10
power at TT                        29.73 mW    4.55 mW     145.22 mW
=================================  ==========  ==========  ==========

``make check-b0-LEVEL`` (``excerpts/r19_b0_checks.txt``): slice 1,123
added and 138 resized, largest move 1.166 um (8 A0 cells moved); merger
550 and 63, 0.054 um; top 199 and 156, no A0 cell moved; no flip-flop
added and every macro and partition in place at each level. B0 targets:
SLVT 13.5%, 8.0% and 12.4% of cells, hold buffers 7.21%, 8.15% and 3.95%
of cell area, utilization 53.0% and 50.3%, widest channel 11.90 um. Scan
flush of the B0 netlists: 4, 4 and 8 chains. Flat timing of B0: func
setup +14.2 ps at SS, hold +3.4 ps at FF; shift setup +742.0 ps, hold
+3.4 ps. Flat timing of A0: +9.1 / +1.6 ps, as recorded in run r13.

The top's B0 in this run:

* Round (on A0's abstracts): 81 drivers of nets over 85.5 ps to SLVT,
  183 cells added and 82 resized; 17,597 nets routed again; the detailed
  route went from 5,767 violations at its first iteration to none at its
  ninth (17 min).
* Post-route stage: 45 drivers swapped, 5 drivers ahead of slow drivers
  (568 before the change above), 32 cells of setup paths to SLVT (setup
  +7.58 ps on global-route parasitics), 9 nets split, no router violation
  left. Setup stage: 0 swaps, +7.61 ps at SS and hold +4.42 ps at FF on
  the extracted wires.
* Abstracts stage: each partition's B0 abstract inside the one in the
  database (slice 12 obstructions to 98.834 um, merger 12, register file
  4), every pin the same.
* Sign-off: setup +14.2 ps, hold +3.4 ps, DRC (1,227 s) and LVS pass,
  frozen and macros pass, IR drop 1.87%, port skew 32.4 ps. Ten pins of
  the frozen clock tree are over 90 ps at SS, ``clkbuf_side_delay_193/A``
  99.6 ps at worst, none at TT or FF; no data pin is over at any corner.

3 Clock pins of the slice
=========================

The slice's ``tool:`` pins read higher than in run r16:
``clkbuf_macro_1/A`` 119.5 ps at SS against 109.6 ps (r16) and 108.0 ps
in A0, under A0's 120 ps. All three hang on ``clknet_4_5__leaf_trace_clk_regs``,
whose wire is A0's (199.649 um in both databases, compared by script);
its extracted capacitance at SS rose from 30.4 fF to 32.6 fF, the B0
wires beside it in the slice's top rows being kept inside the A0 extent.
153 of the slice's 937 clock nets have wires of another length than in
A0, by under a micron in the cases read (a script compared each net's
wire length); sign-off's frozen check, which keeps the clock tree's cells
and connections, passes. Both are listed as weaknesses.

4 Last part of the release run, and the release bars
=====================================================

So that the clone's ``make signoff`` ends in a run with the corrected
pending rows, it was resumed once more at commit ``93abdbe`` (17:36 UTC,
``SIGNOFF_THREADS=3``, ``SIGNOFF_SKIP`` naming the five configurations
whose sign-off had run on the same databases; its skip lines read "signed
off in an earlier part", which for the B0 partitions means SIGNOFF OPEN,
and the script's wording was corrected after this run). No layout step
rebuilt anything (layout-top-b0-partitions and b0-top 0 min). Its top B0
sign-off (``-j 6``, 42 min): SIGNOFF OPEN, 27 passed, electrical and levels
open under their rows; the own checks, flat timing of both revisions, the
four-state check and the hand-off ran again (section 2 has their figures
from the part before, which they repeat). Every step of this part passed
(``excerpts/r19_release_summary.txt``), so the release run's ``make
signoff`` ended without a failed step.

``signoff run signoff/LEVEL.toml --release -j 5`` on the three A0
configurations in the clone, side by side (own ``--out`` each, no
``--record``; ``excerpts/r19_release_bars_a0.txt``): SIGNOFF PASS at the slice (28 checks, the record check
among them), the merger (27) and the top (29). On the B0 configurations
``--release`` was not run: nothing may be open there, and the rows of
signoff/pending are.

5 Release
=========

Release 1.0 is stated at commit ``93abdbe``: A0 is signed off at every
level and passes the release bars; B0 gives SIGNOFF OPEN at every level
with nothing open but the ``tool:`` transition rows of the frozen clock
tree and, at the top, the levels rows that follow them.

6 Open
======

* B0 transition rows of all three levels (``tool:``): the timer holds
  pins of the frozen clock tree to the data-path limit.
* The top's B0 levels rows, while the partitions are open.
* The B0 stamps read the A0 SPEF, whose date line differs per build.
* The rest of the README's open list.
