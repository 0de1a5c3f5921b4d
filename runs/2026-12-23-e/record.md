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

Arcs still to route, from router1's progress lines, against the static
placements of run -d and release 1.0:

| Router1 time | HeAP, seeds 1 to 3 | HeAP with region, seed 3 | Run -d, static, seeds 1 to 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|
| about 1,300 s | 222,423 to 230,788 | 234,538 | 167,607 to 181,521 | 98,855 to 145,590 |
| about 3,500 s | 181,156 to 203,079 | 194,449 | 109,150 to 122,653 | 47,567 to 55,626 |
| about 5,000 s | 162,744 to 181,191 | 179,076 | 91,870 to 108,311 | 25,175 to 33,839 |

HeAP's placements route more slowly than the static ones although they have
6 to 8% less wire, and the region changes little. So the wire length is not
the measure that matters here. A demand map that spreads each net's
half-perimeter evenly over its bounding box (syn/routing_demand.py, on the
placed design) gives 90th-percentile tile demands of 114.1 for release
1.0's seed 3, 122.0 for run -d's static seed 3 and 125.3 for HeAP's seed 3.
HeAP puts more of the demand in the rows between y 50 and 70, where the tree
links, the expander links and the match unit's links cross. The next trial
should lower that demand with the static placer, for example by keeping the
match unit away from the middle rows or by narrowing its links, rather than
by changing the placer.

Seed 3 with HeAP, router1 at 23:35:

```
Info:     681000 |   218395     459887 |  469   531 |    151831|      10.38    5697.87|
```

The runs go on after the commit that adds this table and end with the
session.

## What went unchecked

No seed routed, so no clock, hold, crossing, settling or I/O register check
ran. The demand map was computed once per placement, on seed 3 only.
