# Release checks of release 1.0.1 at f84cce6

`make release` from a clean clone at f84cce6 with an empty build folder,
which took 3 hours 41 minutes (03:51 to 07:32): synthesis, then `make full` on
seeds 1 to 4 with the rate run, line coverage, the netlist smoke test and
the four-state Icarus smoke test beside it, then `make bit`. Release 1.0.1
is release 1.0 (12d587a) with the core reset's drive enable clear, the
clear held at the done edge, the status block's image field set to 1 and
`make bit` packing with boot address 0 for the second flash slot. The later
commits of that line change only the testbench, the notes, the README and
the comment on `run_open`. Every check but timing passed.

The run was the second of the day. The first, at d19f275, did not yet hold
the clear at the done edge. Reading its RTL showed that a core reset
begun up to three `ctl_clk` cycles before done released the drive enables
and let them come back one `pin_clk` edge later, with the run reported done.
That run was stopped during routing, and the fix (f84cce6) went into this
one. Two more seeds of d19f275, placed beside it, were stopped as well. A
control unit testbench sweep of the reset across the done edge fails on
d19f275 and passes on f84cce6.

While this run placed and routed, `.ci/run` ran twice beside it from clean
clones (the release line at 5915821 and the main line), each for 10 to 12
minutes with five jobs, and unit and top-level simulations of the done-edge
sweep ran on up to two cores. No other full-size run was on the machine.

## Summary (build/release/summary.txt, excerpt)

```
synthesis                                pass
place and route, hold and crossings      FAIL (exit 2)
rate run                                 pass
line coverage                            pass
    rtl total                             3741 of  3859 lines   96.94%
netlist smoke test                       pass
four-state smoke test                    pass
bitstream                                FAIL (exit 2)
release checks: 2 failed
```

## Use after packing

```
TRELLIS_COMB  66946 / 83640
TRELLIS_FF    62347 / 83640
DP16KD          148 / 208
EHXPLLL           3 / 4
TRELLIS_IO      223 / 365
IOLOGIC         129 / 224
```

Against release 1.0 (run 2026-12-23-b) that is 17 more logic cells and one
more flip-flop.

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 2 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 703 s | 641,025 | 324,818 | 69,284 | 31,058 | routed | 6,411 s |
| 2 | 701 s | 651,149 | 324,936 | 69,187 | 33,177 | 676 | 7,275 s |
| 3 | 539 s | 641,178 | 325,069 | 79,447 | 44,005 | 15,319 | 11,614 s |
| 4 | 635 s | 637,335 | 324,884 | 75,555 | 41,753 | 7,560 | 8,662 s |

The last 2,000 or so arcs of seed 3 took about 20 minutes, at up to 69 s
per thousand iterations.

Release 1.0's seeds had 640,430 to 650,284 of wire and finished in 9,335
to 12,193 s of router1 (run 2026-12-23-b).

![placement by unit, seed 3](placement.png)

## Placer estimates and routed timing (MHz)

| Seed | core_clk (90) placed / routed | sram_clk (125) placed / routed | pin_clk (125) placed / routed | rx_clk (125) routed | ctl_clk (50) routed |
|---|---|---|---|---|---|
| 1 | 71.78 / 90.47 | 100.01 / 137.49 | 86.77 / 133.69 | 147.80 | 149.50 |
| 2 | 74.71 / 96.53 | 81.55 / **111.54** | 91.08 / 128.90 | 154.13 | 137.70 |
| 3 | 68.40 / **83.69** | 98.36 / 140.77 | 79.11 / **123.26** | 138.70 | 149.08 |
| 4 | 75.76 / **88.43** | 96.70 / 135.41 | 83.19 / 129.62 | 147.08 | 136.80 |

Only seed 1 meets every clock, with 0.5% of `core_clk` margin. The misses:

- Seed 3, `core_clk`: inside expander 1 from `store_read` into the command
  store's read enable, 2.02 ns of logic and 9.93 ns of routing. Seed 4
  misses on the same path in expander 11 (9.11 ns of routing). This is the
  path that limited release 1.0.
- Seed 3, `pin_clk`: from `pin_rst_local` through the drive enable clear to
  the reset input of `ch_enable[15]` in its I/O cell, 0.68 ns of logic and
  7.44 ns of routing. The clear's LUT now also takes the core reset's flag
  and `run_open`, two `ctl_clk` flops, and was placed away from the pin
  reset.
- Seed 2, `sram_clk`: from the host units' reset copy 3 across the die into
  the engine and MAC, 1.48 ns of logic and 7.49 ns of routing.

Seed 3, from nextpnr's log:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 138.70 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$sram_clk': 140.77 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 83.69 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$pin_clk': 123.26 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 149.08 MHz (PASS at 50.00 MHz)
```

## Checks on every seed

- Hold: no violation reported by nextpnr on any seed.
- Clock crossings: 63 of doc/crossings.rst within their bounds on every
  seed. The drive enable clear, now with the core reset's flag, reaches its
  32 I/O cells in 7.23 to 8.30 ns against 20 ns.
- Synchronizer settling: 1,119 first-stage loads, least settling time 4.67
  ns (`sram_clk`, seed 2), smallest MTBF 1.4e26 years with the assumed
  device figures.
- I/O registers: 128 of 128 channel pads in their I/O cell registers on
  `pin_clk`.

## Checks beside the routing

- Rate run: every group at 45.00 M events/s (288,000, 288,000, 287,999 and
  287,997 events), SRAM reads 46.85 M words/s of which 0.21 M by the host,
  ring pops 45.08 M words/s, 601,319 edges and 219 fail records as the
  model.
- Line coverage: 3,741 of 3,859 lines (96.94%), over a regression with the
  four `core_reset_release` runs.
- Netlist smoke test and four-state Icarus run: 10 edges and 2 fail records
  each, as the model.

## Bitstream

`make bit` refused seed 3, the committed seed, because it misses timing
("committed seed 3 misses timing or did not run"), so release 1.0.1 has no
bitstream. The next run needs the `core_clk` path inside the expander and
the clear's placement dealt with, not another seed: with any seed of the
four committed, no second one meets every clock.
