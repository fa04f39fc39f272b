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
a reason from a report, a review or a failing test. The figures below come
from run r4 ([runs/](runs/README.rst)), every level built on the outline at
freeze with the flow of commits `ed71c2a` to `d6263cd`, and the slice's
second ECO round with that of `a2f07c9`.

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
- `make signoff`, which builds every level and runs the command and those
  checks (not yet run end to end).

Open:

- `tsm_slice`: its hold slack (+2.9 ps at FF) is thin, and flat timing has
  not yet read the passing slice;
- `tsm_top`: on the outline at freeze the VSS drop (1.87%), the clock slew
  (25 ps) and global routing (no overflow) are mended, but its routed nets
  miss setup (-321.5 ps), hold (-33.9 ps), slew (1,187 pins) and port skew
  (0.3 ps over), with one router short and hold buffers at 16.68% of its
  cell area; no full run was made on r4. The next pass builds it on the
  partitions' final views with repair on its global routes;
- flat timing across the hierarchy, first run on the r4 finals: func setup
  -405.4 ps at SS, hold -83.6 ps at FF (func) and -68.8 ps (shift), shift
  setup met; the worst hold paths start at input ports whose reference in
  the flat run lies below the registers' clock arrival at FF, which is still
  to be settled;
- `make signoff` run end to end;
- revision B0.

## Targets and results

The targets are the specification's. Figures are from the sign-off runs and
the project's checks of run r4; the top's come from a partial sign-off run
on the database of its first ECO round.

| target | specification | slice | merger | top |
|---|---|---|---|---|
| trace clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +6.6 ps | WNS +203.5 ps | WNS -321.5 ps |
| hold at FF | 5 ps uncertainty | +2.9 ps | +7.3 ps | -33.9 ps |
| data-net transition | 120 ps | met | met | 1,187 pins over |
| utilization | 53% slices, 50% merger | 52.4% | 49.9% | |
| top channels | at most 12 um | | | 11.90 um |
| SLVT share of cells | at most 35% | 13.6% | 8.1% | 10.3% |
| hold buffers | under 10% of cell area | 6.30% | 7.47% | 16.68% |
| static IR drop | 1.0% partitions, 2.0% top | 0.33% | 0.15% | 1.87% |
| DRC and LVS | no error beyond a stock block's | pass | pass | not run; 1 router short |
| egress throughput | 1 packet a cycle | | | 1.000 (workload run, r3) |
| cells | ceiling 48,000 / 36,000 / 20,000 | 49,096 synthesized, 59,334 routed | 23,715 synthesized, 31,937 routed | 18,073 routed own |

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
`.ci/run` installs what it needs and calls it. `make ci` passed on a clean
clone of commit `d5a2db5` with an empty HOME in about 17 minutes.
