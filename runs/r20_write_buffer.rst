=====================================================================
Run r20: refill reads never wait, the write buffer holds the link
=====================================================================

1 Cause
=======

With one slice holding a backlog of releasable packets and its link writing
random clusters, the egress fell below one packet a cycle. The slice's
queues held a pop whenever its refill read would take the bank that both
waiting writes of the two-entry write buffer needed while a new entry was to
be stored, and the order select dropped such heads from its candidates.
When the least head was one of them, the slice sent nothing that cycle, and
the merger's FIFO for that slice ran dry once the egress buffer had
drained. With one refill read and one write a cycle on two banks in random
order, the buffer was crowded on one bank a fifth of the time or so.

A new phase of the workload run and the new run ``backlog`` build that
backlog in one slice (``egr_ready`` low for 300 cycles while its link
offers a flit a cycle to random clusters, then high) and fail on any egress
cycle without ``egr_valid`` while more than 60 releasable packets are
queued. On the RTL before the change (commit ``4dd0c26``):

.. code-block:: text

   workload seed 1   egress idle in 194 of 1499 cycles ... 0.8706 packets a cycle
   workload seed 2   egress idle in 183 of 1499 cycles ... 0.8779 packets a cycle
   workload seed 3   egress idle in 171 of 1499 cycles ... 0.8859 packets a cycle
   backlog seeds 1-3 random 0.8666 / 0.8859 / 0.8893, in turn 1.0000, one cluster 1.0000

2 Fix
=====

The refill read always has its bank, and no pop is held (commit
``e057fd2``). The write buffer has ``WRITE_BUFFER_DEPTH`` = 8 entries, each
bank that no refill reads writes its lowest-numbered waiting entry, and the
buffer holds every ``cluster_ready`` low in the next cycle while its
waiting entries and the arriving one number more than 2, so six entries
stay free for the data flits past the ready check (specification, sections
8 and 14). The merger's release rule (``tsm_release_select.sv``) and the egress
buffer's read decision (``tsm_egress_buffer.sv``) were read for the same
kind of hold: neither withholds a releasable packet for anything but the
order rule and its credits, and run backlog measures 1.000 packets a cycle
through both after the egress buffer's backlog has drained. The rest of
``tsm_merger.sv`` and ``tsm_candidate_fifo.sv`` was not read for this.
Neither was changed.

.. code-block:: text

   backlog seeds 1-5   random, in turn, one cluster: egress idle in 0 of 1499 cycles, 1.0000 packets a cycle
   workload seeds 1-3  FIGURE egress_packets_per_cycle 1.0000

The probe build (``make probes``, now with assertions on) binds a monitor
to each write buffer that fails above ``WRITE_BUFFER_DEPTH`` - 1 entries in
use. Over the sign-off runs:

.. code-block:: text

   test=workload        pass   4        7
   test=backpressure    pass   3        7
   test=backlog         pass   6        10
   PROBES PASS: at most 6 write buffer entries in use, longest link hold 10 cycles

The same figures came from the probe build again at ``945d0d0``, with run
backlog on every link.

The link was held in 0.34% of the slice cycles of the workload run and
0.76% of run backlog. With the monitor's limit set to
``WRITE_BUFFER_DEPTH`` - 3 in a copy, run backlog failed (``6 write buffer
entries in use, limit 5``, BENCH FAIL), so the monitor is seen to fail.
``make formal`` passed on the order select without its ``pop_blocked``
input (the prove and cover tasks pass, the two copies that must fail
fail).

3 Cost
======

=====================================  ===========  ===========
Slice                                  before       after
=====================================  ===========  ===========
flat synthesized cells                 49,096       54,305
write buffer, hierarchical cells       1,725        7,137
write buffer flip-flops                279          1,112
=====================================  ===========  ===========

4 Sign-off bench
================

In the sign-off command's build of the bench (``--x-initial unique``,
``+verilator+seed+1``), run backpressure failed in its DR2 case on the new
RTL (CI on a clean clone of ``2a75919``):

.. code-block:: text

   BENCH ERROR cycle 17615 [DR2] cluster 11 marker of cycle 13399 cannot be followed: 65 candidate states

The bench's random draw depends on the simulator's seed, and with seed 1
cluster 11 sends only markers after its last data flit (cycle 11162), so no
later packet of its link bounds when those markers reached their accumulate
stage, and the tracker's candidate states passed its limit. Seeds 2 to 4
passed. The design's packets and counters matched in the run; the miss is
the bench's bound on a marker at the tail of a link's traffic.

