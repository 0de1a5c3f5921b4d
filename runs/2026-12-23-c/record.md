# Full-size placement of the field upgrade at ea2dac9

`make full` from a clean clone at ea2dac9, whose RTL is that of d73a264:
release 1.0 with the match loops in every expander, the shared compare of
the match unit and the host owner rule. It started at 13:15 beside the
second `make bit` of release 1.0, CI runs, unit simulations and a
placement-only rerun of seed 1, so its times are those of a loaded machine.
The run was started to judge the upgrade's placement before any release run.

## Use and placement

The design packs into 70,319 TRELLIS_COMB (84.1%) and 64,455 flip-flops,
against 66,929 (80.0%) and 62,346 in release 1.0 (run 2026-12-23-b). Block
RAM, PLLs and I/O are unchanged.

| Seed | Placed wire | Release 1.0 | core_clk estimate | pin_clk estimate | sram_clk estimate |
|---|---|---|---|---|---|
| 1 | 723,217 | 640,430 | 67.9 MHz | 71.8 MHz | 86.1 MHz |
| 2 | 739,423 | 650,284 | 71.2 | 77.0 | 83.5 |
| 3 | 718,052 | 649,635 | 64.6 | 70.0 | 93.1 |
| 4 | 730,472 | 647,955 | 72.1 | 67.1 | 92.0 |

Release 1.0's placer estimates were 68.7 to 74.5 MHz on core_clk, 79.0 to
92.2 on pin_clk and 88.5 to 100.2 on sram_clk, and it routed to 83.9 to
97.3, 116.8 to 140.8 and 126.6 to 135.9 MHz. The upgrade's placement has 11
to 14% more wire and a lower pin_clk estimate on every seed.

Half-perimeter wire of the placed nets of seed 1, from the placed design
(a rerun of seed 1 with `--no-route`, whose placement equals the run's):
nets named for the match logic make 24,217 of it, and the nets outside the
match logic grew from 641,129 in release 1.0's seed 1 to 699,724, by 9%. So
most of the added wire is the rest of the design spread over a fuller die,
not the match unit's links from the twelve expanders.

## Routing

Router1 falls behind release 1.0's at the same time on every seed. Arcs
still to route, from the router's progress lines:

| Router1 time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|
| about 1,300 s | 139,813 | 155,721 | 149,348 | 153,722 | 98,855 to 145,590 |
| about 2,400 s | 106,689 | 120,166 | 104,519 | 115,650 | 64,589 to 74,960 |
| about 3,500 s | 89,545 | 103,227 | 84,062 | 96,904 | 46,602 to 52,320 (3,600 s) |
| about 13,300 s | 43,420 | 57,568 | 32,707 | 48,812 | finished at 9,335 to 12,193 s |

At 17:17, after 13,254 to 13,439 s of router1, 32,707 to 57,568 arcs were
left. Seed 3 still had 29,532 at 18:00, after 15,806 s, so its count fell by
about 750 per 600 s. The run goes on after
the commit that adds this record and ends with the session, so it has no
routed figures. Run 2026-12-21-e, an earlier design at 84%, still had
15,695 to 28,069 arcs left after 12,389 to 13,575 s of router1, so the
upgrade at this size routes no better than the earlier designs of that
size.

The cause is the size: 3,390 more logic cells than release 1.0 on a die
already at 80%, with most of the added wire in nets outside the match
logic. The next run needs logic given back before it is routed. A size
analysis on the RTL of 66bbdb6 (Units, Logic cells and routing) measured
2,896 logic cells in four changes that keep every port behaviour, which
would bring the design back to about 80%.

## Report excerpts

Seed 3, nextpnr log, after packing, at the end of placement and in router1
at 18:00:

```
Info: 	          TRELLIS_FF:   64455/  83640    77%
Info: 	        TRELLIS_COMB:   70319/  83640    84%
Info: 	              DP16KD:     148/    208    71%
Info:   at iteration #44: temp = 0.000000, timing cost = 3232, wirelen = 718052
Info:    1725000 |   725978     991952 |  615   385 |     29532|      31.22   15806.45|
```

The last line is router1's progress: iterations, arcs routed and ripped up
in total and in the last step, arcs still to route, and seconds.

## What went unchecked

Hold, crossings, settling, I/O registers and packing are read only after
routing. The picture is seed 1 from the placement-only rerun.
