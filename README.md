# lathe-tsm: trace timestamp synchronizer and merger

The block turns the delta-coded trace of the 32 clusters of a server processor
into one stream of 128-bit packets in global time order. Four 96-bit ingress
links of eight clusters each end in four slices (`tsm_slice`), which correct
every flit to global time and queue it per cluster in SRAM. The merger
(`tsm_merger`) releases one packet a cycle to the egress link, oldest first.
The top (`tsm_top`) holds the 48-bit time base, the sync broadcast, the APB4
registers and a 128-entry egress buffer. It is built in ASAP7 for a 900 MHz
trace clock at the SS corner.

![Placed top level](runs/pictures/tsm_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Every level has been synthesized at full
size and placed on its designed floorplan; clock trees, routing, GDS and the
full `signoff run` are not done yet. The figures below come from commit
`198e475` for the layout (run r2 in [runs/](runs/README.rst)) and `f1a3423` for the testbench.

Closed:

- specification, interface, review table and reference model, and the two
  Murphi models of the release order, which pass (`make model`);
- full RTL of all three levels, with the testbench's ten runs passing in
  sign-off's `bench` check, coverage and mutants at their bars;
- constraints by mode, the flow through global and detailed placement at every
  level, and `signoff run --early` passing at every level;
- placed timing at SS within 55 ps of the period at every level.

Open:

- scan chain stitching, clock trees, routing, power grid analysis, GDS and the
  full sign-off run at every level, then RTL freeze and the outline;
- flat timing across the hierarchy, the scan flush, the four-state simulation
  and the other own target scripts;
- revision B0.

## Targets and results

The targets are the specification's. "Not run" means that the flow has not
reached the stage that measures the figure.

| target | specification | slice | merger | top | run |
|---|---|---|---|---|---|
| trace clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +16.7 ps placed | WNS +223.1 ps placed | WNS +1.4 ps placed | r2 |
| hold at FF | 5 ps uncertainty | not run | not run | not run | |
| data-net transition | 120 ps | not run | not run | not run | |
| utilization | 53% slices, 50% merger | sized at 53%, 56.0% of rows after placement | sized at 50%, 53.2% of rows after placement | | r2 |
| top channels | at most 12 um | | | 11.90 um | r2 |
| SLVT share of cells | at most 35% | 14.2% | 9.6% | 10.6% | r2 |
| hold buffers | under 10% of cell area | not run | not run | not run | |
| static IR drop | 1.0% partitions, 2.0% top | not run | not run | not run | |
| egress throughput | 1 packet a cycle | | | 1.000 (workload run) | bench |
| latency without contention | at most 16 cycles | | | 13, 16 behind a marker (latency run) | bench |
| cells | ceiling 48,000 / 36,000 / 20,000 | 49,100 synthesized | 23,715 synthesized | 7,998 synthesized own | r2 |

## Building

`make` takes every level from its RTL through placement; `make place-LEVEL`,
`make synth-LEVEL` and `make views-LEVEL` run one level. Outputs go to
`build/`, which may be a link to a scratch disk. `make sim TEST=workload` runs
one testbench run outside sign-off, and `make model` runs the protocol models
(rumur, outside CI).

Required tools: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.

## Tests

The test command is:

    make ci

It runs `signoff run` with the lock, design, bench, coverage and mutant checks
on the top, takes the slice and the merger through placement with the
floorplan and scan target check, and runs `signoff run --early` on every level.
`.ci/run` installs what it needs and calls it.
