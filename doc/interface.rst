=====================================================================
Trace timestamp synchronizer and merger: ports and registers
=====================================================================

1 Ports
=======

The top level ``tsm_top`` has four ingress links, one egress link, the sync
broadcast, an APB4 slave with its interrupt, two clocks with their resets,
and the scan ports. Every port has a register at the top level next to its
pin. The budgets are external delays in the functional mode. N stands for the
link number 0 to 3.

==================  ===  =====  =============  =====  ==========  ==============================================
Port                Dir  Width  Clock          Edge   Budget      Description
==================  ===  =====  =============  =====  ==========  ==============================================
``trace_clk``       in       1                 north              trace clock, 1.111 ns
``trace_rst_n``     in       1  asynchronous   north              trace reset, active low
``pclk``            in       1                 north              APB clock, 10 ns, asynchronous to
                                                                  ``trace_clk``
``presetn``         in       1  asynchronous   north              APB reset, active low
``ingN_valid``      in       1  ``trace_clk``  south  445 ps in   a flit is offered on link N
``ingN_flit``       in      96  ``trace_clk``  south  445 ps in   flit (section 2)
``ingN_ready``      out      1  ``trace_clk``  south  445 ps out  link N takes a flit, from a flip-flop
``egr_valid``       out      1  ``trace_clk``  south  500 ps out  a packet is offered, from a flip-flop
``egr_pkt``         out    128  ``trace_clk``  south  500 ps out  packet (section 2)
``egr_ready``       in       1  ``trace_clk``  south  500 ps in   the sink takes the packet
``sync_pulse``      out      1  ``trace_clk``  north  610 ps out  1 in the cycle of each sync pulse
``sync_epoch``      out      2  ``trace_clk``  north  610 ps out  epoch of the last pulse
``apb_addr``        in      12  ``pclk``       north  5 ns in     byte address, [11:10] must be 0
``apb_sel``         in       1  ``pclk``       north  5 ns in     APB4 select
``apb_enable``      in       1  ``pclk``       north  5 ns in     APB4 access phase
``apb_write``       in       1  ``pclk``       north  5 ns in     1 for a write
``apb_wdata``       in      32  ``pclk``       north  5 ns in     write data
``apb_strb``        in       4  ``pclk``       north  5 ns in     byte strobes
``apb_prot``        in       3  ``pclk``       north  5 ns in     ignored
``apb_rdata``       out     32  ``pclk``       north  5 ns out    read data
``apb_ready``       out      1  ``pclk``       north  5 ns out    access complete
``apb_slverr``      out      1  ``pclk``       north  5 ns out    access answered with an error
``irq``             out      1  ``pclk``       north  5 ns out    interrupt, active high (section 5)
``scan_en``         in       1  static         north              1 in the shift mode
``test_mode``       in       1  static         north              1 in the shift mode
``scan_in``         in       8  by chain       north              scan chain inputs, shift mode only
``scan_out``        out      8  by chain       north              scan chain outputs, shift mode only
==================  ===  =====  =============  =====  ==========  ==============================================

The south edge carries, west to east, ingress 0, ingress 1, egress, ingress 2
and ingress 3. Which clock each scan chain uses is set at scan insertion, and
no chain mixes the two clocks. The resets are described in section 11.2 of the
specification.

A flit is transferred on link N in each cycle in which ``ingN_valid`` and
``ingN_ready`` are both 1. ``ingN_ready`` is 0 while ``CTRL.INGRESS_EN`` is 0,
while the slice of link N holds the link, and while the trace domain is in
reset. A packet is transferred in each cycle in which ``egr_valid`` and
``egr_ready`` are both 1, at most one a cycle. While ``egr_valid`` is 1 and
``egr_ready`` is 0, ``egr_valid`` and ``egr_pkt`` hold, except that a trace
reset clears ``egr_valid`` at once.

2 Flit and packet formats
=========================

