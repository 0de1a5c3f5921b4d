# HeAP placements of the field upgrade at f2ee2e0, routed

nextpnr on the netlist of run 2026-12-23-d, with the flags of `make full`
except the placer: `--placer heap` on seeds 1 to 3, and on seed 3 also with
the match unit bounded to x 52 to 76, y 50 to 66. These are the runs that
`make full PLACER=heap SEEDS="1 2 3"` and `make full PLACER=heap
MATCH_REGION="52 50 76 66" SEEDS=3` now give. They were started by hand at
21:37 to 21:47, beside two seeds of run -d and CI, because run -d showed
that the static placer spreads the trees around the match unit.

## Placement

| Seed | Region | Placed wire | Release 1.0 (static) | core_clk estimate | pin_clk estimate | sram_clk estimate |
|---|---|---|---|---|---|---|
| 1 | none | 657,505 | 640,430 | 77.1 MHz | 80.7 MHz | 83.9 MHz |
| 2 | none | 664,952 | 650,284 | 77.6 | 87.3 | 79.0 |
| 3 | none | 663,587 | 649,635 | 76.4 | 84.0 | 88.1 |
| 3 | x 52-76, y 50-66 | 668,593 | 649,635 | 78.8 | 100.8 | 89.0 |

Seed 3 without the region repeats the placement trial of run -d exactly.
Against the static placements of run -d the wire is 6 to 8% lower and the
core_clk and pin_clk estimates higher on every seed. The sram_clk estimates
are as low as run -d's (83.5 to 90.5 MHz), and release 1.0 routed to 126.6
to 135.9 MHz from static estimates of 88.5 to 100.2.

The picture is seed 3 with the region, from the placement trial, whose wire
equals this run's. HeAP puts the trees in the two middle rows of logic, by
their FIFO blocks, and the expanders above and below them, where the static
placer had the expanders between the tree rows.

## Routing

Arcs still to route, from router1's progress lines:

Router1 had just started when this record was first written.

## What went unchecked

No seed had routed when this record was written, so no clock, hold, crossing, settling or I/O register check ran.
