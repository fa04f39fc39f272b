=====================================================================
Run r18: release run in a clean clone, B0 fixes at the partitions' edge
=====================================================================

1 Changes
=========

* A partition's B0 stages route inside its A0 extent (commit ``7008a73``,
  ``flow/lib/b0_extent.tcl``). The slice's earlier B0 routes ran on M2 and
  M3 above its rows up to y 99.104 um (nets ``net26087``, ``net25530``,
  ``net13922``), where A0's shapes end at 99.023 um, so its B0 abstract
  obstructed more than A0's. In this run the slice's B0 abstract ends at
  98.834 um on every layer, inside A0's; the merger's equals A0's.
* The post-route stage places a split buffer halfway between the driver's
  and the loads' pins, not the cells' centres, at least a micron outside
  any partition or macro, and splits nets of ports too (same commit). A
  probe on the top's sixth build of run r17 placed the five buffers at
  (188.9, 55.4), (227.0, 211.1), (184.2, 27.8), (234.6, 225.5) and
  (262.2, 186.8) um, in channels and on the net's path, for
  ``cand_pkt[44]``, ``net8823``, ``ing1_flit[24]``, ``scan_out[1]`` and
  ``scan_out[6]``; no route was run in that probe.
* A setup stage after the post-route stage (commit ``78c754b``,
  ``flow/lib/eco_b0_setup.tcl``), section 3.

2 Release run (clean clone, ``make signoff``)
=============================================

The clone's build folder began empty at commit ``dd9e93d`` (run r17: A0
of every level in 3 h 3 min and 2 h 5 min, equal to the signed-off
builds). The run was resumed at commit ``7008a73`` at 09:30 UTC; no A0
input changed between those commits, and its layout steps for A0 rebuilt
nothing. Summary (``build/signoff/all/summary.txt`` of the clone):

====================================  ==========================================
step                                  result
====================================  ==========================================
signoff tsm_slice (A0)                SIGNOFF PASS, 27 checks (24 min)
signoff tsm_merger (A0)               SIGNOFF PASS, 26 checks (13 min)
partitions' B0 and views              pass (102 min)
signoff tsm_top (A0)                  SIGNOFF PASS, 28 checks (36 min)
signoff tsm_slice_b0                  SIGNOFF FAIL: 26 passed, slack failed,
                                      electrical open under its tool rows
signoff tsm_merger_b0                 SIGNOFF OPEN: 26 passed, electrical
                                      open under its tool rows
top's B0                              still in its round's detailed route
                                      when this record was written
====================================  ==========================================

* Slice B0 round: 1,025 cells added, 104 resized, largest move 1.40 um; 0
  router violations. Post-route stage: 23 SLVT swaps, one net split,
  setup read +11.99 ps on global-route parasitics. Sign-off: setup at SS
  -2.5 ps, one of 13,731 endpoints
  (``u_queues.u_write_buffer.g_entry[0].slot[4]`` to
  ``u_select.order_q[24]``); hold +5.6 ps at FF; changed cells 2.12%.
* Merger B0 round: 497 added, 52 resized; post-route stage: 10 swaps, one
  split; sign-off OPEN under its tool rows alone.
* Top's B0: its round started from the A0 database read again on the B0
  abstracts (the slice's now inside A0's). Its detailed route again kept
  6 violations from about its 33rd iteration to its 53rd (the last read) (the fifth
  build of run r17 kept 7). The added band was therefore not their cause;
  the violations were not read.

The B0 databases differ from the recorded ones of runs r16 and r17, since
the flow changed; the A0 databases equal the recorded ones (run r17).

3 Setup stage, first trial
==========================

The release's slice B0 database was copied to the working build folder
(the A0 SPEF of the clone in place of the working one: the two differ only
in their date line, which the B0 stamps read) and ``make
b0-views-tsm_slice`` ran the new stage alone. It read -2.55 ps at SS and
+290.23 at FF on the extracted wires, matching sign-off's -2.5 ps, and
swapped 6 cells (``_48573_``, ``place15393``, ``place15390``,
``eco_b0_split_1``, ``_78937_``, ``_79005_``); its path search then read
+11.87 ps. Its figures after the swaps, from ``worst_slack``, read
-476.39 ps at SS and -268.34 ps at FF, which the path search does not
show: not explained, and the database was not signed off.

4 Open
======

* The top's B0 in the release run, and its sign-off; the six
  configurations, own checks and hand-off of the release.
* The top's detailed-route violations on the B0 abstracts (6, unread).
* The slice's B0 setup (-2.5 ps at SS) until the setup stage's database
  is signed off, and the contradiction in that stage's figures.
* The B0 stamps read the A0 SPEF, whose date line differs in every build,
  so a clean build's stamps never equal another's.
* The setup stage repeats three procedures of the post-route stage, to
  leave that stage's stamp alone.
