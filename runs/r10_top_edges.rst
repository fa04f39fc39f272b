=========================================================================
Run r10: the top's detailed routes kept off the partitions' edges
=========================================================================

1 What was run
==============

The top was built again from its global-route stage with the flow of
commit 9436500, on the partition views of run r4 and the RTL of commit
f0f483e, on 8 threads, through its first ECO round and into its second
(taken again, ``FLOW_ECO2_LEVELS``), which was stopped. Changes against run r9
(runs/r9_top_m7.rst):

* While detailed routing runs, M7 is obstructed in a strip along each
  partition edge that the partition's M6 obstruction reaches (the slices'
  inner edges and both edges of the merger), from 0.1 um outside to 0.3 um
  inside (``flow/tsm_top/route_layers.tcl``, commit 12d5b32). In run r9's
  second round, ``bcast_horizon[32]`` had run up the M7 track 8 nm inside
  slice 3's west edge, and its via down to M6 shorted against the slice's
  obstruction.
* A new stage after the last ECO round, ``eco_slew``
  (``flow/lib/eco_slew.tcl``), extracts the routed database and swaps the drivers of the pins within 10%
  of the slew limit to SLVT cells of the same layout, changing no wire. A
  swap is undone when the hold slack at the driver's output falls below
  5 ps, or when the net that feeds the driver rises over the target. In
  probes on copies of run r9's finals with their SPEF (2 threads), on the
  second-round finals it swapped 6 drivers and took the last pin
  over the limit, ``wire9852/A``, from 120.7 ps to under 108 ps, with the
  worst hold slack unchanged at +0.28 ps; on the first-round finals it
  took ``_08690_/A`` under the limit but ``wire10082/A``, whose net runs
  84 um on M3, only from 135.3 to 129.5 ps.

The global route was r9's to the figure (15.04% use, M7 5.50%, 357,937 um),
as the stage's inputs had not changed in content except for the detailed
routes' strips. Detailed routing ended with 0 violations.

2 ECO rounds
============

First round (the stage's log, ``eco_repair.log``): on the routed
database's extraction the repair buffered 152 nets over the 90 ps target and added
39 hold buffers, then on the new global routes (no overflow) 68 more nets
and 4 hold buffers. Detailed routing ended with 2 shorts on M6, where
``bcast_horizon[32]`` and ``bcast_time[17]`` ran from the channel 0.42 and
0.48 um into slice 3 at its west edge (x 266.760 um, y 98.9 and 106.3 um)
to reach M7 beyond the strip. Three cleanup rounds, each routing the two
nets again, kept them (5 markers at the end).

Second round (``eco_repair2.log``): on the first round's routed extraction
it buffered 71 nets and added 11 hold buffers, then on new global routes
(no overflow) 37 nets and 25 hold buffers. Detailed routing ended with 2
shorts of the same kind, ``bcast_time[17]`` at slice 3 and ``bcast_time[7]``
0.46 um into slice 0 at its east edge (x 182.976 um). Its first cleanup
round had run 30 minutes at 6 to 8 violations when the run was stopped, as
it did not converge and could not reach a sign-off run within the session.

So run r10 has no final database: no sign-off run, own checks, flat timing
or picture were made on it, and the design's figures stay run r9's.

3 Diagnosis
===========

The strips did not remove the cause; they moved the M7 landing 0.3 um
inward, and the router then ran M6 into the slice to reach it. Two probes
on this run's routed database, each routing every net globally again as
the ECO round does (4 threads), read the guides that the global router
gives the detailed router:

* 546 nets had an M5 or M6 guide that overlapped a partition's
  obstruction by more than 0.3 um each way: the global router gives a pin's cell on a partition edge
  resources on the layers above the pin, so the detailed router must put
  those vias in the channel beside the pin. With the routing grid's origin
  moved by 270 nm (``-grid_origin``) 619 nets had such guides, and the
  database's own cell grid did not follow the origin; with M5 and M6 closed
  over the partitions by region adjustments, 535 to 547 did, as the pins'
  cells keep those layers; with M7 closed to the global router over the
  first 0.7 um inside those edges, the route kept 2 congested edges inside
  the merger's east edge. None of these settings is taken.
* Every short of runs r9 (second round) and r10 lies at a slice's pin
  edge, each with 414 M4 pins, beside the supply grid's M5 straps: a pair
  at x 265.620 to 265.932 um leaves a column of 0.83 um to slices 2 and 3,
  a lone strap at 183.732 to 183.852 um one of 0.76 um to slices 0 and 1,
  where the merger's edges keep 2.34 and 2.10 um. The pins' vias and the
  nets' turns up to M7 share that column with the straps' own M5 to M6
  vias.

4 Next: run r11
===============

Run r11 takes the flow of commit b017c01: the M5 straps' offset goes from
1.08 to 1.944 um, which keeps them 1.43 um (slices 0 and 1), 4.28 um
(slices 2 and 3), 1.48 um and 2.96 um (the merger) from the partitions'
edges, and the strips are removed. It builds the top again from its
floorplan, on 8 threads, and was running when this record was written.
What it had reached by then, from its stage logs:

* global route without overflow at 15.03% use (M7 5.38%);
* detailed routing of the route stage ended with 2 shorts on M6 at slice
  3's west edge, ``bcast_time[14]`` and ``bcast_horizon[42]``, 35 and 99 nm
  into the slice;
* its first ECO round, which routes every net again, ended with 0
  violations and needed no cleanup (188 buffers in 178 nets and 98 hold
  buffers on the routed extraction, then 105 buffers in 72 nets and 33
  hold buffers on the new global routes).

So the straps' move did not remove the cause: in all three runs every
short is a net of the broadcast bus (``bcast_horizon``, ``bcast_time``),
whose pins sit five to the micron along slice 3's west edge (and slice 0's
east edge) between y 95 and 107 um, and each full route of the top has
left zero to two of them. Its second ECO round, slew stage, final database
and full sign-off run were still to come; their figures, IR drop among
them, belong to the next record.
