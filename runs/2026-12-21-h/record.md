# Full-size run with the control copies, the shifted fail record and the board receiver

`make full` at commit b82e6cf from a clean clone, with the flow, floorplan and
flags of run 2026-12-21-g. Against 13e2545 the RTL gives every expander, pin
group and timebase its own abort, arm and start registers, writes a fail
record by shifting it instead of selecting its byte, puts a second input
register on the flash and MDIO requests and writes the one-hot select once.
`ref_in` and `trig_in` are LVCMOS33 on their former balls. The RTL,
constraints, floorplan and flags of b82e6cf are those of the landing commit.
Run 2026-12-21-i, started 43 minutes later, differs from this one by a kept
`pin_arm` copy and a guard in `pair_select` that adds no logic, and was taken
back. The two ran side by side with unit runs beside them, and the target
took 2 hours 58 minutes.

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	              DP16KD:     148/    208    71%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	          TRELLIS_FF:   57141/  83640    68%
Info: 	        TRELLIS_COMB:   61769/  83640    73%
```

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 2 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 1,008 s | 575,059 | 298,101 | 126,195 | 63,219 | 16,897 | 8,407 s |
| 2 | 1,036 s | 582,072 | 298,087 | 81,135 | 47,812 | 14,491 | 8,498 s |
| 3 | 709 s | 574,162 | 298,140 | 79,047 | 47,382 | 8,138 | 7,863 s |
| 4 | 938 s | 579,875 | 298,079 | 78,200 | 42,933 | 1,920 | 7,364 s |

Router1 took 7,364 to 8,498 s against 5,427 to 6,222 s in run 2026-12-21-g,
with eight place-and-route jobs on the machine instead of four. The placed
wire length is the same within 1%.

![placement by unit, seed 1](placement.png)

## Routed timing

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 154.89 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$sram_clk': 113.82 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$pin_clk': 143.20 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 115.30 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 84.11 MHz (FAIL at 90.00 MHz)
```

| Seed | core_clk (90) | pin_clk (125) | sram_clk (125) | rx_clk (125) | ctl_clk (50) |
|---|---|---|---|---|---|
| 1 | 84.11 | 143.20 | 113.82 | 154.89 | 115.30 |
| 2 | 86.21 | 139.70 | 116.47 | 152.60 | 113.34 |
| 3 | 84.53 | 133.46 | 119.95 | 143.62 | 125.14 |
| 4 | 83.96 | 138.64 | 110.86 | 144.93 | 134.72 |
| Run 2026-12-21-g, 13e2545 | 80.0 to 83.9 | 108.5 to 131.5 | 96.8 to 105.2 | 144.1 to 162.9 | 143.8 to 150.2 |

pin_clk now meets on every seed. sram_clk gained 11 to 15 MHz and core_clk
2 to 5 MHz, and both still miss on every seed.

## Worst paths

- **core_clk, 11.60 to 11.91 ns, 9 or 10 levels with 9.4 to 9.9 ns of
  routing.** Both ends are in one expander now. On seeds 1 and 4 the path
  runs from the fetch head register beside the expander's ring (x 44, y 21
  to 24) to the command decode 20 to 35 columns away and back. On seeds 2
  and 3 it runs from the registered tree full flag through the flow enable
  into the event generator. The abort no longer appears. Each expander
  spreads between its ring in the top row and the tree FIFOs of four groups,
  so its own nine- or ten-level paths gather a few long wires.
- **sram_clk, 8.34 to 9.02 ns.** The flash controller's operation logic
  beside bank 8 (11 or 12 levels, mostly local) on seeds 2 and 3, and a
  path of the MDIO master from its logic by bank 4 to a register near the
  engine at the top of the die (4 levels, 7.7 to 7.9 ns of routing) on
  seeds 1 and 4. The fail record byte select is gone.
- **pin_clk, met.** On seeds 1, 2 and 4 the worst path is group 0's FIFO
  read reset to a FIFO of group 1 at the far edge, with no logic, and on
  seed 3 the fail logger's capture mask to its published flag.

## Hold, crossings and the copies

syn/check_hold.py: no hold violation reported by nextpnr on any seed, and
the smallest same-clock arrival is 0.413 ns against 0.33 ns.
syn/check_crossings.py: the 18 clock pairs pass on every seed. `ctl` to
`core` is 6.49 to 7.81 ns against its 8 ns bound.

The second synchronizer stages of the abort are reached from their first
stage in 1.13 to 3.14 ns on `core_clk` (13 copies) and 0.71 to 4.45 ns on
`pin_clk` (7 copies), read from the report's net timings. Seed 1's bitstream
packed (1,757,525 bytes) as a check of the flow only.
