# lathe-tsm: trace timestamp synchronizer and merger

The block turns the delta-coded trace of the 32 clusters of a server processor
into one stream of 128-bit packets in global time order. Four 96-bit ingress
links of eight clusters each end in four slices (`tsm_slice`), which correct
every flit to global time and queue it per cluster in SRAM. The merger
(`tsm_merger`) releases one packet a cycle to the egress link, oldest first.
The top (`tsm_top`) holds the 48-bit time base, the sync broadcast, the APB4
registers and a 128-entry egress buffer. It is built in ASAP7 for a 900 MHz
trace clock at the SS corner, in two revisions: A0, and B0, a timing ECO on
A0's routed layout for a 10 ps hold uncertainty and a 90 ps transition limit
on data nets.

![Routed top level](runs/pictures/tsm_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip integrator's
datasheet is [doc/integration.rst](doc/integration.rst).

## Release

Release 1.0 has not been made. Its run, `make signoff` from a clean clone
with an empty build folder, is under way and not finished (runs r17 and
r18). In run r17 the clone built every level's A0 to GDS, equal to the
signed-off builds (netlists identical, SPEF identical but its date, GDS of
the same geometry, the slice's and the top's final databases byte for
byte). In run r18, resumed at commit `7008a73`, the clone's sign-off gave
SIGNOFF PASS on the A0 of all three levels (slice 27 checks, merger 26,
top 28), built both partitions' B0 with the flow of that commit, and gave
SIGNOFF OPEN for the merger's B0 (its `tool:` rows alone) and SIGNOFF FAIL
for the slice's B0 (setup -2.5 ps at SS, one endpoint). The top's B0 was
still in its round when the figures below were written. A0 is signed off
at every level; B0 at none (see Open). Figures are from the runs that the
table names; this README was written at commit `78c754b`.

- A0: `signoff run` gives SIGNOFF PASS at all three levels (the slice in run
  r4, the merger and the top in run r12, confirmed by `make signoff` in run
  r13 and in the clean clone in run r18), and the project's own checks
  pass. The goals that the limits gained at freeze (outline and latency)
  pass on the same databases (run r16).
- B0: the partitions of runs r16 and r17 give SIGNOFF OPEN: every check
  passes but the transition check, which the timer applies to pins of the
  frozen clock tree with the data-path limit, listed as `tool:` rows. The
  release run's slice B0 (run r18) misses setup by 2.5 ps at SS. The top's
  B0 of run r17 gives SIGNOFF FAIL with 27 checks passed: six data pins
  over 90 ps and the slice's A0 abstract in its database (see Open). Flat
  timing of B0 passes (run r17: func setup +9.9 ps, hold +2.5 ps with the
  10 ps uncertainty; shift hold +2.5 ps), and `make handoff` builds the
  views of both revisions.

`signoff run --release` was not run. It cannot pass while any item below
is open.

## Targets and results

The targets are the specification's. A0 figures are from the sign-off runs
of runs r4 and r12 (run r13 confirmed them), B0 figures of the partitions
from runs r16 and r17 and of the top from run r17 (its sixth B0 build).

| target | specification | slice A0 | slice B0 | merger A0 | merger B0 | top A0 | top B0 |
|---|---|---|---|---|---|---|---|
| trace clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | +6.6 ps | +7.5 ps | +202.3 ps | +200.5 ps | +25.4 ps | +14.4 ps |
| hold at FF | A0 5 ps, B0 10 ps uncertainty | +2.9 ps | +5.5 ps | +5.5 ps | +5.4 ps | +7.0 ps | +3.3 ps |
| data-net transition | A0 120 ps, B0 90 ps | met | data nets met; clock pins to 109.6 ps (see Open) | met | data nets met; one clock pin at 91.3 ps (see Open) | met | 6 data pins over, worst 157.2 ps (see Open) |
| registers on port paths | within 5% of the period of the mean | met | met | met | met | 35.1 ps at SS, 21.4 ps at FF | 34.5 ps at SS |
| utilization | 53% slices, 50% merger | 52.4% | 53.0% | 49.9% | 50.3% | | |
| top channels | at most 12 um | | | | | 11.90 um | 11.90 um |
| SLVT share of cells | at most 35% | 13.6% | 13.6% | 7.9% | 8.0% | 11.3% | 14.5% |
| hold buffers | under 10% of cell area | 6.30% | 7.19% | 7.48% | 8.15% | 3.90% | 3.95% |
| static IR drop | 1.0% partitions, 2.0% top | 0.33% | 0.33% | 0.14% | 0.14% | 1.87% | 1.87% |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass | pass | pass | pass |
| outline | 18,071 / 9,599 / 101,995 um2 | 18,070.8 | same | 9,598.1 | same | 101,994.7 | |
| egress throughput | 1 packet a cycle | | | | | 1.000 | |
| latency without contention | at most 16 cycles | | | | | 16 | |
| cells added or resized (B0) | at most 5% of A0's cells | | 2.14% (1,111 added, 159 resized) | | 1.92% (550 added, 63 resized) | | 4.48% (192 added, 546 resized) |
| largest move of an A0 cell (B0) | at most 2 um | | 1.35 um | | 0.05 um | | 0.00 um |
| cells: synthesized / routed / plan | plan from the measured counts | 49,096 / 59,334 / 50,000 | 60,445 routed | 23,715 / 31,939 / 24,000 | 32,489 routed | 8,129 / 16,456 / 9,000 | 16,648 routed |

## Status

Closed:

- specification, interface, review table, reference model and the Murphi
  models of the release order (`make model`);
- full RTL of all three levels, frozen at commit `60633da` with one change
  after freeze (`f0f483e`, with its reason), with the outline at freeze
  derived in the specification (section 12.1): slice 181.872 x 99.36 um,
  merger 60.048 x 159.84 um, top 449.712 x 226.80 um;
- the locked limits with their goals on the outline and the latency, checked
  on all six configurations (`signoff run --only lock` and `signoff lock`
  pass) and met on the A0 databases: outline 18,070.8 / 9,598.1 /
  101,994.7 um2, latency 16 cycles (run r16);
- A0 layout of every level, signed off (see Release), with the project's own
  checks: scan flush, four-state simulation, flat timing (func setup
  +9.1 ps, hold +1.6 ps; shift hold +1.6 ps), the target checks, the B0
  measurement and the floorplan check (run r13);
- the planned size corrected from the measured counts, with the slice's
  cells by unit (specification, sections 1.1 and 14; `scripts/unit_cells.py`);
- resets at their minimum lengths from random start states, alone,
  together, overlapping and back to back: `make reset-random` passes on ten
  seeds (run r14);
- surviving mutants: the slice's draw now catches 20, 23 and 90 (run r15),
  the merger's 1, 25 and 104 (`tb/tsm_tb_merger.svh`); `make formal` proves
  that the top's one survivor changes no output of the order select except a
  bound that lies before every packet in the unit; the write buffer's hold
  of a pop is bounded at 9 cycles and measured (at most 6) by `make probes`
  (run r15);
- revision B0 flow: B0 constraints, `make b0-LEVEL`, B0 sign-off
  configurations with a `[frozen]` table and the changed-cell goal, the own
  checks `make check-b0-LEVEL` and `make check-slew-b0-LEVEL`, and flat
  timing with `make flat-timing-b0` (specification, section 15; run r16);
  the round now restores a resized cell's A0 orientation as well as its
  place (run r17);
- B0 of the partitions: built, every check but the transition rows below
  passing, with the target checks and the scan flush of their B0 netlists
  (runs r16 and r17);
- hand-off views of both revisions (`make handoff`) and the integration
  datasheet; A0's views built.

Open:

- run r18 (`runs/r18_release_run.rst`): the partitions' B0 stages now
  route inside their A0 extent (the slice's B0 abstract ends at 98.834 um,
  inside A0's 99.023), and the post-route split places its buffer between
  the pins, outside partitions; the release run's top round on the B0
  abstracts still kept 6 detailed-route violations from about its 33rd to
  its 53rd iteration (cause not read), and its top B0 had not finished;
- the release run's slice B0 misses setup at SS by 2.5 ps (sign-off; its
  post-route stage read +12.0 ps on global-route parasitics). A setup
  stage on extracted wires (`flow/lib/eco_b0_setup.tcl`) swapped 6 cells
  in a first trial; its path search then read +11.87 ps while
  `worst_slack` read -476.4 ps, not explained; not signed off. That stage
  repeats three procedures of the post-route stage;
- the B0 stamps read the A0 SPEF, whose date line differs in every build,
  so B0 stages rerun after a clean A0 build even where nothing changed;
- B0 at the top (run r17, sixth build, `runs/r17_b0_top.rst`): SIGNOFF
  FAIL with 27 checks passed (slack with setup +14.4 ps at SS and hold
  +3.3 ps at FF, DRC, LVS, equivalence, frozen, IR drop 1.87%) and two
  failed, both in signoff/pending with their figures. Transition: six data
  pins over 90 ps at SS, `eco_b0_split_4/A` 157.2 ps,
  `u_slice0/cand_pkt[44]` 137.7 ps, `eco_b0_split_5/A` 98.4 ps,
  `scan_out[1]` 96.5 ps, `scan_out[6]` 95.0 ps, `input306/A` 90.2 ps, on
  nets that span a partition or reach a port, where the post-route stage's
  split buffer can't sit halfway; a wider wire or a stronger driver was
  not tried. Ten pins of the frozen clock tree are over too, as in the
  partitions' `tool:` rows. Macros: the top's database keeps the slice's
  A0 abstract, whose obstructions end 81 nm short of the B0 abstract's at
  the slice's north edge; a build on the B0 abstracts
  (`flow/lib/b0_abstracts.tcl`) kept 7 detailed-route violations from its
  30th to its 43rd iteration and was stopped, cause not read. DRC on the
  merged GDS passes. The levels check stays open while the partitions are;
- B0 electrical check of the partitions (pending, `tool:`): with
  propagated clocks the timer holds every pin of the clock network to the
  data-path transition limit that the B0 constraints set
  (`set_max_transition 90 -data_path`; OpenSTA's slew-limit check takes
  the clock-path limit only for ideal clocks), so pins of the frozen A0
  clock tree fail it: `clkbuf_0_trace_clk/A` at 91.3 ps in the merger,
  `clkbuf_macro_1/A`, `clkbuf_macro_2/A` and `clkbuf_macro_3/A` at 109.6,
  109.0 and 100.7 ps in the slice (at SS; under 100 ps at TT and FF), the
  same when tried again with signoff 1.6d in run r17. No data pin is over
  90 ps in either report. `make check-slew-b0-LEVEL`, which leaves the
  clock network out, stands in and passes on both (0 of 59,479 and 0 of
  31,999 data nets over 90 ps);
- the partitions' B0 rounds repaired hold and setup on their global routes
  (run r16), where the clock nets, which keep their A0 wires, carry no wire
  load (run r17 found this at the top). Some of their hold buffers (252 in
  the slice, 84 in the merger in that pass) answered a clock skew that the
  layout does not have; both still pass every check but the transition
  rows above;
- release 1.0 (see Release);
- the detailed router's own report on the A0 top keeps one marker, an M6
  spacing and end-of-line marker between `bcast_time[10]` and slice 3, 29 nm
  outside the slice's west edge, where the final database has no M6 shape
  of the net (runs r13 and r16). Its cause was not found. Sign-off's
  routing, DRC (on the merged GDS) and LVS checks pass;
- thin hold in A0: +1.6 ps at FF in the flat run and +2.9 ps in the slice;
- surviving mutants (all listed with their reasons in runs r15 and r16):
  in the slice, a reset term that shows only after a one-edge reset at the
  slice port (6), a counter saturation that needs 2^32 events (94) and a
  skid FIFO ready term that changes ready timing but loses no flit (108,
  proved with SBY, proof not committed); in the merger, LATE_COUNT
  saturation after 4 x 10^9 late releases (26) and two aging-compare faults
  that need 2^46 cycles (92, 106, shown by `make formal`); in the top, the
  order select's bound term (14), whose effect on the merger rests on a
  reading of its release rule;
- survivor 90 of the slice is caught only by the slice's own bench, which
  does not count at a release;
- `make sim` builds the bench without a timescale, so its clocks run at
  2 ps and 10 ps instead of 1.111 ns and 10 ns (run r14); sign-off and
  `make reset-random` build with 1 ns units;
- in the top's hand-off timing models, the maximum clock tree path of
  `trace_clk` is smaller than the minimum at every corner (doc/integration.rst,
  section 10); cause not found.

## Building

`make` takes every level from its RTL through placement; `make final-LEVEL`
takes a level to its GDS, and `make place-LEVEL`, `make synth-LEVEL` and
`make views-LEVEL` run single stages. `make b0-LEVEL` builds revision B0 of a
level from its routed A0 database into `build/b0/LEVEL`, and `make handoff`
writes the views of both revisions to `build/handoff`. `make signoff`
rebuilds every level of both revisions to GDS and runs the sign-off command
on all six configurations, the project's own checks and the hand-off; it
takes hours and runs outside CI. Outputs go to `build/`, which may be a link
to a scratch disk. `make sim TEST=workload` runs one testbench run outside
sign-off, `make probes` the bench with its monitors inside the design, and
`make model` the protocol models (rumur, outside CI).

Required tools: the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its ASAP7
platform, Yosys with read_slang, SymbiYosys with z3, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make.

## Tests

The test command is:

    make ci

It runs `signoff run` with the lock, design, bench, coverage and mutant checks
on the top, takes the slice and the merger through placement with scan
stitching, the flow's placed checks and the floorplan and scan target check
(which walks every chain), then `make reset-random` (about 90 s on two
threads), and runs `signoff run --early` on every level. `.ci/run` installs
what it needs and calls it. `.ci/run` passed on a clean clone of commit `7580578` with an empty HOME
in 16 min 36 s (run beside layout runs at a lower priority), with the
mutant check's one survivor listed under Open; the commits after it change
the B0 flow, the records and the documents. CI does not run the layout stages after
placement.

`make formal` runs the proofs for surviving mutants in `formal/` (about ten
minutes, outside CI). Besides the proofs it runs the order select against
the survivor with every output compared and against a copy whose idle
clusters lose their bound, and both must fail.
