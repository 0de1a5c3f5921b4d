# Full-size run after the logic cuts, routed on every seed

`make full` at commit 13e2545 from a clean clone: flattened `synth_ecp5
-nowidelut`, then nextpnr-ecp5 0.11.1 with the block RAM sites of
syn/floorplan.py, `--placer static --router router1 --threads 3`, seeds 1 to
4 side by side under the one target, no allow-fail option. The RTL, the
constraints and the floorplan of 13e2545 are those of the commit that lands
with this record. Against run 2026-12-21-f it takes 9,820 logic cells out of
the design without changing any unit's ports, cycle for cycle (README, Known
issues). The whole target took 2 hours 22 minutes, with CI, the rate run and
line coverage running on the same machine for part of it.

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	                DCCA:       8/     56    14%
Info: 	              DP16KD:     148/    208    71%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	          TRELLIS_FF:   57049/  83640    68%
Info: 	        TRELLIS_COMB:   61650/  83640    73%
```

Per unit, `make units` at 13e2545 gives 59,570 logic cells against 69,390
at 0ccaf32 (README, Status). Every block RAM found its site, as in run
2026-12-21-f.

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 1.5 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 960 s | 581,551 | 297,627 | 81,344 | 25,682 | 1,643 | 5,476 s |
| 2 | 801 s | 581,354 | 297,664 | 79,766 | 29,082 | 11,585 | 6,222 s |
| 3 | 971 s | 578,548 | 297,572 | 84,711 | 31,613 | 9,456 | 5,842 s |
| 4 | 1,104 s | 575,351 | 297,567 | 75,322 | 27,459 | 90 | 5,427 s |

At 85% of the logic cells (run 2026-12-21-f) router1 still had 38,549 to
44,555 arcs left after 2.7 hours. At 73% every seed finished in 1.5 to 1.7
hours. Placed wire length fell by only 2%, so the gain came from local
routing demand, not from shorter nets.

![placement by unit, seed 1](placement.png)

Expanders are red, trees 0 to 3 blue, cyan, purple and magenta, pin groups
orange, pattern memory green, fail logger brown, other logic grey.

Wire by the unit whose name the driving cell carries (syn/wire_breakdown.py
on seed 1):

| Nets driven by | Length | Share | Tiles a net |
|---|---|---|---|
| a pin group, inside the group | 142,432 | 24.6% | 4.0 |
| a tree, inside the tree | 128,434 | 22.1% | 4.8 |
| an expander, inside the expander | 98,205 | 16.9% | 2.8 |
| an expander, to other units | 61,592 | 10.6% | 20.3 |
| a tree, to other units | 28,477 | 4.9% | 8.4 |
| all nets | 579,952 | | |

## Routed timing

```
Info: Max frequency for clock            'ref_in$TRELLIS_IO_IN': 1154.73 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 144.11 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$sram_clk': 96.83 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$pin_clk': 131.54 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 146.65 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 80.03 MHz (FAIL at 90.00 MHz)
```

| Seed | core_clk (90) | pin_clk (125) | sram_clk (125) | rx_clk (125) | ctl_clk (50) |
|---|---|---|---|---|---|
| 1 | 80.03 | 131.54 | 96.83 | 144.11 | 146.65 |
| 2 | 80.70 | 131.51 | 102.44 | 150.99 | 143.78 |
| 3 | 81.89 | 116.56 | 98.34 | 162.87 | 150.17 |
| 4 | 83.85 | 108.51 | 105.24 | 158.25 | 147.12 |
| Run 2026-12-21-b, 31a1beb | 70.7 to 72.5 | 98.1 to 103.5 | 79.8 to 85.7 | | |

rx_clk and ctl_clk meet on every seed and pin_clk on seeds 1 and 2.
core_clk and sram_clk miss on every seed, so the design does not meet
timing and no release bitstream was made. The committed seed's bitstream
packed (1,755,622 bytes), as a check of the flow only.

## Worst paths of the failing clocks

Read from each seed's report, every seed giving the same kind of path. The
units are named by the cells at the ends of each path, which flattening does
not always keep (README, Known issues).

- **core_clk, 11.93 to 12.50 ns, 10 or 11 logic levels with 9.7 to 10.3 ns
  of routing.** The path starts at a flip-flop named after run control's
  core-side synchronizer, near the middle of the die (x 67 to 77, y 29 to
  33), and ends in an expander's generator at the left or right edge
  (expanders 1, 8, 10 and 11). The
  synchronized control enters the generator's combinational path (the flow
  and last-event decode into the event pin and tight flags), so a wire that
  crosses half the die adds to nine levels of logic. Next step, not made: give every
  expander its own registered copy of the run control inputs, with the
  latency added once at the source.
- **sram_clk, 9.50 to 10.33 ns, 8 levels with 7.4 to 8.2 ns of routing.**
  From a host engine state flop next to the fail logger's block RAMs in row
  82 to the engine's transmit write register next to the MAC buffers in row
  22. The engine reads the fail buffer directly and writes the MAC's
  transmit buffer, and the floorplan puts the two 60 rows apart, so the
  fail-record byte select crosses the die. Next step, not made: place the fail logger's
  four blocks beside the MAC's, or register the byte select on the fail
  logger's side.
- **pin_clk on seeds 3 and 4, 8.58 and 9.22 ns, one or two levels with 7.8
  and 8.6 ns of routing.** The arm and running controls of run control and
  the timebase fan out from the middle of the die to the formatters and the
  left timebase at the far edges (x 2 to 8). Next step, not made: register the arm and start
  controls once per side, with the start latency kept by taking the added
  stage out elsewhere on the same path.

## Hold and crossings

syn/check_hold.py on every seed: nextpnr reports no hold violation, and
the smallest same-clock arrival is 0.413 ns against 0.33 ns on every seed
(a FIFO read pointer into its block RAM address, on `core_clk` and
`sram_clk`). The fabric-clocked
reference toggle is judged by nextpnr alone.

syn/check_crossings.py on every seed: the 18 clock pairs pass on each. The
largest against their bounds are `ctl` to `core` at 6.38 to 6.68 ns, `ctl`
to `pin` at 6.32 to 6.63 ns and `pin` to `sram` at 5.17 to 6.59 ns, each
against 8 ns. The `ctl` to `core` pair, 10.04 ns in run
2026-12-21-b, now meets its bound after the snapshot selection moved to the
source clock. The target ran the crossing check on the committed seed only.
The other three seeds were checked by hand with the same script, and the
target now runs it on every seed.

## Not checked

The check sees only the worst path of each clock pair (README, Known
issues). The routed design was not simulated, and no bitstream was loaded.
Seed 1 of run 2026-12-21-f was also routed again from its saved placement,
with the clock constraints added by a script before routing, to test a
split of placing and routing. It had 49,833 arcs left after 6,492 s and was
stopped when this run reached routing, so the split was not taken into the
flow.
