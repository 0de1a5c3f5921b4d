# Release checks of release 1.0.1 at 47e148c

`make release` from a clean clone at 47e148c with an empty build folder,
which took 4 hours 23 minutes (09:24 to 13:47): synthesis, then `make full` on
seeds 1 to 4 with the rate run, line coverage, the netlist smoke test and
the four-state Icarus smoke test beside it, then `make bit`. Against run
2026-12-25-a (f84cce6) the RTL changes in two places and the floorplan in
one, all for the misses of that run:

- `core_clk`: the expander keeps the command register's event flag and
  step count in a five-bit register beside the command store (1a80ac1), so
  that the command register's advance, take and leave start from
  flip-flops. Seeds 3 and 4 of run 2026-12-25-a missed on the path from
  `store_read` through the store's read into the generator, with 9.1 to
  9.9 ns of routing.
- `pin_clk`: each channel forms its drive enable clear in a kept LUT of its
  own (85e0361), and syn/floorplan.py binds each LUT to the logic tile
  beside the channel's I/O cell (47e148c). Seed 3 of run 2026-12-25-a
  missed on the one shared LUT's 5.4 ns route to the far edge.

Neither change is meant to alter what is seen at the ports. The expander
unit testbench, a side-by-side run of the expander before and after (2,401,000 compares, no difference) and a
new check of the flags register against the decoder's writes pass, and the
expander's 22 planted faults are caught. The later commits of the line add
that check, a top-level check that every term of the enable clear releases
the enables at once, with three regression runs for it, and the notes.
`.ci/run` passed from clean clones at 47e148c (696 s) and at 4346913
(632 s), the second with 45 top-level runs.

The four seeds were placed first at 85e0361, without the floorplan's LUT
binding (placement only, not routed). On seeds 1, 3 and 4, 10 to 15 of the
32 clear LUTs were 25 to 72 tiles from their I/O cells (seed 2 was not
read), which is why the binding went in before this run. `.ci/run` twice,
unit simulations and the expander's planted faults ran beside this run. No
other full-size run was on the machine.

## Summary (build/release/summary.txt, excerpt)

```
synthesis                                pass
place and route, hold and crossings      FAIL (exit 2)
rate run                                 pass
line coverage                            pass
    rtl total                             3750 of  3868 lines   96.95%
netlist smoke test                       pass
four-state smoke test                    pass
bitstream                                pass
bitstream build/bit/pms_top.bit, 1833386 bytes, SHA-256 7d618256f2d7ce64c1557e0d6d42f50abbfc0802da9992ef6107033e52f7769e
release checks: 1 failed
```

## Use after packing

```
TRELLIS_COMB  67236 / 83640
TRELLIS_FF    62407 / 83640
DP16KD          148 / 208
EHXPLLL           3 / 4
TRELLIS_IO      223 / 365
IOLOGIC         129 / 224
```

Against run 2026-12-25-a that is 290 more logic cells and 60 more
flip-flops: the flag stores and registers of twelve expanders and the 32
clear LUTs.

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 2 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 786 s | 635,979 | 326,064 | 66,754 | 31,203 | routed | 6,219 s |
| 2 | 592 s | 643,407 | 326,091 | 66,987 | 31,791 | routed | 6,990 s |
| 3 | 677 s | 637,586 | 326,009 | 68,345 | 42,782 | 8,826 | 8,468 s |
| 4 | 654 s | 642,176 | 326,034 | 88,801 | 57,068 | 30,653 | 14,250 s |

Seed 4 routed slowest: its last 6,000 arcs took about 40 minutes. Run
2026-12-25-a's seeds had 637,335 to 651,149 of wire and finished in 6,411
to 11,614 s.

![placement by unit, seed 3](placement.png)

## Placer estimates and routed timing (MHz)

