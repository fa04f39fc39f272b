=====================================================================
Trace timestamp synchronizer and merger: integration
=====================================================================

1 Design
========

``tsm_top`` is a hard block of 449.712 x 226.80 um in ASAP7 that turns the
delta-coded trace of 32 clusters into one stream of 128-bit packets in global
time order. Four ingress links of 96-bit flits enter on the south edge, each
into its own slice (``tsm_slice``, placed four times), which corrects every
flit to global time and queues it per cluster in SRAM. The merger
(``tsm_merger``) releases one packet a cycle, oldest first, to the egress
buffer and the egress link on the same edge. The top also holds the 48-bit
time base, the sync broadcast, the APB4 registers with their interrupt and a
register next to every pin. The slices and the merger are hard partitions
inside the top, and the block is closed for a 900 MHz trace clock at SS
(0.63 V, 100 C). Revision A0 passed sign-off at all three levels in run r13,
on the slice layout of run r4 and the merger and top layouts of run r12.
Every figure below is from run r13 unless another run is named.

2 Hand-off views
================

2.1 Files
---------

``make handoff`` writes the views of both revisions, and ``make handoff-a0``
or ``make handoff-b0`` writes those of one. ``make handoff-a0-tsm_top`` and
the like write one level. The files of a level are placed in
``build/handoff/REVISION/LEVEL/``, with the revision ``a0`` or ``b0``, and
are listed in the following table.

======================  ============================  =========================================
File                    Content                       Source
======================  ============================  =========================================
``LEVEL.gds``           layout                        final GDS
``LEVEL.lef``           abstract                      the flow's view (partitions), written by
                                                      ``make handoff`` (top)
``LEVEL_slow.lib``      timing model at SS            as the LEF
``LEVEL_typ.lib``       timing model at TT            as the LEF
``LEVEL_fast.lib``      timing model at FF            as the LEF
``LEVEL.v``             gate netlist                  final netlist
``LEVEL.spef``          parasitics                    final extraction
``LEVEL.func.sdc``      functional constraints        committed constraints
``LEVEL.shift.sdc``     scan shift constraints        committed constraints
``LEVEL.b0.func.sdc``   B0 functional constraints     committed constraints, B0 only
``LEVEL.b0.shift.sdc``  B0 scan shift constraints     committed constraints, B0 only
``SHA256SUMS``          checksums of the files above  written last
======================  ============================  =========================================

The A0 views are taken from ``build/LEVEL`` and the B0 views from
``build/b0/LEVEL``. The make variables ``HANDOFF_DIR``,
``HANDOFF_SOURCE_a0`` and ``HANDOFF_SOURCE_b0`` move the output and the
sources. A missing final, view or constraint file stops the target. The
target never starts a layout stage, so it ships each database as it was
signed off. None of these files is kept in the repository.

The chip needs the top's folder. The top's netlist instantiates
``tsm_slice`` and ``tsm_merger``, whose netlists, parasitics and views are in
their own folders of the same revision, while the top's GDS already holds
their layouts.

2.2 Timing models
-----------------

Each Liberty view is a timing model that OpenROAD writes from the final
database and its extracted parasitics, one corner a session. With several
corners loaded, the fast model takes the slow clock-to-output and hides hold
at the top. The models are written from the functional SDC without
``set_driving_cell``, because the model would count the driving cell into
every arc. The partitions' SDCs leave it out for their views, and for the top
``make handoff`` turns the command off while the SDC is read. The test inputs
are left free, as in the flow, so the models also hold the scan paths at the
functional period.

The arcs are referred to the clock pin and include the block's clock
insertion delay, with the source latency set to 0. The top's models are
written with the partitions' models of the same revision and corner, and
since every top port has a register beside its pin, only the scan and test
inputs reach into a partition. The SRAM and register-file views are typical
only and serve every corner, so figures that pass through a memory are
estimates.

2.3 Layout, abstract and constraints
------------------------------------

The top's GDS holds the partitions' layouts. The ``fakeram_256x64`` and
``fakeregfile_128x64`` cells in it are empty, because the kit's memory
models have only an abstract and a timing view, and the real memories'
layouts must be merged in their place. The top's LEF obstructs M1 to M9 over
the whole outline, so the chip cannot route over the block.

