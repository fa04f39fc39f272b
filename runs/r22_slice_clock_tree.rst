=====================================================================
Run r22: the slice's clock trees mended, and its layout again from the tree
=====================================================================

1 Cause
=======

Run r21's slice final failed sign-off's clocks check with 55 pins over
60 ps at TT on nine nets, and the same nets were over on global routes of
the tree's own database (74 pins on 11 nets). The tree's database was read
again (an uncommitted script printing, for every clock net, its driver's
place and its sinks' box):

- Every buffer of a write buffer entry's gated tree stood in the channel
  between SRAMs 2 and 3 (x = 61 to 71 um) or beside it. The builder's
  H-tree for entry 6's 134 flip-flops spans x = 11 to 117 um and
  y = 49 to 98 um, over the memory row (y = 60 to 102 um); a tree point
  that falls on a memory is moved to the nearest free site, and the
  legalised points took their branches with them. Entry 6's
  ``clkbuf_4_15_0`` buffer stood at (69, 74) um while its 11 flip-flops
  lay at x = 101 to 116 um, y = 86 to 98 um: a leaf net of 70 um.
- The memories' clock pins are on the row's far edge (y = 102 um, the die
  is 103 um high), and their own leaf buffers (``macro_clocks.tcl``) sat
  beside them in the channels, fed from one register leaf's parent net at
  (111.7, 61.7) um: a net of 13 loads spanning 100 x 40 um.
- The ``trace_clk`` port, at the die's corner (190, 101.5) um, fed the root
  buffer 128 um away.

2 Remedies judged on the tree of run r21
========================================

Each was applied by an uncommitted script to run r21's tree database,
legalised, routed globally and read at TT (the script that is now
``scripts/check_clock_slew.tcl``, with 4 threads, about 3 min each).
Hold and setup are the worst at TT on those global routes; on the
unchanged tree they were -6.9 ps and +53.2 ps.

.. code-block:: text

   remedy                                                          pins over 60 ps   worst     hold     setup
   loads over 30 um from their driver grouped, a buffer for each   0                 -         -85.5    +46.5
   group and repeaters every 40 um
   every tree buffer at the midpoint of its driver and its loads   36 on 7 nets      168.5     -35.7    +69.9
   ... at the mean of its driver and loads, memories' buffers      24 on 4 nets      106.9     -16.6    +73.1
   fed from the nearest register leaf's parent
   ... memories' buffers fed from higher up the register tree      2 on 2 nets       61.3      -9.8     +63.4
   through repeaters that keep their depth
   ... and one repeater for the port's whole net                   0 (2 over 50 ps)  51.7      -10.5    +70.2
   ... and 228 leaf buffers with more than 8 loads sized up        1 on 1 net        70.9      -8.2     +46.4

Grouping far loads under new buffers met the limit but put extra stages
on some paths only: the write buffer entries' flip-flops came out 100 ps
after the register tree's, and hold fell to -85.5 ps. Moving the
existing buffers keeps every path's depth. The midpoint rule left each
leaf buffer halfway to its loads, and the memories' buffers halfway to
their pins, whose large clock pins then saw 168 ps; the mean of all pins
keeps a leaf buffer among its flip-flops and spaces a chain evenly. A
memory's buffer fed from a register leaf's parent still had 78 to 128 um
to cover, since no register leaf lies near the row's far edge; fed from
two or three levels higher through as many repeaters, it keeps the
leaves' depth. Sizing up the leaves made one leaf worse on its new global
routes and cost 24 ps of setup, so it was dropped. A trial of the tree
builder with ``-no_obstruction_aware`` was stopped: its log still listed
the three blockages for every net.

The flow now runs the fifth row's steps in the slice's tree stage
(``flow/lib/clock_leaves.tcl`` through ``flow/tsm_slice/clock.tcl``,
commit ``31c20c1``), after the memories join the tree and before timing
repair.

3 The layout from the tree on
=============================

At commit ``31c20c1`` the tree stage (8 threads, 11 min) left one clock
pin over 60 ps at TT on global routes, ``clkload246/A`` at 68.3 ps
(``make check-clock-slew-tsm_slice CLOCK_SLEW_INPUT=cts``): a dummy load of
the builder at the far end of entry 5's moved leaf. The builder's 661
dummy loads now go beside their drivers and do not count in the means
(commit ``d3a4e77``; the figures at the head of ``clock_leaves.tcl`` were
read before this step). The stage again:

.. code-block:: text

   clock leaves: 2 memory leaf buffers fed from clknet_0_trace_clk_regs, 3 levels up, 155.9 um away, through 3 repeaters
   clock leaves: 2 memory leaf buffers fed from clknet_1_0_0_trace_clk_regs, 2 levels up, 111.4 um away, through 2 repeaters
   clock leaves: port trace_clk fed through one repeater to its 2 loads, some over 45 um away
   clock leaves: 997 tree buffers centred in 11 passes, last pass's largest move 0.4 um
   clock leaves: 661 dummy loads beside their drivers
   CLOCK SLEW PASS: no clock pin over 60.0 ps at TT      (tree database)

Its hold repair added 5,334 buffers, where run r21's tree had needed
7,238. The global route with repair (8 threads, 22 min against 55 min in
run r21) had no overflow (M2 46.6% used at most), and ended with setup
+0.4 ps at SS in the flow's own timing and 664 hold buffers. ``make
check-clock-slew-tsm_slice`` on its database passes; read at a 45 ps
limit, 8 pins on the 5 root nets of entries' gated trees are over, worst
52.5 ps.

``make check-clock-slew-LEVEL`` is new. On run r21's tree database it
fails with 74 pins over on 11 nets (133.0 ps at ``clkbuf_macro_1/A``).
On the merger's signed-off final with its extraction it fails on
``clkbuf_0_trace_clk/A``, 68.3 ps on the port's net, which sign-off's
clocks check passes: the check holds every pin of the clock nets.

The slice's ECO round now repairs hold as the top's does
(``FLOW_STAGE_VARS_tsm_slice_eco``, commit ``ba6979c``), since run r21's
round left -17.8 ps at FF on scan paths between entries.

Detailed routing (8 threads) on the global route's database ended with 0
violations in 2 h 15 min (peak 22.1 GB), against 3 h 19 min in run r20;
the fill stage followed. Sign-off was not run on this routed database,
whose timing the ECO round repairs.

4 The merger's B0 on the present RTL
====================================

Sign-off of the merger's B0 database built in run r21 (``signoff run
signoff/tsm_merger_b0.toml -j 4``) gave SIGNOFF OPEN: 28 checks passed and
electrical is open on its two tool rows alone, ``clkbuf_0_trace_clk/A``
at 91.34 ps at SS in both modes, as in run r16. Its figures: setup
+200.5 ps, hold +5.4 ps, 1.92% of cells changed from A0. ``make
check-slew-b0-tsm_merger`` passes in both modes at SS, TT and FF: 0 of
31,999 data nets over 90 ps.

The round's log in the build folder was incomplete (run r21), so the
merger's B0 ECO round was run again from its stamp (``make
b0-views-tsm_merger``, 4 threads). Its database came out equal byte for
byte to run r21's (the same SHA-256), so the later B0 stages' stamps held
and nothing after the round was built again; the round's log is now whole.

5 Not run or not finished
=========================

- The slice's ECO round (now with hold repair) was started at 19:29 UTC on
  the routed database and had not ended when this record was written; the
  slice's final, views and sign-off, the top's A0, B0 of the slice and
  the top, their sign-offs, flat timing of both revisions and the
  hand-off have not run on the present RTL.
- ``.ci/run`` was not run on the commits of this run.
