# Full-size run with pin_arm kept apart, not taken

`make full` at commit 94caf6b from a clean clone, started 43 minutes after run
2026-12-21-h and run beside it with the same flow, floorplan and flags. The
RTL differs from b82e6cf in run control, where `pin_arm` is the seventh kept
arm copy instead of an unkept flop that synthesis merges into group 1's copy,
and in a guard of `pair_select` against an odd entry count, which adds no
logic. The change was taken back after this run, so the landing commit has
the RTL of run 2026-12-21-h.

## Use after packing

```
Info: 	          TRELLIS_FF:   57141/  83640    68%
Info: 	        TRELLIS_COMB:   61769/  83640    73%
```

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 1.5 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 1,204 s | 574,533 | 298,089 | 114,395 | 47,065 | 25,040 | 7,189 s |
| 2 | 1,228 s | 572,732 | 298,190 | 91,331 | 41,297 | 16,846 | 6,909 s |
| 3 | 1,224 s | 571,696 | 298,032 | 92,777 | 39,381 | 16,305 | 6,942 s |
| 4 | 1,252 s | 570,208 | 298,060 | 104,789 | 46,044 | 23,154 | 7,653 s |

![placement by unit, seed 1](placement.png)

## Routed timing

| Seed | core_clk (90) | pin_clk (125) | sram_clk (125) | rx_clk (125) | ctl_clk (50) |
|---|---|---|---|---|---|
| 1 | 81.85 | 108.27 | 121.43 | 145.33 | 130.99 |
| 2 | 86.58 | 128.37 | 113.33 | 163.43 | 117.73 |
| 3 | 79.28 | 123.32 | 121.95 | 152.39 | 123.69 |
| 4 | 83.51 | 138.24 | 128.93 | 158.88 | 118.25 |
| Run 2026-12-21-h, b82e6cf | 84.0 to 86.2 | 133.5 to 143.2 | 110.9 to 120.0 | 143.6 to 154.9 | 113.3 to 134.7 |

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 145.33 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$sram_clk': 121.43 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$pin_clk': 108.27 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 130.99 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 81.85 MHz (FAIL at 90.00 MHz)
```

pin_clk misses on seeds 1 and 3. Its worst path on seeds 1 to 3 runs from
run control's register of group 1's late flag through the first-late-pin
select to run control's late capture, three levels with 6.9 to 8.3 ns of
routing, because the register and the capture were placed 35 to 75 rows
apart. sram_clk meets on seed 4, the only seed of either run to meet it, and
misses on the others (the engine's receive address after the sram reset, and
the MDIO path of run 2026-12-21-h). core_clk misses on every seed, on
expander generator paths from the registered tree full flag (11.55 to 12.61
ns), as in that run.

The path starts at a late flag register, not at `pin_arm`, although
`pin_arm` clears the same capture registers. One run of each RTL cannot
separate the change's effect from the spread of placement between runs.
With pin_clk met on every seed of run 2026-12-21-h, that RTL lands.

## Hold and crossings

syn/check_hold.py and syn/check_crossings.py on every seed: no hold
violation, the smallest same-clock arrival 0.413 ns, and the 18 clock pairs
within their bounds, `ctl` to `core` at 6.61 to 7.57 ns. The target took
2 hours 44 minutes, and seed 1's bitstream packed (1,753,598 bytes).