The constraints are shipped as committed, not flattened. B0's files source
the A0 file of the same mode from their own folder, so both are shipped side
by side. Every SDC sources the sign-off environment's ``sdc.tcl``
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which refers each port
budget to the register nearest the mean clock arrival of the loaded layout.
A reader without that file must supply the procedure. Read without the
variables ``FLOW_SCAN_FREE`` and ``FLOW_ABSTRACT`` in the environment, the
files give sign-off's two modes.

3 Pins
======

3.1 Outline and supply pins
---------------------------

The outline is 449.712 x 226.80 um with its origin at the south-west corner.
The supply pins are 21 ``VDD`` and 21 ``VSS`` stripes on M9, 1.6 um wide at
a pitch of 21.6 um for each net, from y 1.071 to 225.729 um. The first
``VSS`` stripe starts at x 4.6 um and the first ``VDD`` stripe at 6.6 um.

The pin positions below were read from the top's final database (layout of
run r12) and are those of each pin's west edge. Within every bus the highest
bit is the westmost.

3.2 South edge
--------------

The south edge holds the five wide links in the fabric router's port order,
522 pins on M7 (0.032 x 0.128 um at y 0), as the following table gives from
west to east.

===============  ====  ===  ===================
Pins             Bits  Dir  x (um)
===============  ====  ===  ===================
``ing0_valid``      1  in   3.520
``ing0_flit``      96  in   4.416 to 89.664
``ing0_ready``      1  out  90.560
``ing1_valid``      1  in   93.440
``ing1_flit``      96  in   94.400 to 181.568
``ing1_ready``      1  out  182.464
``egr_valid``       1  out  195.072
``egr_pkt``       128  out  195.520 to 254.144
``egr_ready``       1  in   254.656
``ing2_valid``      1  in   267.200
``ing2_flit``      96  in   268.096 to 355.328
``ing2_ready``      1  out  356.224
``ing3_valid``      1  in   359.104
``ing3_flit``      96  in   360.000 to 445.248
``ing3_ready``      1  out  446.144
===============  ====  ===  ===================

3.3 North edge
--------------

The north edge holds the other 114 pins on M5 (0.024 x 0.096 um at y
226.704 um) over the control region, as the following table gives from west
to east.

=================  ====  ===  ===================
Pins               Bits  Dir  x (um)
=================  ====  ===  ===================
``apb_addr``         12  in   183.312 to 191.376
``apb_sel``           1  in   192.144
``apb_enable``        1  in   192.864
``apb_write``         1  in   193.584
``apb_wdata``        32  in   194.352 to 217.104
``apb_strb``          4  in   217.872 to 220.080
``apb_prot``          3  in   220.800 to 222.288
``apb_rdata``        32  out  223.008 to 245.808
``apb_ready``         1  out  246.528
``apb_slverr``        1  out  247.248
``sync_pulse``        1  out  248.016
``sync_epoch``        2  out  248.736 to 249.456
``irq``               1  out  250.224
``trace_clk``         1  in   250.944
``trace_rst_n``       1  in   251.664
``pclk``              1  in   252.432
``presetn``           1  in   253.152
``scan_en``           1  in   253.872
``test_mode``         1  in   254.640
``scan_in``           8  in   255.360 to 260.496
``scan_out``          8  out  261.216 to 266.400
=================  ====  ===  ===================

The ports' functions are given in section 1 of the ports and registers
document.

4 Clocks
========

The block has two clocks, asynchronous to each other. ``trace_clk`` runs at
1.111 ns in the functional mode and ``pclk`` at 10 ns, and both run at 10 ns
in the shift mode. The following table gives the mean clock arrival at the
block's registers after the edge at the pin (sign-off's ``clock_arrival``)
and the port skew, which is the largest offset of a port register's clock
from that mean.

=============  ======  =============  =========  ===============
Clock          Corner  Mean arrival   Port skew  Port skew limit
=============  ======  =============  =========  ===============
``trace_clk``  SS      504.8 ps       35.1 ps    55.55 ps
``trace_clk``  TT      378.4 ps       22.5 ps    55.55 ps
``trace_clk``  FF      306.2 ps       21.4 ps    55.55 ps
``pclk``       SS      95.4 ps        4.8 ps     500 ps
``pclk``       TT      68.8 ps        4.1 ps     500 ps
``pclk``       FF      54.5 ps        3.8 ps     500 ps
=============  ======  =============  =========  ===============

