# lathe-tsm: trace timestamp synchronizer and merger

The block turns the delta-coded trace of the 32 clusters of a server processor
into one stream of 128-bit packets in global time order. Four 96-bit ingress
links of eight clusters each end in four slices (`tsm_slice`), which correct
every flit to global time and queue it per cluster in SRAM. The merger
(`tsm_merger`) releases one packet a cycle to the egress link, oldest first.
The top (`tsm_top`) holds the 48-bit time base, the sync broadcast, the APB4
registers and a 128-entry egress buffer. It is built in ASAP7 for a 900 MHz
trace clock at the SS corner.

![Routed top level](runs/pictures/tsm_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit `60633da` with
one change after freeze (`f0f483e`, with its reason); a later RTL change needs
a reason from a report, a review or a failing test. The partitions' figures
below come from run r4 ([runs/](runs/README.rst)), built on the outline at
freeze with the flow of commits `ed71c2a` to `d6263cd` (the slice's second
ECO round with that of `a2f07c9`); the top's come from run r9, built on the
partitions' final views with the flow of commit `49e3ffb` through its first
ECO round. The flow at this commit differs from r9's for the top: it takes
a second ECO round, then swaps the drivers of pins near the slew limit to
SLVT cells without rerouting (`flow/lib/eco_slew.tcl`), and its supply grid
keeps the M5 straps 1.4 um or more from the partitions' pin edges (commit
`b017c01`). That flow (run r11) had not been run through sign-off at this
commit, so `make` builds a top whose figures are not yet known; its route
stage ended with 2 router shorts at slice 3's edge and its first ECO round
with none (runs/r10_top_edges.rst, section 4).

Closed:

- specification, interface, review table, reference model and the Murphi
  models of the release order (`make model`), with the RTL read against the
  four rule weaknesses that the models found;
- full RTL of all three levels, frozen, with the outline at freeze derived in
  the specification (section 12.1) and now built: slice 181.872 x 99.36 um,
  merger 60.048 x 159.84 um, top 449.712 x 226.80 um;
- scan chains stitched by location (four in each partition, eight at the top),
  clock trees (each memory clock pin on a leaf of its own beside it), routing,
  ECO round and GDS at every level;
- `tsm_merger`: **SIGNOFF PASS** in the full `signoff run` on the outline at
  freeze (26 checks passed; setup +203.5 ps at SS, hold +7.3 ps at FF, 49.9%
  of its rows);
- `tsm_slice`: **SIGNOFF PASS** in the full `signoff run` on the outline at
  freeze after its second ECO round (27 checks passed; setup +6.6 ps at SS,
  hold +2.9 ps at FF, 52.4% of its rows), with the ECO script of `a2f07c9`;
- the project's own checks: scan flush (`make scan-flush-LEVEL`), four-state
  simulation (`make xcheck`), flat timing (`make flat-timing`), the target
  checks (`make check-targets-LEVEL`), the B0 measurement
  (`make measure-b0-LEVEL`) and the floorplan check with its rail feed
  measure (`make check-floorplan-LEVEL`), each seen to fail on a bad input;
- `make signoff`, which builds every level, runs the command on each
  (recording its figures in `runs/signoff.csv`) and those checks (not yet
  run end to end);
- a slew stage after the last ECO round (`make eco-slew-tsm_top`), which
  changes no wire: on run r9's second-round finals it took the last pin over
  the limit from 120.7 ps to under 108 ps with hold unchanged (+0.28 ps).

Open:

