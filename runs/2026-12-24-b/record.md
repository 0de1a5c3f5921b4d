# Core reset releasing the drive enables, at 187658d

A `core_clk` reset during a run emptied the pin FIFOs and formatter heads
at once, while the drive enables fell only with the abort net two to three
`ctl_clk` cycles later, so a pin could keep driving after its events were
gone. From 187658d the core reset's flag clears the drive enables from arm
until done (Clocks and resets, The abort net). The change adds one flip-flop
(`run_open`) and one term of the enable clear, and it changes the netlist,
so the field upgrade was placed and routed again.

`make release SEEDS=3` ran from a clean clone at 187658d with an empty
build folder, started at 21:33. Beside it, seeds 1, 2 and 4 to 11 were
placed and routed from the same netlist with the flow's flags, to see
whether any placement of this netlist routes within a session. The
machine was loaded: up to thirteen nextpnr jobs, two runs of `.ci/run` and
the top-level simulations of the new case until about 23:20.

## Checks that finished

| Check of `make release` | Result |
|---|---|
| Synthesis | pass; packs 67,530 TRELLIS_COMB (80.7%), 64,560 flip-flops, 148 EBR |
| Rate run | pass, 45.00 M events/s per group, 601,319 edges and 219 fail records as the model |
| Line coverage | 4,062 of 4,162 lines, 97.6% |
| Netlist smoke test (Verilator) | pass, 10 edges and 2 fail records |
| Four-state smoke test (Icarus) | pass |
| Fallback image rebuilt from release 1.0 | not finished; its seed 3 had 621 arcs left after 16,660 s of router1 when this record was written |
| Place and route of seed 3, the committed seed | not finished, 51,275 arcs left after about 14,000 s of router1 |

```
rate: group 0 tree output 288000 events, 0.3600 events per tick, 45.00 M events/s
rate: SRAM reads 46.85 M words/s, of them host 0.21 M words/s; ring pops 45.08 M words/s
rtl total                             4062 of  4162 lines   97.60%
```

## Placement and routing

| Seed | Placed wire | Arcs left at about 1,300 s | 3,500 s | 7,000 s | 14,000 s |
|---|---|---|---|---|---|
| 1 | 705,509 | 157,593 | 104,626 | 63,221 | 30,179 |
| 2 | 712,887 | 162,504 | 118,504 | 79,142 | stopped at 7,272 s with 78,779 |
| 3 (release) | 720,051 | 187,373 | 131,968 | 84,005 | 51,275 |
| 4 | 699,231 | 152,618 | 117,221 | 71,677 | 37,532 |
| 5 | 709,190 | 181,608 | 141,482 | stopped at 5,083 s with 109,067 |  |
| 6 | 702,716 | 177,799 | 140,567 | stopped at 4,886 s with 115,585 |  |
| 7 | 704,481 | 153,685 | 97,888 | 65,584 | 33,646 |
| 8 | 702,127 | 169,737 | 110,596 | stopped at 4,131 s with 100,885 |  |
| 9 | 698,407 | 173,820 | 112,054 | stopped at 4,142 s with 104,273 |  |
| 10 | 698,864 | 185,298 | 136,322 | stopped at 3,894 s with 131,550 |  |
| 11 | 701,476 | 174,276 | 102,740 | stopped at 3,999 s with 99,517 |  |
| release 1.0, seed 3 | 649,635 | 154,140 | 78,160 | 37,943 | 4,566 |

The last row is release 1.0's seed 3, placed and routed again by the
release's fallback rebuild on the same machine at the same time. It placed
the same wire as run 2026-12-23-b. Seeds 5 and 6 were stopped by hand at about
23:25 and seeds 2 and 8 to 11 at about 00:00, to give the others the
machine, as they were furthest behind. Between 12,500 and 14,000 s the
best seeds removed about 3,500 arcs per 1,000 s, so they need more than
another two hours and a slower end. No seed of this netlist is known to
route within a session. At about 16,700 to 17,000 s, when this record
was written, seeds 1, 7, 4 and 3 still had 22,044, 22,158, 29,352 and
43,495 arcs left.

Against run 2026-12-24-a (be7b5cb) the netlist differs by the fail
logger's capture flag and the enable clear, 46 fewer TRELLIS_COMB and 2
more flip-flops, yet its seed 3 places 26,536 more wire. The spread over
seeds, 698,407 to 720,051 here and 693,515 to 712,047 there, is as large
as the difference between the netlists, and every seed of both stays about
7 to 11% above release 1.0.

The placement-only run of seed 3 gives a 90th-percentile tile demand of
122.1 and a 99th of 153.3 (syn/routing_demand.py), against 119.2 and 150.6
for run 2026-12-24-a's seed 3 and 114.1 and 150.9 for release 1.0. In the
hottest 1% of tiles the expanders take 33.0%, the trees 25.2%, the pin
groups 21.2% and `ev_data` 12.5%, the match unit 2.2%.

Seed 3, nextpnr log, after packing, at the end of placement and in router1:

```
Info: 	          TRELLIS_FF:   64560/  83640    77%
Info: 	        TRELLIS_COMB:   67530/  83640    80%
Info:   at iteration #40: temp = 0.000000, timing cost = 4071, wirelen = 720051
Info:     865000 |   304051     555597 |  496   480 |     84005|      21.47    7012.83|
Info:    1306000 |   519427     779772 |  560   440 |     51275|     356.49   14007.69|
```

The picture is seed 3's placement, from a placement-only run whose wire
equals the run's (720,051).

## What went unchecked

No seed routed, so the release's place-and-route, hold, crossing,
settling, I/O register and bitstream checks did not run, and `make
release` has no summary. The new term of the drive enable clear, the fail
logger's capture flag, the part registers' crossing row, the snapshot
select from `select_q` and the shared conflict counter have no routed
figure. The coverage figure is that of the regression at 187658d, before
the runs of `core_reset_release` were added to it. The demand figures are
of seed 3 alone. Router times are those of a loaded machine.