The port registers are 533 on ``trace_clk`` and 84 on ``pclk``. The top's own
clock skew is 60.2 ps, and its worst clock slew is 28.6 ps at TT. The limit
on port skew is 5% of the functional period.

The port budgets of section 5 count from the clock edge as it reaches the
block's registers, that is the edge at the pin plus the mean arrival above.
The chip's clock tree must therefore reach ``trace_clk`` at the pin earlier
than the router's port registers by that arrival at every corner, or the
difference must come out of the budgets.

5 Port budgets
==============

The budgets are external delays in the functional mode, referred to the
clock of each port at its mean arrival (section 4). Every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output drives 8 fF, as the fabric's port
logic does. The budgets are listed in the following table in ps.

============================================  =============  =========  =========
Ports                                         Clock          Input      Output
                                                             max / min  max / min
============================================  =============  =========  =========
``ingN_valid``, ``ingN_flit``                 ``trace_clk``  445 / 0
``ingN_ready``                                ``trace_clk``             445 / 0
``egr_ready``                                 ``trace_clk``  500 / 0
``egr_valid``, ``egr_pkt``                    ``trace_clk``             500 / 0
``sync_pulse``, ``sync_epoch``                ``trace_clk``             610 / 0
``scan_en``, ``scan_in[6:0]``                 ``trace_clk``  445 / 0
``scan_out[6:0]``                             ``trace_clk``             445 / 0
APB4 inputs                                   ``pclk``       5000 / 0
``apb_rdata``, ``apb_ready``, ``apb_slverr``  ``pclk``                  5000 / 0
``irq``                                       ``pclk``                  5000 / 0
``scan_in[7]``                                ``pclk``       445 / 0
``scan_out[7]``                               ``pclk``                  445 / 0
============================================  =============  =========  =========

The shift mode keeps the same external delays at its 10 ns period.
``test_mode`` is static and has no budget. The resets are asynchronous
inputs (section 6).

Hold at the ports is tight. The top's worst hold path at FF,
+7.0 ps, starts at ``ing0_flit[13]``, so an ingress input must not change
before the mean clock arrival. The worst output hold is +43.2 ps at FF
(``egr_pkt[76]``) and the worst output setup +69.1 ps at SS (``ing0_ready``).

6 Resets
========

Each reset asserts asynchronously and releases through a two-flip-flop
synchronizer of its own clock. ``test_mode`` bypasses both synchronizers, so
both reset pins must be held high in the shift mode. The minimum lengths
hold with both clocks running and are derived in section 14 of the
specification. The resets are given in the following table.

===============  =============  ================================  ==================================
Reset            Clock          Minimum assertion                 While asserted
===============  =============  ================================  ==================================
``trace_rst_n``  ``trace_clk``  64 ``trace_clk`` cycles and       ``ingN_ready``, ``egr_valid`` and
                                4 ``pclk`` cycles                 ``sync_pulse`` are 0, and every APB
                                                                  access that the slave takes while
                                                                  it sees the trace reset ends with
                                                                  ``apb_slverr``
``presetn``      ``pclk``       4 ``pclk`` cycles and             ``apb_ready`` and ``irq`` are 0
                                8 ``trace_clk`` cycles
===============  =============  ================================  ==================================

The SDC bounds each reset's assertion path to one trace cycle (1.111 ns)
and gives it no hold relation. The recovery slack at the trace reset
synchronizer is +561.9 ps at SS. What each reset clears and how the block
leaves reset is given in section 11.2 of the specification.

7 Scan
======

The top has eight scan chains at its pins. Chains 0 to 6 are on
``trace_clk`` and pass through the partitions' chains, and chain 7 is on
``pclk`` and holds only top flip-flops. A chain never mixes the two clocks.
Every scan flip-flop chains from its inverted output, so a chain of odd
length returns the inverse of what was shifted in. The chains are listed in
the following table.

=====  =============  ==========  ==============================================  ========
Chain  Clock          Flip-flops  From ``scan_in`` to ``scan_out``                Inverted
=====  =============  ==========  ==============================================  ========
0      ``trace_clk``  4,893       slice 0 and slice 1 chain 0, merger chain 0,    yes
                                  196 top flip-flops
