=====================================================================
Run r1: trial synthesis and placement
=====================================================================

1 Purpose
=========

The first full-size netlists of the three levels were synthesized and placed
on their designed floorplans, to count cells, set ``HEAD_DEPTH``, size the
outline and find the long paths. The RTL was a working copy taken while the
units were still being tested, and it was not committed, so the figures are a
record of the decisions that they led to rather than results of a commit.

2 Cell counts
=============

The first synthesis (ASAP7, SS libraries, LVT, RVT and SLVT, scan flops
swapped in after the floorplan) gave the following counts.

==========  ========  ======  ==================
Level       Cells     Flops   Estimate
==========  ========  ======  ==================
tsm_slice   54,229    6,202   24,000
tsm_merger  21,824    5,220   18,000
tsm_top     7,754     1,467   10,000 of its own
==========  ========  ======  ==================

The slice is more than twice its estimate with two head entries per cluster.
``HEAD_DEPTH`` of 1 cannot drain a cluster at one packet a cycle, so
``HEAD_DEPTH`` stays 2, the smallest usable value, and the slice's size is
carried as a difference from the estimate. About half of the slice is the
front end (per-cluster accumulators, rate loop and pulse table), a third the
queues and write buffer, and the rest the order select with its 36 time
comparisons. Every level stays under its ceiling (48,000, 36,000 and 20,000).

3 Placement
===========

Placed timing at SS with 5% derate, 33 ps uncertainty, ideal clocks and
estimated parasitics was as follows.

==========  ==========  ==========  ===========  ===========
Level       WNS (ps)    TNS (ps)    Cell area    Rows used
==========  ==========  ==========  ===========  ===========
tsm_slice   -16.6       -107.0      7,139 um2    57.3%
tsm_merger  +100.3      0           3,921 um2    53.2%
tsm_top     +66.4       0           1,491 um2    10.9%
==========  ==========  ==========  ===========  ===========

The worst paths set three RTL changes:

* Slice, -16.6 ps: ``u_front.u_corrector.entry_cluster[0]`` to the write data
  of ``u_sram2`` through 31 cells. The entry's cluster is decoded to choose the
  straight path or the SRAM and then steers the SRAM write-data mux. The queue
  logic was reworked before r2, and the front end was retimed (its accumulate
  stage read the cluster state and added in one stage, which a unit run put
  at -333 ps with RVT cells).
* Merger, +100.3 ps: the ``trace_rst_n`` port drove about 5,400 flops as a
  synchronous reset. The port is now registered inside each partition like
  every other port.
* Top: 437 flops had asynchronous resets, which no ASAP7 scan flop has. Every
  flop but the two reset synchronizers now resets synchronously, and the
  handshake outputs are gated by the synchronizers' outputs so that they still
  fall as soon as a reset asserts.

4 Not run
=========

Clock trees, routing, hold, transition limits and IR drop were not run.
