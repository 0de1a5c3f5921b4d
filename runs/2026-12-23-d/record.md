# Full-size run of the field upgrade with logic given back, at f2ee2e0

`make full` from a clean clone at f2ee2e0: the upgrade of run 2026-12-23-c
with three changes that keep every port behaviour (Units, Logic cells and
routing): the expanders' queue heads keep their arm clear only on the 24 bits
read without a valid flag, each pin group counts its conflicts through one
shared incrementer, and each snapshot read has one counter select. It started
at 18:53 beside CI runs, two model and test jobs at nice 10, the rate runs and,
from 20:40, placement trials, so its times are those of a loaded machine.

## Use and placement

The design packs into 67,436 TRELLIS_COMB (80.6%) and 64,389 flip-flops,
2,883 logic cells fewer than run 2026-12-23-c and 507 more than release 1.0
(66,929, run 2026-12-23-b).

| Seed | Placed wire | Run -c | Release 1.0 | core_clk estimate | pin_clk estimate | sram_clk estimate |
|---|---|---|---|---|---|---|
| 1 | 717,236 | 723,217 | 640,430 | 70.5 MHz | 71.2 MHz | 87.5 MHz |
| 2 | 709,853 | 739,423 | 650,284 | 66.7 | 70.0 | 90.5 |
| 3 | 707,817 | 718,052 | 649,635 | 63.4 | 71.5 | 83.5 |
| 4 | 715,666 | 730,472 | 647,955 | 62.9 | 70.9 | 88.0 |

The wire fell by 1 to 4% against run -c and stays 9 to 11% above release
1.0 at almost the same cell count.

## Routing

Arcs still to route, from router1's progress lines:

| Router1 time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run -c, seeds 1 to 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| about 1,300 s | 181,521 | 169,709 | 172,893 | 167,607 | 140,841 to 159,040 | 98,855 to 145,590 |
| about 3,500 s | 122,653 | 111,484 | 120,721 | 109,150 | 80,539 to 104,680 | 47,567 to 55,626 |
| about 7,000 s | stopped | 75,837 | stopped | 74,890 | 52,918 to 73,867 | 6,724 to 12,845 |
| about 15,500 s | stopped | 49,134 | stopped | 47,142 | 32,707 to 57,568 (13,300 s) | finished at 9,335 to 12,193 s |

Seeds 1 and 3 were stopped after about 5,000 s to free cores for the
placement trials below. Seeds 2 and 4 still had 49,134 and 47,142 arcs left at 23:35, after about
15,500 s, and run until the session ends, so the run has no routed figures.

Giving back 2,883 cells did not help: router1 is no faster than in run -c.
So the size is not the cause, and we looked at where the wire goes.

## Cause

Half-perimeter wire of the placed nets of seed 3 (a placement-only rerun
whose placement equals the run's, 707,817) against release 1.0's seed 3,
by net group:

| Nets | Release 1.0 | This run | Change |
|---|---|---|---|
| pin groups | 131,271 | 149,567 | +18,296 |
| merge trees | 190,942 | 207,071 | +16,129 |
| expanders | 136,908 | 142,441 | +5,533 |
| match unit links (`match_tick`, `match_codes`) | 0 | 5,989 | +5,989 |
| all | 650,358 | 708,552 | +58,194 |

Most of the added wire is in units that did not change. The match unit's
1,654 cells sit at x 38 to 68, y 48 to 92, where tree 1 had its logic in
release 1.0 (x 18 to 73), and tree 1 now spreads over x 4 to 95, with 1,808
of its 4,319 FIFO read cells outside x 15 to 73 against 140 in release 1.0.
Group 3's 429 shared conflict counter cells moved next to the register
block (all above y 55), where the snapshot select reads them.

## Placement trials

Seed 3, placement only, same netlist:

| Placer | Match unit region | Placed wire | core_clk | pin_clk | sram_clk |
|---|---|---|---|---|---|
| static (this run) | none | 707,817 | 63.4 MHz | 71.5 MHz | 83.5 MHz |
| static | x 56-72 y 52-64, x 56-72 y 83-93 or x 58-70 y 70-82 | strict legaliser stopped after about 20 minutes | | | |
| HeAP | x 56-72, y 52-64 | no legal placement | | | |
| HeAP | none | 663,587 | 76.4 | 84.0 | 88.1 |
| HeAP | x 52-76, y 50-66 | 668,593 | 78.8 | 100.8 | 89.0 |

With HeAP the wire is within 3% of release 1.0's, and all three estimates
are higher than with the static placer. The region in the middle of the die
raises the pin_clk estimate by a fifth for 0.8% more wire. Routed runs of
both HeAP placements are run 2026-12-23-e. The trials are now `make full
PLACER=heap` with `MATCH_REGION="52 50 76 66"` or without it.

## Report excerpts

Seed 4, nextpnr log, after packing, at the end of placement and in router1:

```
Info: 	          TRELLIS_FF:   64389/  83640    76%
Info: 	        TRELLIS_COMB:   67436/  83640    80%
Info:   at iteration #38: temp = 0.000000, timing cost = 3436, wirelen = 715666
Info:    1362000 |   545873     809283 |  582   418 |     47142|      50.20   15506.98|
```

## What went unchecked

No seed was routed, so no clock, hold, crossing, settling or I/O register
check ran. The changed `snapshot_read` path from `select_q` to `hold` needs
the routed crossing check, and the shared conflict counter the routed
`core_clk` figure. The wire groups come from one seed, and the trials from
seed 3 alone.