``ingN_flit`` carries a flit and ``egr_pkt`` a packet, bit for bit, in the
formats of section 3 of the specification, which also gives the Hamming code.
Markers are consumed in the slices and never appear at ``egr_pkt``. A packet's
payload is the flit's payload after correction. Its kind is 0 for a data flit
and 1 for an overflow notice or a reserved flit. Its late bit is set as in
section 6 of the specification, and its corrected bit is set when the flit's
syndrome was not 0.

3 Registers
===========

3.1 Register map
----------------

The registers are listed below by word address. The byte address is four times
the word address. The access types are RW (read and write), RO (read only),
RW1C (read, write 1 to clear) and WC (read only, a write clears).

=============  ========  ================  ======  ==========  ==============================
Word           Byte      Name              Access  Reset       Fields
=============  ========  ================  ======  ==========  ==============================
0x00           0x000     ``CTRL``          RW      0x0         [0] INGRESS_EN
0x01           0x004     ``STATUS``        RO      -           [0] IDLE, [1] HORIZON_VALID,
                                                               [2] INGRESS_EN
0x02           0x008     ``NOMINAL_RATE``  RW      0x400000    [23:0] rate, 2.22 unsigned
0x03           0x00C     ``GAIN_SHIFT``    RW      0xC         [4:0] shift
0x04           0x010     ``SYNC_PERIOD``   RW      0x7D0       [10:0] period, 0 stops pulses
0x05           0x014     ``SKEW_WINDOW``   RW      0x400       [31:0] window
0x06           0x018     ``TIME_LOAD_LO``  RW      0x0         [31:0] staged T[31:0]
0x07           0x01C     ``TIME_LOAD_HI``  RW      0x0         [15:0] staged T[47:32], a write
                                                               loads T
0x08           0x020     ``TIME_LO``       RO      -           [31:0] T[31:0], a read samples T
0x09           0x024     ``TIME_HI``       RO      0x0         [15:0] T[47:32] of the last sample
0x0A           0x028     ``IRQ_STATUS``    RW1C    0x0         [5:0] events (section 3.6)
0x0B           0x02C     ``IRQ_ENABLE``    RW      0x0         [5:0] enables
0x0C           0x030     ``LATE_COUNT``    WC      0x0         [31:0] late packets released
0x10 + 8s + i  0x040 +   slice counters    WC      0x0         [31:0] counter i of slice s
               32s + 4i                                        (section 3.7)
=============  ========  ================  ======  ==========  ==============================

The unmapped words are 0x0D to 0x0F, 0x16, 0x17, 0x1E, 0x1F, 0x26, 0x27, 0x2E,
0x2F and 0x30 to 0xFF, and every address with ``apb_addr[11:10]`` not 0.

3.2 Access rules
----------------

The slave follows the APB4 protocol. ``apb_addr[9:2]`` selects the word and
``apb_addr[1:0]`` is ignored. Every access crosses into the trace domain and
back, so it takes wait states (``apb_ready`` low). At the rated clocks an access
takes at most 6 ``pclk`` cycles, its setup phase included. The sixth is needed
only when the access directly follows another one, because the slave first
waits to see the acknowledge of the previous access low. A write has taken
effect in its register before ``apb_ready`` is returned. The rules below apply
to every access.

* Byte strobes are honoured on RW registers and on ``IRQ_STATUS``. A byte whose
  strobe is 0 keeps its bits.
* A write to a WC counter clears it, whatever ``apb_wdata`` and ``apb_strb``
  hold.
* Bits outside the fields read 0 and ignore writes.
* A write to ``STATUS``, ``TIME_LO`` or ``TIME_HI`` is ignored without error.
* An access to an unmapped word completes with ``apb_slverr``. A write to it is
  ignored.
* Every access that completes with ``apb_slverr`` returns ``apb_rdata`` = 0.

3.3 Control and status
----------------------

``CTRL.INGRESS_EN`` set to 1 lets the four links deliver flits. Set to 0, it
holds every ``ingN_ready`` at 0, and flits already accepted are processed and
leave as usual.