The bench now chains a bound through the link (commit ``ac955b0``): a
marker skips the ready check and waits in the skid FIFO only behind flits
ahead of it in link order, and at most three cycles behind a marker of its
own cluster, so it reaches its accumulate stage at most four cycles after
the flit ahead of it and no earlier than five cycles after its acceptance;
a data packet's egress proves that its flit accumulated eight cycles
before. With it, each of cluster 11's tail markers has one table option,
run backpressure passes on seeds 1 to 8 and every other run on seed 1 in
the sign-off command's build. A copy of the bench that recorded each
marker's real accumulate cycle found the bound held in all 19 runs, with a
margin down to 0 (back-to-back markers of one cluster, 4 cycles apart). The
same copy showed an older weakness that this change leaves as it is: in run
order (cases R2.4 and bound_ties) a task settles markers 12 to 13 cycles
after their acceptance, and they reach their accumulate stage one or two
cycles after the bound that this assumes; the run passes.

The top's function checks, as CI runs them, were run again in the working
tree after that (``signoff run signoff/tsm_top.toml --only
lock,design,bench,coverage,mutants -j 5``): lock, design, bench (16 of 16),
coverage and mutants passed, with three survivors noted: 13 (bit 4 of
write buffer entry 5 in slice 2 stuck at 1), 29 (``rst_n`` stuck at 1 in
``rst_n && flit_write`` of cluster 2's ``last_q`` in slice 3) and the
known 14. Run backlog now runs the in-turn and the random pattern on every
link with the free payload bits of each flit the complement of the
previous flit's (commit ``945d0d0``), and a copy of the RTL with mutant 13
alone fails it on seeds 1 to 3 (``cluster 16 payload 8000013ee61ed36190,
expected 8000013ee61ed36180``). Mutant 29 writes a stale last time in the
first cycle of a reset, and the second cycle clears it (a probe in a copy of
the RTL showed the value written and 0 a cycle later), so no reset of the
specification's minimum length shows it; run reset now puts a flit of
each cluster at its accumulate stage at a reset edge all the same. The same
function checks run again at ``945d0d0`` (``-j 6``) passed lock, design,
bench, coverage and mutants, with survivors 14 and 29 alone.

5 B0 transition check and SRAM derate
=====================================

``make check-slew-b0-LEVEL`` runs the data-net check in both modes at SS,
TT and FF, and ``make signoff`` calls it on every level (commit
``586bd4c``). On the A0 merger of this run, read with the B0 constraints
(a bad input, since A0's limit is 120 ps), it failed at SS and passed at
TT:

.. code-block:: text

   FAIL  nets over 90 ps at SS        11 of 31449 data nets, allowance 0 (of 31939 cells)
   note  slowest data net             net7798 100.3 ps
   pass  nets over 90 ps at TT        0 of 31449 data nets, allowance 0 (of 31939 cells)
   note  slowest data net             _05820_ 83.5 ps

The top's SDCs derate ``fakeram_256x64`` by 10% where the slices'
netlists are read with the top's. In the top's own context the cells do
not exist, and the early check of CI passed the top's ``sdc`` check (23 of
23 items) with the guarded derate. Flat timing was not run.

6 Layout of the present RTL
===========================

The build folder was empty at the start of this run, so every level
starts from synthesis. Merger (RTL unchanged), 6 threads to detailed
routing and 4 for its ECO round and final stage: 31,939 routed cells, as in
release 1.0, setup slack on global routes +182.1 ps. Its sign-off
(``signoff run signoff/tsm_merger.toml -j 4``, started at commit
``fd461a5``; the bench files changed at ``945d0d0`` while it ran) gave
SIGNOFF PASS, 28 checks passed, with release 1.0's figures: setup +202.3 ps
at SS, hold +5.5 ps at FF, cell area 4,500.3 um2, wire length 176,020 um. Slice: 54,305
synthesized cells; on global routes after repair 0 overflow (M2 47.1%,
M3 36.5%) and setup -4.2 ps (213 hold buffers, 2,183 s of repair);
detailed routing had 20,800 violations after its first pass, 3,805 after
the second and 2,999 after the third, and ended with 0 (3 h 19 min on 8
threads, peak 23 GB). The run was stopped in the fill stage that follows,
with the end of the session, so the slice's routed timing was not read;
its ECO round, final stage and views, the top's A0, B0 of every level and
their sign-offs were not run.
