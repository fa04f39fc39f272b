=====================================================================
Run r4: every level on the outline at freeze
=====================================================================

1 What was run
==============

Every level was built again from its RTL on the outline at freeze (slice
181.872 x 99.36 um, merger 60.048 x 159.84 um, top from the partitions'
views), with the RTL of commit f0f483e, which is the frozen RTL with its one
change after freeze. The flow is that of commits ed71c2a to d6263cd (the
merger's ECO round with the script of 0633e75, the slice's and the top's
with that of d6263cd); each stage ran
on 4 to 8 threads. The repair on new global routes and drc_cleanup.tcl
(commit a2f07c9) came after these results and were tried on the top only. The changes against run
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
tsm_slice   +6.6 ps    +2.9 ps   59,334  7,441 um2   52.4%  29.7 mW 0.33%  PASS
tsm_merger  +203.5 ps  +7.3 ps   31,937  4,503 um2   49.9%  4.5 mW  0.15%  PASS
==========  =========  ========  ======  ==========  =====  ======  =====  ==========

The slice's first row is after its first ECO round, the second after its
second round (below). All routed with 0 router violations, 0 DRC errors and
LVS passing (excerpts/r4_tsm_slice_signoff.txt,
excerpts/r4_tsm_slice_eco2_signoff.txt, excerpts/r4_tsm_merger_signoff.txt).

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
cause at the top).

That second round, with the script of commit a2f07c9 on the same routed
database, repaired 6 slew misses and 111 setup endpoints on the new global
routes (from -10.0 ps to +20.0 ps against the 20 ps margin, 149 cells
resized, 133 of them to a faster threshold voltage) and routed with 0
violations. Its full run gave SIGNOFF PASS, 27 checks passed: setup +6.6 ps
at SS, hold +2.9 ps at FF, 59,334 cells, IR 0.33%, DRC and LVS passing. The
own checks pass on it: 52.4% of the rows, SLVT 13.6%, hold buffers 6.30%,
B0 29 nets over 90 ps and 411 hold endpoints under 10 ps (allowance 2,966),
scan flush of the 4 chains. The hold slack of 2.9 ps is thin: flat timing
read hold inside a block 4 to 6 ps worse than alone on another design, so
the slice's hold is to be read again in the flat run of the next pass (this
run's flat timing used the slice's first-round netlist).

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

The round with those changes repaired slew on the new global routes (697
nets, 1,734 buffers) but its setup repair on global-route parasitics, from
-368.5 ps on ``u_time_base.time_now[46]`` over 549 endpoints, had printed no
second iteration after 25 minutes and was stopped. The top's final stage
was then run on the database of the first round, and a partial sign-off run
on it (``--only`` structure, crossings, placement, macros, grid, routing,
ir, parasitics, slack, clocks, electrical, sdc, exceptions, levels;
excerpts/r4_tsm_top_partial_signoff.txt) gave:

::

   PASS  grid, structure, crossings, placement, parasitics, exceptions, sdc
   PASS  ir           VDD 1.6433 %, VSS 1.8679 % (at most 2)
   FAIL  electrical   slew/func/SS: 1187 pins over; worst wire9848/A 0.9244 ns (at most 0.12)
   FAIL  slack        setup/func/SS: -0.32146 ns, u_registers.reg_addr[0] to u_registers.ack_rdata[16];
                      237 of 4879 endpoints miss
                      hold/func/FF: -0.033908 ns, u_egress.in_pkt_q[30] to u_egress.in_pkt_q[91]/SI;
                      24 of 4873 endpoints miss
   FAIL  clocks       port_skew/func/SS/trace_clk: 0.05589 ns (at most 0.05555); 8 of 532 port registers over
   FAIL  routing      rules/Short/M6: inst:u_merger and net12179 at 254.858 64.464 um
   FAIL  macros       lef/tsm_slice: 12 differences from the LEF that the layout was made with
                      (obstructions on the threshold-voltage layers and 7 more)
   FAIL  levels       tsm_slice: build/signoff/tsm_slice/report.json says FAIL

The grid and tree changes did what they were made for: the VSS drop fell
from 7.4% to 1.87%, the worst clock pin slew from 459 ps to 25 ps, and the
port skew from 70.8 ps (81 registers over) to 55.9 ps (8 over, 0.3 ps above
the limit). The slew and setup misses are the routed nets that no repair saw
with their wires (above). The macros item shows that the top was placed on
the slice's LEF from its global-route database, whose obstructions on the
threshold-voltage and other layers differ from the final one: the top is to
be built on the partitions' final views. The top's own checks on this
database: SLVT 10.3% of cells, hold buffers 16.68% of cell area (FAIL, limit
under 10%; the channel hold fixes between partitions), channels 11.90 um,
B0 794 nets over 90 ps and 187 hold endpoints (allowance 903), scan flush of
all 8 chains through the partitions' chains passes (34,140 shift cycles).

5 Own checks
============

==========================  ==================================================  ========
Check                       Result                                              Input
==========================  ===============================================================  ========
floorplan (rail feeds)      slice 19.4 um, merger 2.2 um, top 4.1 um (limit 25)              placed
scan flush                  slice 4 chains, merger 4 chains, top 8 chains: pass              final.v
SLVT share                  slice 13.4%, merger 8.1%, top 10.3% (limit 35%)                  final
hold buffer area            slice 6.31%, merger 7.47%, top 16.68% FAIL (limit 10%)           final
utilization                 slice 52.4% (target 53%), merger 49.9% (50%)                     final
top channels                11.90 um (limit 12)                                              final
B0 nets over 90 ps at SS    slice 32, merger 3, top 794 (allowance 2,966, 1,596 and 903)     final
B0 hold under 10 ps at FF   slice 382, merger 119, top 187                                   final
==========================  ===============================================================  ========

Flat timing across the hierarchy (``make flat-timing``: sta with the three
final netlists and their parasitics, each slice copy by its path, one corner
a session) ran on the finals of this run for the first time:

==========  ======  =========  ============  =======
Mode        Corner  WNS (ps)   TNS (ps)      Verdict
==========  ======  =========  ============  =======
func        slow    -405.4     -11,622.4     FAIL
func        fast    -83.6      -20,901.7     FAIL
shift       slow    +732.4     0             PASS
shift       fast    -68.8      -10,819.6     FAIL
==========  ======  =========  ============  =======

The worst setup path is the top's (``u_ingress3.slice_flit[79]`` to
``scan_out[1]``, -234.4 ps in sign-off's run with the partitions' views).
The worst hold paths start at input ports (``egr_ready``, ``ing2_flit[79]``)
whose external delay the flat run counts from 310 ps of clock network delay,
while the capturing registers' clocks arrive at 483 to 515 ps at FF; sign-off
with the views read -33.9 ps at the same level. Whether the flat run's port
reference should follow the tree's arrival at each corner, as sign-off's port
budgets do, was not settled in this run; the figures stand as the script
gave them (excerpts/r4_flat_timing.txt).

6 Not run or not passed
=======================

* The top: no full run in r4, only the partial run of section 4. Next: the
  top built on the partitions' final views, its repair on global routes
  (the ECO round's setup repair there is too slow at the top, so the top's
  global-route stage needs its own repair back), the channel hold fixes
  (16.68% of the cell area) and the short at the merger's edge
  (drc_cleanup.tcl, not yet run on the top).
* ``make signoff`` end to end.