``STATUS.IDLE`` is 1 when no flit or packet is anywhere in the unit, counting
the port registers, the crossings, the partitions and the egress buffer, with a
marker counted until its rate update. It may read 0 for up to two
``trace_clk`` cycles after the unit has emptied, and never reads 1 while a
flit or packet remains. ``STATUS.HORIZON_VALID`` shows whether the horizon is
valid (section 5.4 of the specification). ``STATUS.INGRESS_EN`` shows
``CTRL.INGRESS_EN``.

3.4 Drift-correction settings
-----------------------------

``NOMINAL_RATE`` is the rate a cluster takes at its first flit after reset or
a load, in global cycles per local cycle with 22 fraction bits (0x400000 is
1.0). A write changes only clusters that have not started yet.

``GAIN_SHIFT`` sets the loop gain to 2^-GAIN_SHIFT. Each accepted marker adds
its phase error, shifted right arithmetically by ``GAIN_SHIFT`` in units of
2^-22, to its cluster's rate, and the sum saturates to the rate's range.

``SYNC_PERIOD`` is the number of ``trace_clk`` cycles between sync pulses (0
stops them). A marker whose phase error is ``SYNC_PERIOD >> 1`` or more in
magnitude is discarded. The largest period is 2047 cycles, so that a cluster
clock of up to twice the ``trace_clk`` frequency counts at most 4094 cycles
between markers and its 12-bit delta never wraps. A write whose value after its
byte strobes is larger is answered with ``apb_slverr`` and leaves the register
unchanged.

``SKEW_WINDOW`` sets the horizon to ``T - SKEW_WINDOW``. A write moves the
horizon at once.

The reset values give a rate of 1.0, a gain of 1/4096, a pulse every 2000
cycles (2.22 us) and a window of 1024 cycles (1.14 us).

3.5 Time base load and sample
-----------------------------

``TIME_LOAD_LO`` stages the low word of a new time base. A write to
``TIME_LOAD_HI`` first updates the register under its strobes and then loads
``T = {TIME_LOAD_HI[15:0], TIME_LOAD_LO}``. The load is accepted only while
``CTRL.INGRESS_EN`` is 0 and ``STATUS.IDLE`` is 1. Otherwise the write
completes with ``apb_slverr`` and changes nothing, ``TIME_LOAD_HI`` included.
What a load clears is given in section 10 of the specification.

A read of ``TIME_LO`` samples ``T`` in the trace cycle in which the read
reaches the register, returns ``T[31:0]`` and keeps ``T[47:32]`` for
``TIME_HI``. Seen from the APB side, the sample lies between ``T`` at the
start of the access and ``T`` at its end. A read of ``TIME_HI`` returns the
high part of the last sample, 0 before the first sample after reset, and takes
no sample.

3.6 Interrupt status and enable
-------------------------------

``IRQ_STATUS`` and ``IRQ_ENABLE`` have one bit for each event below. A bit of
``IRQ_STATUS`` is set by its event and stays set until software writes 1 to
it.

===  =============  ============================================================
Bit  Name           Event
===  =============  ============================================================
0    IRQ_LATE       a late packet is released by the merger
1    IRQ_CORRECTED  a flit with a non-zero syndrome, in any slice
2    IRQ_RESERVED   a flit of the reserved kind, in any slice
3    IRQ_LOST       a marker whose count differs from the rebuilt count
4    IRQ_CLAMP      a flit whose time was clamped
5    IRQ_DISCARDED  a marker discarded for an invalid entry or a large error
===  =============  ============================================================

3.7 Counters
------------

The counters are listed below. Each has 32 bits, counts one for each event,
stops at 0xFFFFFFFF, and is cleared by any write. An event still raises its
``IRQ_STATUS`` bit when its counter has stopped.

=============  ==============  ========================================================
Word           Name            Counts
=============  ==============  ========================================================
0x0C           ``LATE_COUNT``  late packets released, whichever unit flagged them
0x10 + 8s      CORRECTED       flits of slice s with a non-zero syndrome, markers
                               included
