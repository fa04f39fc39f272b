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
freeze with the flow of commits `ed71c2a` to `d6263cd` (the top's ECO round
and the slice's second round with that of the commit after `d6263cd`).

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
- the project's own checks: scan flush (`make scan-flush-LEVEL`), four-state
  simulation (`make xcheck`), flat timing (`make flat-timing`), the target
  checks (`make check-targets-LEVEL`), the B0 measurement
  (`make measure-b0-LEVEL`) and the floorplan check with its rail feed
  measure (`make check-floorplan-LEVEL`), each seen to fail on a bad input;
- `make signoff`, which builds every level and runs the command and those
  checks (not yet run end to end).

Open:

- `tsm_slice`: its full run fails only setup, -22.1 ps at SS on 23 write
  paths into the SRAMs (26 checks passed, hold +4.9 ps, electrical passed
  with the SRAM clock leaves). The ECO round sized on the old routes, and
  routing every net again took about 40 ps back; the round now repairs again
  on the new global routes;
- `tsm_top`: see run r4 in [runs/](runs/README.rst) for its ECO round and
  full run;
- flat timing across the hierarchy on the final netlists, and the top's scan
  flush;
- `make signoff` run end to end;
- revision B0.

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