1      ``trace_clk``  4,893       the same with chain 1                           yes
2      ``trace_clk``  4,893       the same with chain 2                           yes
3      ``trace_clk``  4,894       the same with chain 3                           no
4      ``trace_clk``  5,212       slice 2 chain 0, slice 3 chain 0, slice 2       no
                                  chain 1, 196 top flip-flops
5      ``trace_clk``  5,212       slice 3 chain 1, slice 2 chain 2, slice 3       no
                                  chain 2, 196 top flip-flops
6      ``trace_clk``  3,541       slice 2 chain 3, slice 3 chain 3, 197 top       yes
                                  flip-flops
7      ``pclk``       90          90 top flip-flops                               no
=====  =============  ==========  ==============================================  ========

The slices' chains hold 1,672 flip-flops each, and the merger's 1,353, 1,353,
1,353 and 1,354. In all, 33,628 scan flip-flops are on the chains. Only the
reset synchronizers' flip-flops are not scan flip-flops.

The two modes are set at the pins as follows. In the functional mode
``scan_en`` and ``test_mode`` are 0. In the shift mode both are 1, both
clocks run at 10 ns (100 MHz) and both resets are held high. ``test_mode``
also turns every clock gate on. The shift mode's setup slack is +742.5 ps at
SS and its hold slack +7.0 ps at FF. The flush of all eight chains through
the routed netlists of every level passed in run r13, in 34,140 shift
cycles.

8 Power
=======

8.1 Rails and layers
--------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. The grid of
each level is given in the following table.

===========  =====================================  ==========  ===================
Level        Grid layers                            Pin layer   Pin shapes per net
===========  =====================================  ==========  ===================
slice        M1 and M2 rails, M5 and M6 stripes     M6          23
merger       M1 and M2 rails, M5 and M6 stripes     M6          37
top          M1 and M2 rails, M5 to M9 stripes      M9          21
===========  =====================================  ==========  ===================

Signals of the top use M2 to M7 and those of the partitions M2 to M6. The
top's M7 stripes over each partition connect to the partition's M6 pins.

8.2 Power and IR drop
---------------------

Power is taken at TT in the functional mode, with the activity of the
bench's workload run and without glitch power. The top's figure counts each
partition with its own run's figure. The IR drop is static, with ideal
supplies at the level's pins, and its share of the 3% limit of each rail is
1.0% in the partitions and 2.0% in the top. The figures are given in the
following table.

======  =========  =======  =======  =========  ===============  ===============  ========
Level   Total      Clock    Leakage  Macros     IR drop ``VDD``  IR drop ``VSS``  Estimate
======  =========  =======  =======  =========  ===============  ===============  ========
slice   29.71 mW   3.19 mW  0.66 mW  22.22 mW   0.31%, 2.2 mV    0.33%, 2.3 mV    yes
merger  4.55 mW    1.92 mW  0.06 mW  0          0.13%, 0.9 mV    0.14%, 1.0 mV    no
top     145.10 mW  2.61 mW  0.30 mW  139.34 mW  1.64%, 11.5 mV   1.87%, 13.1 mV   yes
======  =========  =======  =======  =========  ===============  ===============  ========

The slice's and the top's figures are estimates, because the power of the
SRAM and register-file macros is only what their typical views and
sign-off's 3 mW for each macro state. The top's macro power holds the
partitions and the register files. The worst drops of the top and a slice
add to 2.20% of ``VSS``, under the 3% limit.

9 Revision B0
=============

B0 is a timing ECO on each level's routed A0 database. It meets a hold
uncertainty of 10 ps and a transition limit of 90 ps on data nets, with setup
still met at both corners. The clock tree, pins, pin order, outline, macros
and partition placement stay as in A0, at most 5% of a level's cells may be
added or resized, no cell moves more than 2 um, no flip-flop is added, and
the result stays equivalent to the frozen RTL. B0's sign-off checks that the
pins, their order and the outline are kept, so the pin tables of section 3
hold for B0 once it passes, while its GDS, netlists, parasitics and timing
models are new. The differences in the constraints are given in the
following table.

==========================  ======  =======================================
Constraint                  A0      B0
==========================  ======  =======================================
hold uncertainty            5 ps    10 ps
data-net transition limit   120 ps  90 ps (clock nets keep 120 ps)
everything else             as A0   as A0
==========================  ======  =======================================