0x10 + 8s + 1  RESERVED        flits of slice s of the reserved kind
0x10 + 8s + 2  LOST            markers of slice s with a count mismatch (case 3)
0x10 + 8s + 3  CLAMP           flits of slice s whose time was clamped
0x10 + 8s + 4  DISCARDED       markers of slice s of cases 1 and 4
0x10 + 8s + 5  BEYOND          packets of slice s flagged late at entry (before the
                               horizon)
=============  ==============  ========================================================

The cases are those of section 4.4 of the specification.

4 Time base and sync pulse at the pins
======================================

The time base ``T`` counts ``trace_clk`` cycles modulo 2^48. After
``trace_rst_n`` rises in the functional mode, ``T`` is 0 in the cycle that follows the second rising
edge of ``trace_clk`` and increases by one at every later edge. After an
accepted load it takes the loaded value in the cycle after the write reaches
its register. Let V be 0 after reset or the loaded value after a load.

With ``SYNC_PERIOD`` = P held constant and not 0, the n-th pulse after reset or
a load (n = 1, 2, ...) has the time V + n * P. ``sync_pulse`` is 1 in exactly
the cycle in which ``T`` equals a pulse's time and 0 in every other cycle. In
that cycle ``sync_epoch`` carries the pulse's epoch. The epoch is 0 after reset
and after a load, and each pulse increments it modulo 4, so the first pulse has
epoch 1, then 2, 3, 0, 1 and so on. Between pulses ``sync_epoch`` holds the
epoch of the last pulse.

A new ``SYNC_PERIOD`` applies from the next pulse on. The next pulse comes in
the cycle in which the number of cycles since the previous pulse (or since
reset or the load) reaches the new value, or in the cycle after the write if
that number has already reached it. The number stops at 2^11 - 1, so it never
wraps. While P is 0 no pulse is sent.

The slices take each pulse's time from the broadcast, so a marker sampled at a
pulse is compared against the value of ``T`` in the cycle in which
``sync_pulse`` was 1.

5 Interrupt
===========

``irq`` is a level, active high, driven from a ``pclk`` flip-flop. It is 1
while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. This condition
is formed in the trace domain and synchronized to ``pclk``, and ``irq``
follows a change of it within 4 ``pclk`` cycles. It is 0
while ``presetn`` is asserted and falls after a trace reset, which clears both
registers. Writing 1 to a set ``IRQ_STATUS`` bit or 0 to its enable removes
that bit's contribution.

6 Concurrent requests
=====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

+--------------------------------------+----------------------------------------------------------------+
| Requests                             | Outcome                                                        |
+======================================+================================================================+
| packets of equal time                | Unflagged packets of equal time leave in ascending cluster     |
|                                      | number, except after a ``SKEW_WINDOW`` increase (section 5.4   |
|                                      | of the specification).                                         |
+--------------------------------------+----------------------------------------------------------------+
| two or more late packets at once     | They leave one a cycle, ahead of any unflagged packet, lowest  |
|                                      | stream first in the merger and lowest cluster first in a       |
|                                      | slice. Each is counted once in ``LATE_COUNT`` as it leaves.    |
+--------------------------------------+----------------------------------------------------------------+
| counter write and its event in one   | The write clears the counter and the event is counted after    |
| cycle                                | it, so the counter reads 1.                                    |
+--------------------------------------+----------------------------------------------------------------+
| ``IRQ_STATUS`` write of 1 and the    | The bit stays set.                                             |
| same bit's event in one cycle        |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| events of one kind in several slices | The ``IRQ_STATUS`` bit is set once and each slice counts its   |
| in one cycle                         | own event.                                                     |
+--------------------------------------+----------------------------------------------------------------+
| write to ``NOMINAL_RATE``,           | The order is free. A flit or marker processed while the        |
| ``GAIN_SHIFT``, ``SYNC_PERIOD`` or   | write's access is in progress may see the old or the new       |
| ``SKEW_WINDOW`` during traffic       | value, and every one processed after the access completes sees |
|                                      | the new value.                                                 |
+--------------------------------------+----------------------------------------------------------------+
| time base load                       | Accepted only while ``CTRL.INGRESS_EN`` is 0 and the unit is   |
|                                      | empty, otherwise answered with ``apb_slverr`` and ignored. A   |
|                                      | pulse in the cycle of the write still happens, and the load    |
|                                      | then clears its table entry.                                   |
+--------------------------------------+----------------------------------------------------------------+
| sync pulse and a marker on the same  | The marker reads the entry as it was before the pulse's write. |
| pulse-table entry in one cycle       |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| full cluster queue                   | The link is held (``ingN_ready`` 0) until the queue has room.  |
|                                      | Nothing is dropped, and the other links go on.                 |
+--------------------------------------+----------------------------------------------------------------+
| egress stalled                       | ``egr_pkt`` holds. The egress buffer fills to 128 packets, the |
|                                      | merger then stops, its FIFOs fill, the slices stop sending,    |
|                                      | the queues fill and the links are held. Nothing is dropped.    |
+--------------------------------------+----------------------------------------------------------------+
| ``CTRL.INGRESS_EN`` cleared with     | Flits already accepted are processed and leave as usual.       |
| flits in flight                      |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| APB access and a reset               | As section 11.2 of the specification gives.                    |
+--------------------------------------+----------------------------------------------------------------+