- `tsm_top` (run r9, first ECO round): the full `signoff run` ends with 26
  checks passed and one open on its row of `signoff/pending`: electrical,
  2 pins over the 120 ps slew limit at SS (worst 135 ps, a net of 84 um on
  M3 that the ECO round routed again after repairing on its global route).
  Setup (+34.1 ps at SS), hold (+1.5 ps at FF), port skew (26.2 ps at SS,
  20.7 ps at FF), DRC, LVS, IR drop (1.87%), routing, macros and levels
  pass. The second ECO round, which repairs on the routed extraction,
  fixes that slew and the flat hold below, but in run r9 it kept one
  router short against slice 3's M6 obstruction at its pin edge, and in run
  r10, with M7 strips along the partitions' edges in detailed routing,
  both rounds kept two (runs/r10_top_edges.rst; the strips pushed the M7
  landings inward and are removed). Every short lay at a slice's pin edge
  beside the supply grid's M5 straps, 0.76 and 0.83 um from the slices'
  edges; run r11 moves them to 1.4 um or more (`b017c01`), from the top's
  floorplan on. That did not remove the cause: r11's route stage still
  left 2 shorts there, on the broadcast bus's nets as in every run, though
  its first ECO round, routing every net again, left none. Next: finish
  r11 (second round, slew stage, sign-off) and make the broadcast bus's
  routes at the slices' pin edges hold in every full route;
- flat timing across the hierarchy on the r9 finals, its port budgets
  counted from the top's own registers as in the top's sign-off (commit
  `07c00ca`): setup met in both modes (func +9.2 ps at SS), hold -2.7 ps at
  FF (func and shift) at two slice inputs from the top's registers, which
  the top's own run, timing the slice by its view, meets by +2.1 ps: the
  view's scalar hold constraint at the pin is about 5 ps short of the flat
  netlist's check. On r9's second-round finals every flat run passes (hold
  +0.3 ps);
- `tsm_slice`: its hold slack (+2.9 ps at FF) is thin;
- `make signoff` run end to end: the inputs of the merger's ECO stage have
  changed in content since its r4 build (which file was not read), so
  `make` would build its ECO round again and then the top from its
  placement, several hours before the sign-off runs; not run;
- revision B0.

## Targets and results

The targets are the specification's. Figures are from the sign-off runs and
the project's checks: the partitions' of run r4, the top's of run r9 after
its first ECO round (its full sign-off run, one check open).

| target | specification | slice | merger | top |
|---|---|---|---|---|
| trace clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +6.6 ps | WNS +203.5 ps | WNS +34.1 ps |
| hold at FF | 5 ps uncertainty | +2.9 ps | +7.3 ps | +1.5 ps |
| data-net transition | 120 ps | met | met | 2 pins over, worst 135 ps |
| registers on port paths | within 5% of the period (55.55 ps) of the mean | met | met | met: 26.2 ps at SS, 20.7 ps at FF |
| utilization | 53% slices, 50% merger | 52.4% | 49.9% | |
| top channels | at most 12 um | | | 11.90 um |
| SLVT share of cells | at most 35% | 13.6% | 8.1% | 11.1% |
| hold buffers | under 10% of cell area | 6.30% | 7.47% | 3.10% |
| static IR drop | 1.0% partitions, 2.0% top | 0.33% | 0.15% | 1.87% |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass |
| egress throughput | 1 packet a cycle | | | 1.000 (bench in the r9 sign-off run) |
| cells | ceiling 48,000 / 36,000 / 20,000 | 49,096 synthesized, 59,334 routed | 23,715 synthesized, 31,937 routed | 8,129 synthesized, 16,009 routed own |

## Building

`make` takes every level from its RTL through placement; `make final-LEVEL`
takes a level to its GDS, and `make place-LEVEL`, `make synth-LEVEL` and
`make views-LEVEL` run single stages. `make signoff` rebuilds every level to
GDS and runs the sign-off command and the project's own checks; it takes
hours and runs outside CI. Outputs go to
`build/`, which may be a link to a scratch disk. `make sim TEST=workload` runs
one testbench run outside sign-off, and `make model` runs the protocol models
(rumur, outside CI).

Required tools: the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.

## Tests

The test command is:

    make ci

It runs `signoff run` with the lock, design, bench, coverage and mutant checks
on the top, takes the slice and the merger through placement with scan
stitching, the flow's placed checks and the floorplan and scan target check
(which walks every chain), and runs `signoff run --early` on every level.
`.ci/run` installs what it needs and calls it. `.ci/run` passed on a clean
clone of commit `9436500` with an empty HOME in 1,443 s, beside two runs of
the top's flow on the same machine (15 minutes alone, on `75aaa8f`); the
commits after it change the top's supply grid and route hooks, the records
and this file, none of which CI reads.