The results of both revisions are compared in the following table. Both
columns are from the release run (runs r18 and r19): the A0 figures equal
those of run r13 on the same databases, and the B0 figures come from the
B0 sign-offs and own checks of run r19, each of which gave SIGNOFF OPEN
(section 10).

======================================  ======  ========================  =======================
Figure                                  Level   A0                        B0
======================================  ======  ========================  =======================
setup slack at SS                       slice   +6.6 ps (estimate)        +11.9 ps (estimate)
setup slack at SS                       merger  +202.3 ps                 +200.5 ps
setup slack at SS                       top     +25.4 ps                  +14.2 ps
hold slack at FF                        slice   +2.9 ps                   +5.6 ps
hold slack at FF                        merger  +5.5 ps                   +5.4 ps
hold slack at FF                        top     +7.0 ps                   +3.4 ps
flat setup slack at SS                  all     +9.1 ps                   +14.2 ps
flat hold slack at FF                   all     +1.6 ps                   +3.4 ps
``trace_clk`` mean arrival at SS        top     504.8 ps                  505 ps
``trace_clk`` port skew at SS           top     35.1 ps                   32.4 ps
power at TT                             top     145.10 mW (estimate)      145.22 mW (estimate)
IR drop                                 top     1.87% (estimate)          1.87% (estimate)
routed cells                            slice   59,334                    60,457
routed cells                            merger  31,939                    32,489
routed cells                            top     16,456                    16,655
cells added or resized                  slice   0                         2.13%
cells added or resized                  merger  0                         1.92%
cells added or resized                  top     0                         2.16%
======================================  ======  ========================  =======================

The slice's setup figure ends at an SRAM input, so it is an estimate. The
B0 measurement on the A0 finals in run r13 found 29, 11 and 36 nets over
90 ps at SS and 411, 110 and 16 hold endpoints under 10 ps at FF in the
slice, the merger and the top. The allowance of 5% of cells is 2,966 in a
slice, 1,596 in the merger and 822 in the top.

10 Open items
=============

The following items are open or were not checked.

- B0 is not signed off at any level. Each B0 level gives SIGNOFF OPEN
  in the release run (run r19): the transition check fails only on pins
  of the frozen A0 clock tree, which the timer holds to the data-path
  limit of 90 ps (at SS up to 119.5 ps in the slice, 91.3 ps in the
  merger and 99.6 ps at the top; no data pin is over at any level), and
  the top's levels check follows the partitions. The slice's clock pins
  read 108.0 ps at most in A0 and 119.5 ps in B0, where their net's
  extracted capacitance rose from 30.4 to 32.6 fF beside the B0 wires.
- The B0 partitions' abstracts obstruct no more than A0's (the slice's
  ends at y 98.834 um, A0's at 99.023 um), and their pins are A0's; the
  top's B0 is routed on A0's abstracts and then put on the B0 ones, with
  both facts checked by the flow (run r19).
- The memories' layouts are empty cells in the GDS, and their timing and
  power views are typical only, so every figure that rests on them is an
  estimate.
- Every SDC needs the sign-off environment's ``sdc.tcl`` (section 2.3).
- In the top's timing models, the maximum clock tree path of ``trace_clk``
  is smaller than the minimum at every corner (at SS 255.7 ps against
  453.4 ps on the rising edge, in the views that ``make handoff`` wrote
  from the A0 finals signed off in run r13). Sign-off does not read the
  top's models, and the cause was not found. The clock arrival of section 4
  is the figure to balance against.
- The top's timing models were not compared with a timing run of the block
  itself.
- Hold is thin, with +1.6 ps at FF in the flat run (runs r12 and r13),
  +2.9 ps in the slice (run r4) and +7.0 ps at the top's
  ``ing0_flit[13]``.
- The detailed router's own report on the top keeps one marker, an M6
  spacing marker between ``bcast_time[10]`` and slice 3, where the net has
  no M6 shape. Its cause was not found. Sign-off's routing, DRC and LVS
  checks pass.
- The release run built both revisions from a clean clone (runs r17 to
  r19); its A0 equals the signed-off layouts, and its B0 is the one
  described here.
- One mutant of the slice's order select survives in every CI run.
  ``make formal`` proves that it changes no output of the order select
  except a bound that lies before every packet in the unit, and that the
  merger then holds back the same packets rests on a reading of its rule.