7 Partition interfaces
======================

Every partition port is registered inside its partition, with input flip-flops
right after each input port and output flip-flops driving each output port.
Every port is on ``trace_clk``. ``trace_rst_n`` at a partition is the top's
synchronized trace reset, used as a synchronous active-low reset. While it is
asserted, ``ing_ready``, ``cand_valid``, ``cand_bound_valid``,
``cand_credit``, ``rel_valid`` and every ``evt_*`` output are 0.

7.1 Slice ports
---------------

The ports of ``tsm_slice`` are listed below.

========================  ===  =====  =====================================================
Port                      Dir  Width  Description
========================  ===  =====  =====================================================
``trace_clk``             in       1  trace clock
``trace_rst_n``           in       1  synchronous reset, active low
``slice_id``              in       2  slice number, tied at the top
``ing_valid``             in       1  flit offered by the top's ingress register
``ing_flit``              in      96  flit
``ing_ready``             out      1  the slice takes a flit
``cand_valid``            out      1  a packet is sent to the merger
``cand_pkt``              out    128  packet
``cand_bound``            out     48  stream bound, every cycle
``cand_bound_valid``      out      1  the stream has a bound
``cand_credit``           in       1  one pulse for each merger FIFO entry freed
``bcast_time``            in      48  time base, one cycle late
``bcast_horizon``         in      48  ``bcast_time - SKEW_WINDOW``
``bcast_horizon_valid``   in       1  horizon valid
``bcast_pulse``           in       1  ``bcast_time`` equals a pulse's time
``bcast_epoch``           in       2  that pulse's epoch
``bcast_load``            in       1  the time base was loaded
``reg_addr``              in       8  register word address
``reg_wdata``             in      32  write data
``reg_write``             in       1  write strobe, one cycle
``reg_read``              in       1  read strobe, one cycle
``reg_rdata``             out     32  read data, 0 when not addressed
``reg_nominal_rate``      in      24  ``NOMINAL_RATE``
``reg_gain_shift``        in       5  ``GAIN_SHIFT``
``reg_sync_period``       in      11  ``SYNC_PERIOD``
``reg_idle``              out      1  no flit or packet in the slice
``evt_corrected``         out      1  one pulse for each corrected flit
``evt_reserved``          out      1  one pulse for each reserved flit
``evt_lost``              out      1  one pulse for each lost-flit marker
``evt_clamp``             out      1  one pulse for each clamp
``evt_discarded``         out      1  one pulse for each discarded marker
``scan_en``               in       1  scan enable
``test_mode``             in       1  test mode
``scan_in``               in       4  scan chain inputs
``scan_out``              out      4  scan chain outputs
========================  ===  =====  =====================================================

A flit accepted at the top's pins reaches ``ing_valid`` one cycle later, and
the top registers ``ing_ready`` once more to the pin. The slice lowers
``ing_ready`` early enough to take every flit already on the way (section 14
of the specification).

