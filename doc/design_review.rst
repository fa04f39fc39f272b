=====================================================================
Trace timestamp synchronizer and merger: design review
=====================================================================

1 Findings on the architecture
==============================

Before any design work the architecture was reviewed by reviewers who had no
part in it. They worked concrete cases through it and reported only faults that
they could show. The table gives each finding with its failing case, its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it. Sections refer to the specification.

+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| ID    | Failing case                                       | Severity | Fix                                                | Covered by               |
+=======+====================================================+==========+====================================================+==========================+
| DR1   | A silent cluster is passed by the horizon and a    | high     | The merger compares with the newest time released  | run order                |
|       | packet of time 100 leaves. The cluster then sends  |          | without the flag, which only moves forward. A      |                          |
|       | 50, 51 and 52. With the last released time as the  |          | packet before the horizon when it enters its queue |                          |
|       | reference only 50 is flagged, and 51 and 52 leave  |          | is flagged by the slice (specification, section    |                          |
|       | unflagged after 100. A packet far beyond the       |          | 6).                                                |                          |
|       | window is never flagged while nothing newer has    |          |                                                    |                          |
|       | been released.                                     |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR2   | Cluster 3 has both head entries full and nothing   | high     | A buffered write counts as stored, a refill of a   | run backpressure: bank   |
|       | in SRAM. Its next packet goes to slot 0 while bank |          | buffered slot takes the buffer's entry, and the    | collisions of two heavy  |
|       | 0 serves a refill of cluster 5, so it waits in the |          | straight path opens only when neither SRAM nor     | clusters, and refill of  |
|       | write buffer. When cluster 3 pops, the refill of   |          | buffer holds an entry of the cluster (section 8).  | a slot still in the      |
|       | slot 0 reads stale SRAM data, or the following     |          |                                                    | write buffer             |
|       | packet takes the straight path ahead of the        |          |                                                    |                          |
|       | buffered one.                                      |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR3   | With one head entry, cluster 0 sends 100 and its   | high     | While the head is empty and a refill is under way, | runs backpressure and    |
|       | refill of 101 lands a cycle later. Taking its last |          | the bound is the time of the last packet sent. The | latency (case            |
|       | queued time 130 as its bound lets cluster 1's 105  |          | refill read is issued in the pop cycle and         | drain_empty_streams)     |
|       | out first, so the stream reads 100, 105, 101. One  |          | HEAD_DEPTH is 2 or 3 (sections 5.1 and 8).         |                          |
|       | head entry also drains a cluster only every second |          |                                                    |                          |
|       | cycle.                                             |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR4   | T is loaded to 2^48 - 500 during traffic. After    | high     | Every time comparison takes the sign of the 48-bit | runs order (case         |
|       | the wrap the clamp holds every cluster at its old  |          | difference, SKEW_WINDOW has 32 bits, and the       | bound_ties, also across  |
|       | time and only one stream passes the release rule.  |          | horizon is not valid for SKEW_WINDOW cycles after  | the 48-bit wrap) and     |
|       | After reset T - SKEW_WINDOW underflows, so every   |          | reset or a load (sections 4.1 and 5.4).            | reset_random             |
|       | head is inside the horizon and leaves unordered.   |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR5   | With a 64-cycle window and every cluster idle, one | medium   | The specification defines "without contention" and | run latency              |
|       | flit of cluster 0 waits about 60 cycles for the    |          | states the general bound of SKEW_WINDOW cycles     |                          |
|       | horizon, so the 16-cycle latency cannot hold for   |          | after the packet's time (section 2).               |                          |
|       | it.                                                |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR6   | The slice decides to stall in one cycle, but the   | high     | A skid FIFO of at least four entries at the slice  | run backpressure: back-  |
|       | ready flip-flops fall later, and the top's         |          | input, with ready lowered while fewer than four    | to-back flits behind a   |
|       | register and the pins take one or two more flits   |          | are free (section 14).                             | marker, and markers past |
|       | that have no place.                                |          |                                                    | a queue that is not      |
|       |                                                    |          |                                                    | ready                    |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR7   | With egr_ready low for more than four sync         | high     | Each table entry has a valid bit that reset and a  | runs resync and          |
|       | periods, markers of epoch k wait in the fabric     |          | load clear. A marker with an invalid entry or a    | reset_random             |
|       | while pulses k + 1 to k + 4 overwrite the table.   |          | phase error of half a period or more is counted    |                          |
|       | Marker k then reads pulse k + 4, the rate          |          | and changes neither rate nor time (section 4.4).   |                          |
|       | saturates and the time jumps. After reset the      |          |                                                    |                          |
|       | table reads zeros.                                 |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR8   | A load of T forward by 2^30 during traffic flags   | high     | A load is accepted only with ingress disabled and  | run apb (case            |
|       | every older packet and saturates every rate at the |          | the unit empty, otherwise it is answered with      | merger_holds)            |
|       | next marker. A load backward holds every cluster   |          | slverr. It clears the time state, the pulse table  |                          |
|       | at its old time for 1.2 s while unstarted clusters |          | and the newest released time, and the next marker  |                          |
|       | hold the release 2^30 below every head.            |          | resynchronizes without trimming the rate (section  |                          |
|       |                                                    |          | 10).                                               |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR9   | A marker and a data flit of the same cluster       | high     | The phase error is computed in the accumulate      | run latency              |
|       | arrive back to back. The phase error is known only |          | stage and the rate update in the next, forwarded   |                          |
|       | at the marker's accumulate stage and the new rate  |          | into the multiplier. The stall keeps the data flit |                          |
|       | two cycles later, so the data flit leaves after 17 |          | within 16 cycles, which the latency table shows    |                          |
|       | cycles.                                            |          | (section 2).                                       |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR10  | At SS a NAND2xp5 passes 90 ps near 3.9 fF, so a    | medium   | A0 is repaired with a 25% slew margin and 10 ps of | counted on the routed A0 |
|       | net with three loads and 15 um of wire rises in    |          | hold margin (section 15).                          | of run r3: slice 89 nets |
|       | about 92 ps, legal in A0 and illegal in B0. If 5%  |          |                                                    | over 90 ps, 371 hold     |
|       | of a slice's nets lie between 90 and 120 ps, slew  |          |                                                    | endpoints; merger 15 and |
|       | repair alone uses the whole allowance of 1,200     |          |                                                    | 123; limit 5%            |
|       | cells.                                             |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR11  | fakeram_256x64 is 16.72 x 42 um with every pin on  | medium   | Two mirrored pairs stand along the slice's north   | floorplan check of macro |
|       | its west edge. Turned R90, four in a row need 168  |          | edge, each pair's pins facing a shared 10 um gap,  | orientation and pin      |
|       | um in a 150 um slice. Upright and all facing east, |          | about 87 x 42 um in all (section 12).              | sides (run r2); slice    |
|       | three pin edges are blocked by the next macro.     |          |                                                    | global route in r3 with  |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| DR12  | A 7-bit Hamming code over 89 bits corrects one     | low      | None in the design. The fabric's link protection   | run ecc                  |
|       | error, but most double errors are miscorrected and |          | must prevent double errors, and the specification  |                          |
|       | marked as corrected.                               |          | says so (section 3.2).                             |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+

2 Cases from the second review
==============================

A second review of the architecture found five more cases. Each of them held
for the architecture as it stood, and each is fixed in the specification as the
table shows.

+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| ID    | Failing case                                       | Severity | Fix                                                | Covered by               |
+=======+====================================================+==========+====================================================+==========================+
| R2.1  | Cluster 15 is silent and holds back cluster 8's    | high     | The horizon is used only in the slices, as the     | run order                |
|       | packet of time 1000, while slice 0's packet of     |          | lower limit of an empty cluster's bound. The       |                          |
|       | time 1001 already waits in the merger. When the    |          | merger releases on the bounds alone, which travel  |                          |
|       | horizon reaches 1000 the slice sends its packet,   |          | behind the packets (sections 5.3 and 5.4).         |                          |
|       | which needs about three cycles to reach the        |          |                                                    |                          |
|       | merger. One cycle later the horizon passes 1001    |          |                                                    |                          |
|       | and the merger releases it, so 1000 leaves second  |          |                                                    |                          |
|       | and is flagged late, although it arrived almost a  |          |                                                    |                          |
|       | whole window early.                                |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| R2.2  | With SYNC_PERIOD 2000, trace_rst_n is held for     | high     | After reset, a load, a large-error marker or       | run resync               |
|       | 3000 cycles while a flit of cluster 4 waits on its |          | aging, the next marker with a valid entry          |                          |
|       | link. The cluster starts at the current time base  |          | resynchronizes the cluster whatever its phase      |                          |
|       | although the flit is 3000 cycles old, so every     |          | error. It sets the time to the pulse time, reloads |                          |
|       | marker has a phase error over 1000, is rejected,   |          | the count and keeps the rate (section 4.4, case    |                          |
|       | and the cluster's times stay wrong until the next  |          | 2).                                                |                          |
|       | reset or load.                                     |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| R2.3  | With SYNC_PERIOD 1000 and SKEW_WINDOW 10,000,      | high     | Markers advance the cluster's last time, so the    | run order                |
|       | cluster 5 sends one packet and then only markers.  |          | bound of a cluster that sends only markers moves   |                          |
|       | Its bound stays at that packet, so cluster 0's     |          | at every marker (sections 4.4 and 5.1).            |                          |
|       | packets, one every 50 cycles, wait 10,000 cycles   |          |                                                    |                          |
|       | for the horizon. The 66 entries of cluster 0 fill  |          |                                                    |                          |
|       | after 3,300 cycles and link 0 stalls with its      |          |                                                    |                          |
|       | other seven clusters.                              |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| R2.4  | The last packet is released at time N and trace    | medium   | A stored time more than 2^46 cycles behind T is    | run order                |
|       | then stops for 44 hours while T counts. Past half  |          | advanced to T - 2^46, in each cluster's last time  |                          |
|       | the 48-bit range (43.4 hours) the next packet's    |          | and in the merger's newest released time, and the  |                          |
|       | time minus N is negative, so it is flagged late    |          | cluster is marked not synced (section 4.5).        |                          |
|       | and N stays. Every later packet is flagged until T |          |                                                    |                          |
|       | passes N + 2^48, and a long-silent cluster's bound |          |                                                    |                          |
|       | is misread the same way.                           |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| R2.5  | With SYNC_PERIOD 4000, GAIN_SHIFT 12 and a true    | medium   | A count mismatch sets the time to the pulse time   | run rate                 |
|       | rate of 1.0, one flit with a delta of 1000 is      |          | and reloads the count, and the rate is kept        |                          |
|       | lost. The next marker shows the count mismatch,    |          | (section 4.4, case 3).                             |                          |
|       | but its phase error of 1000 is below half a        |          |                                                    |                          |
|       | period, so the rate becomes 1.244. Packets of the  |          |                                                    |                          |
|       | next period are stamped up to 976 cycles ahead,    |          |                                                    |                          |
|       | and the clamp later gives many of them one time.   |          |                                                    |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| R2.6  | SYNC_PERIOD has no upper limit. At 8000, a cluster |  medium  | SYNC_PERIOD is limited to 2047, so a cluster clock | runs resync,             |
|       | that is idle for 5000 local cycles after a marker  |          | of up to twice the trace clock counts at most 4094 | apb                      |
|       | sends a delta of 904, so its packet is stamped     |          | cycles between markers. A larger write is answered |                          |
|       | 4096 cycles early, and a marker after a whole idle |          | with apb_slverr and ignored (ports and registers,  |                          |
|       | period carries 3904 and is rejected.               |          | section 3.4).                                      |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+

3 Cases found in verification
=============================

The following case was found in the RTL after the reviews, and is kept in the
same form.

+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
| ID    | Failing case                                       | Severity | Fix                                                | Covered by               |
+=======+====================================================+==========+====================================================+==========================+
| V1    | One slice holds over 60 releasable packets while   | high     | A refill read always has its bank and no pop is    | runs workload and        |
|       | its link writes random clusters at a flit a cycle. |          | held. The write buffer has 8 entries and holds the | backlog, make probes,    |
|       | A pop whose refill needs the bank of both waiting  |          | link (every cluster_ready 0) while more than 2     | the pipeline model       |
|       | writes is held, the order select drops that head,  |          | would be in use, so 6 stay free for the data flits |                          |
|       | and when it is the least the slice sends nothing.  |          | past the ready check (sections 7, 8 and 14). The   |                          |
|       | The egress falls to about 0.87 packets a cycle.    |          | link, not the merger, waits for a write.           |                          |
+-------+----------------------------------------------------+----------+----------------------------------------------------+--------------------------+