| Seed | core_clk (90) placed / routed | sram_clk (125) placed / routed | pin_clk (125) placed / routed | rx_clk (125) routed | ctl_clk (50) routed |
|---|---|---|---|---|---|
| 1 | 73.08 / 97.10 | 85.89 / **121.23** | 91.60 / 131.30 | 143.93 | 140.10 |
| 2 | 66.24 / 95.12 | 92.28 / **123.00** | 95.96 / 138.72 | 137.84 | 146.80 |
| 3 | 73.05 / 96.97 | 94.78 / 125.71 | 98.78 / 138.56 | 140.21 | 136.15 |
| 4 | 75.44 / 95.53 | 91.75 / **120.41** | 103.94 / 148.72 | 138.35 | 148.02 |

| Clock | Run 2026-12-25-a, seeds 1 to 4 | This run, seeds 1 to 4 |
|---|---|---|
| core_clk (90) | 90.5, 96.5, **83.7**, **88.4** | 97.1, 95.1, 97.0, 95.5 |
| sram_clk (125) | 137.5, **111.5**, 140.8, 135.4 | **121.2**, **123.0**, 125.7, **120.4** |
| pin_clk (125) | 133.7, 128.9, **123.3**, 129.6 | 131.3, 138.7, 138.6, 148.7 |

`core_clk` no longer runs through the command store: its worst paths run
inside an expander's generator (seed 1), from an expander's decoder into its
generator (seed 3), inside a pin resolver (seed 2) and from a ring's
request into an expander's generator (seed 4), 10.3 to 10.5 ns. The enable clear is off the `pin_clk` list; pin group 2's `late`
register into run control's trigger logic (seeds 1 and 2), a pin FIFO's
read side (seed 3) and a formatter's head (seed 4) lead it. `sram_clk` is now the short clock:

- Seeds 1 and 4, 121.2 and 120.4 MHz: from the host engine's reset copy
  (`sram_host_copy[3]`) through the MAC receive side's frame flag, the
  engine's state and its previous-address logic into the flash
  controller, 1.48 ns of logic and 6.77 and 6.83 ns of routing, 2.46 and
  2.85 ns of it on the first route from the copy. On seed 1 that copy has
  1,985 loads from x 2 to 74 and y 2 to 85 and sits at x 61, y 27.
- Seed 2, 123.0 MHz: inside the host engine, from `offset_arriving`
  through nine LUT levels into `previous_valid`'s logic, 2.02 ns of logic
  and 6.11 ns of routing.
- Seed 3 meets it with 0.6% to spare on the first of these paths (from the
  same reset copy into the engine's receive read address, 7.96 ns).

Seed 3, from nextpnr's log:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 140.21 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$sram_clk': 125.71 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 96.97 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock                 '$glbnet$pin_clk': 138.56 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 136.15 MHz (PASS at 50.00 MHz)
```

## Checks on every seed

- Hold: no violation reported by nextpnr on any seed.
- Clock crossings: 63 of doc/crossings.rst within their bounds on every
  seed. The drive enable clear, now one LUT per channel, reaches its 32 I/O
  cells in 6.92 to 7.19 ns against 20 ns.
- Synchronizer settling: 1,119 first-stage loads, least settling time 4.92
  ns (`sram_clk`, seed 3), smallest MTBF 2.2e28 years with the assumed
  device figures.
- I/O registers: 128 of 128 channel pads in their I/O cell registers on
  `pin_clk`, each enable register cleared by its own `enable_clear[n]`.

## Checks beside the routing

- Rate run: every group at 45.00 M events/s (288,000, 288,000, 287,999 and
  287,997 events), SRAM reads 46.85 M words/s of which 0.21 M by the host,
  ring pops 45.08 M words/s, 601,319 edges and 219 fail records as the
  model.
- Line coverage: 3,750 of 3,868 lines (96.95%).
- Netlist smoke test and four-state Icarus run: 10 edges and 2 fail records
  each, as the model.

## Bitstream

`make bit` packed seed 3, the committed seed, with boot address 0:
1,833,386 bytes, SHA-256
`7d618256f2d7ce64c1557e0d6d42f50abbfc0802da9992ef6107033e52f7769e`. It is
not a release, because `make full` fails: "no seed other than 3 meets
timing". Every seed now misses or meets on `sram_clk` alone, so the next
run needs the host engine's reset copy and its previous-address logic
dealt with (more reset copies for the engine, fewer LUT levels), not
another seed.