7.2 Merger ports
----------------

The ports of ``tsm_merger`` are listed below. N stands for the slice number 0
to 3.

========================  ===  =====  =====================================================
Port                      Dir  Width  Description
========================  ===  =====  =====================================================
``trace_clk``             in       1  trace clock
``trace_rst_n``           in       1  synchronous reset, active low
``candN_valid``           in       1  a packet from slice N
``candN_pkt``             in     128  packet
``candN_bound``           in      48  stream bound of slice N
``candN_bound_valid``     in       1  slice N has a bound
``candN_credit``          out      1  one pulse for each FIFO entry of slice N freed
``rel_valid``             out      1  a packet is released to the egress buffer
``rel_pkt``               out    128  packet
``rel_credit``            in       1  one pulse for each egress buffer entry freed
``bcast_time``            in      48  time base, one cycle late
``bcast_load``            in       1  the time base was loaded
``reg_addr``              in       8  register word address
``reg_wdata``             in      32  write data
``reg_write``             in       1  write strobe, one cycle
``reg_read``              in       1  read strobe, one cycle
``reg_rdata``             out     32  read data, 0 when not addressed
``reg_idle``              out      1  no packet in the merger
``evt_late``              out      1  one pulse for each late packet released
``scan_en``               in       1  scan enable
``test_mode``             in       1  test mode
``scan_in``               in       4  scan chain inputs
``scan_out``              out      4  scan chain outputs
========================  ===  =====  =====================================================

7.3 Broadcast
-------------

The top drives the broadcast to every partition in the same cycle at their
ports. ``bcast_time`` is ``T`` one cycle late, and ``bcast_horizon`` is
``bcast_time - SKEW_WINDOW`` with ``bcast_horizon_valid`` from the same cycle.
``bcast_pulse`` is 1 in the cycle in which ``bcast_time`` equals a pulse's time,
and ``bcast_epoch`` then carries that pulse's epoch. ``bcast_load`` is 1 for
one cycle after a load, and ``bcast_time`` already shows the loaded value in
that cycle. In the slices a load clears ``started``, ``synced`` and the pulse
table's valid bits, and in the merger it clears the newest released time.

7.4 Register bus
----------------

The top performs every APB access in the trace domain over the register bus.
It drives ``reg_addr`` (the word address, ``apb_addr[9:2]``), ``reg_wdata``
and a one-cycle ``reg_write`` or ``reg_read`` strobe to every partition. A
partition whose range is hit returns its read data on ``reg_rdata`` exactly two
cycles after the strobe at its ports (input register, then output register),
and every other partition returns 0. Slice s owns the words
``REG_SLICE_BASE + 8 * s`` to ``REG_SLICE_BASE + 8 * s + 5``, the merger owns
``REG_LATE_COUNT``, and the top owns the rest. A write to a counter clears it,
and an event in the same cycle as the clearing write is counted after it.

``reg_nominal_rate``, ``reg_gain_shift`` and ``reg_sync_period`` are
quasi-static outputs of the top's registers. ``reg_idle`` is 1 when the
partition holds no flit or packet anywhere (skid FIFO, pipeline, queues,
FIFOs, output registers). Each ``evt_*`` output is a registered one-cycle pulse
for each counted event, and the top sets the matching ``IRQ_STATUS`` bit.

7.5 Streams and credits
-----------------------

A slice sends one packet on ``cand_valid`` and ``cand_pkt`` for each credit it
holds. It starts with 8 credits after reset, and the merger returns one
``candN_credit`` pulse for each entry it frees. ``cand_bound`` and
``cand_bound_valid`` are driven every cycle on the same registered path as the
packets, so a bound never arrives ahead of a packet sent before it.

The merger sends one packet on ``rel_valid`` and ``rel_pkt`` for each egress
credit. It starts with 128 credits after reset, and the top returns one
``rel_credit`` pulse for each entry freed in the egress buffer, which holds
128 packets counting every stage.
