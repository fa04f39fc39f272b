=====================================================================
Run r4: every level on the outline at freeze
=====================================================================

1 What was run
==============

Every level was built again from its RTL on the outline at freeze (slice
181.872 x 99.36 um, merger 60.048 x 159.84 um, top from the partitions'
views), with the RTL of commit f0f483e, which is the frozen RTL with its one
change after freeze. The flow is that of commits ed71c2a to the commit that
adds this record; each stage ran on 4 to 8 threads. The changes against run
r3 are these.

* A memory's clock pin hangs on a leaf of its own: a twin of the nearest
  ungated leaf buffer, driven from that leaf's input and placed beside the
  pin (slice SRAMs 44 to 50 um from the leaf that they were hung on in r3).
* The top's register clusters are at most 20 um wide, and the tree stage logs
  the widest leaf nets.
* The top's macro grids take a 0.54 um halo, so that the core straps reach
  the rail on each row edge beside a partition. The floorplan check now
  measures every rail's farthest point from a via into the straps: 173.9 um
  on the r3 top (fails), 4.1 um on the r4 top, 19.4 um in the slice and
  2.2 um in the merger (limit 25 um).
* The merger's stream pins face their slices' stream pins in the top.
* The ECO round repairs slew with the flow's 25% margin (the B0 revision's
  90 ps), repairs hold where a level asks for it (the top), and routes every
  signal net again, globally from scratch and then in detail.
* The top's flow SDC leaves the paths from the reset ports to the outputs
  untimed where the free test inputs open the synchronizers' bypass.

The top was placed, given its tree and routed on views written from the
partitions' global-route databases (the slice's ECO was still running), one
corner a session; its ECO round and final stage read the views of the
partitions' final databases where they existed by then (section 4).

2 Results
=========

The sign-off figures of the partitions are as follows. Timing is on
extracted parasitics at every corner in both modes; rows is the project's
utilization check (cells against the rows left beside the macros).

==========  =========  ========  ======  ==========  =====  ======  =====  ==========
Level       Setup SS   Hold FF   Cells   Cell area   Rows   Power   IR     Verdict
==========  =========  ========  ======  ==========  =====  ======  =====  ==========
tsm_slice   -22.1 ps   +4.9 ps   59,324  7,440 um2   52.4%  29.7 mW 0.33%  FAIL
tsm_merger  +203.5 ps  +7.3 ps   31,937  4,503 um2   49.9%  4.5 mW  0.15%  PASS
==========  =========  ========  ======  ==========  =====  ======  =====  ==========

Both routed with 0 router violations, 0 DRC errors and LVS passing
(excerpts/r4_tsm_slice_signoff.txt, excerpts/r4_tsm_merger_signoff.txt).

3 Partitions
============

The merger passed all 26 checks that apply (SIGNOFF PASS). Its first ECO
round, which cleared only the changed nets, stopped in detailed routing on
stale wires (611 connectivity breaks, then a segmentation fault), as two of
the slice's rounds had in run r3; with every signal net routed again it
routed clean.

The slice's ECO round stopped twice in the incremental global route of all
59,291 nets with GRT-0232 (routing congestion too high), once with the
platform's FASTROUTE_TCL sourced again in the round and once without,
although the slice's own global-route stage had ended without overflow. With
a full global route of every net in its place (8 s) the round routed with 0
violations. Its full run failed one item:

::

   fail setup/func/SS: -0.022084 ns (at least 0), u_queues.u_write_buffer.g_entry[0].data[76]$_DFF_P_/QN
        to u_sram2.u_ram/wd_in[33]; 23 of 13731 endpoints miss, by 0.178 ns in all

These are the write paths into the SRAMs, where the buffers that give the
SRAM inputs their 50 ps of hold stand in series with the path, as in run r3.
The round sized for 20 ps of margin before routing, on the parasitics of
the old routes; routing every net again moved the slack by about 40 ps. The
electrical check, which the SRAM clock pin failed in run r3, passed: each
SRAM's clock leaf now stands beside its pin. The next round repairs again on
the new global routes before detailed routing (section 4 gives the same
cause at the top), and was started on the slice at the end of this run.

4 Top level
===========

The top's outline from the partitions' views came out at 449.712 x 226.80 um,
as derived at freeze. Its floorplan check passes every item (channels
11.90 um, rails at most 4.1 um from a feed, 8 chains with all 1,463 flops).
The tree with 20 um register clusters met setup within 1.1 ps (scan_out[1])
and hold at +10.0 ps after repair, on estimated wires. Global routing ended
without overflow (17.2% of the resources), where run r3 had needed
``-allow_congestion`` for 58 overflows in the west channel, and detailed
routing with 0 violations.

The first ECO round, which repaired on the parasitics of the routed database
and then routed every net again, left the top far from closed when read with
RCX extraction in mission mode (a probe outside the flow):

::

   worst slack max -430.30
   worst slack min -33.91
   1187 pins over their slew limit, worst wire9848/A 924.43 ps (limit 120)

and one short between a net that crosses the merger and the merger's M6
obstruction. The round had buffered 838 nets on slew, but the new cells' nets
had no wires while it repaired, and the routes of every net were new after
it. The top had also skipped the repair on global routes (its incremental
route after repair had not ended in an hour in run r3, on the congested trial
outline). The round now repairs slew, setup and hold again on the new global
routes before detailed routing, routes again the nets that detailed routing
leaves with violations (drc_cleanup.tcl), and leaves setup from the free
test inputs untimed, as after the tree: the first round had spent its setup
repair on -485 ps into the scan enable pins. Hold repair at the top reached
the resizer's buffer limit (RSZ-0060) with the partitions' final views: the
slices' outputs are up to 35 ps faster at FF in the views of the final
database than in those of the global-route database on which the top's tree
was built.

The round with those changes was still running when this record was
written; its figures and the top's full run follow in section 6.

5 Own checks
============

==========================  ==================================================  ========
Check                       Result                                              Input
==========================  ==================================================  ========
floorplan (rail feeds)      slice 19.4 um, merger 2.2 um, top 4.1 um (25)       placed
scan flush                  slice 4 x 1,672 flops, merger 4 chains, pass        final.v
SLVT share                  slice 13.4%, merger 8.1% (limit 35%)                final
hold buffer area            slice 6.31%, merger 7.47% (limit 10%)               final
utilization                 slice 52.4% (target 53%), merger 49.9% (50%)        final
B0 nets over 90 ps at SS    slice 32, merger 3 (allowance 2,966 and 1,596)      final
B0 hold under 10 ps at FF   slice 382, merger 119 (allowance 2,966 and 1,596)   final
==========================  ==================================================  ========

6 Not run or not passed
=======================

* The slice's setup (-22.1 ps); its second ECO round, with repair on the new
  global routes, was running when this record was written.
* The top's ECO round and full run (section 4).
* Flat timing across the hierarchy and the top's scan flush on the final
  netlists.
* ``make signoff`` end to end.
