# Release checks at 989f5ae

`make release` from a clean clone at 989f5ae, which took 3 hours 26
minutes: synthesis, then `make full` on seeds 1 to 4 with the rate run, line
coverage, the netlist smoke test and the four-state Icarus smoke test beside
it, then `make bit`. Against run 2026-12-22-d (3ed2ba4) the RTL changes in
two places: the MDIO master's MDC rise and fall strobes are registers set a
cycle ahead and its frame loads whenever no frame runs (9817c3e), and the
expander works out its take-time values at decode and keeps them in the
command store (989f5ae). A second release run (2026-12-22-f, c48fc15) and
unit, planted-fault and CI runs shared the machine for most of the time.

The flow of this run had seed 1 committed. The RTL, constraints, floorplan
and flags of the commit that adds this record are those of 989f5ae, with
seed 3 committed; `make bit SEED=3` in the same build folder packed seed 3
(1,817,364 bytes).

## Summary (build/release/summary.txt, excerpt)

```
synthesis                                pass
place and route, hold and crossings      FAIL (exit 2)
rate run                                 pass
line coverage                            pass
    rtl total                             3632 of  3755 lines   96.72%
netlist smoke test                       pass
four-state smoke test                    pass
bitstream                                FAIL (exit 2)
release checks: 2 failed
```

`make full` fails because the committed seed of the run, seed 1, misses
`sram_clk`, and `make bit` refuses it for the same reason.

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	              DP16KD:     148/    208    71%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             IOLOGIC:     129/    224    57%
Info: 	            SIOLOGIC:      80/    141    56%
Info: 	          TRELLIS_FF:   60935/  83640    72%
Info: 	        TRELLIS_COMB:   66173/  83640    79%
```

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 2 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 756 s | 613,521 | 320,167 | 111,572 | 52,217 | 11,212 | 7,798 s |
| 2 | 780 s | 618,574 | 320,084 | 118,813 | 58,142 | 12,549 | 8,794 s |
| 3 | 906 s | 619,433 | 320,139 | 130,763 | 63,150 | 22,752 | 10,232 s |
| 4 | 913 s | 616,233 | 320,188 | 160,180 | 68,435 | 28,396 | 9,267 s |

![placement by unit, seed 3](placement.png)

## Placer estimates and routed timing (MHz)

| Seed | core_clk (90) placed / routed | sram_clk (125) placed / routed | pin_clk (125) placed / routed | rx_clk (125) routed | ctl_clk (50) routed |
|---|---|---|---|---|---|
| 1 | 73.35 / **93.12** | 88.10 / 121.43 | 93.14 / 134.44 | 157.73 | 121.80 |
| 2 | 75.83 / **95.65** | 89.12 / 123.35 | 82.22 / 128.04 | 142.71 | 119.73 |
| 3 | 66.48 / **91.28** | 89.61 / **130.67** | 85.84 / 131.72 | 165.86 | 117.21 |
| 4 | 71.09 / **92.06** | 94.33 / 124.04 | 86.77 / 137.44 | 149.03 | 112.32 |

Seed 3 meets every clock. `core_clk`, `pin_clk`, `rx_clk` and `ctl_clk`
meet on every seed; `sram_clk` misses seeds 1, 2 and 4 by 0.24, 0.11 and
0.06 ns. The routed-to-placed ratios were 1.26 to 1.37 on `core_clk`, 1.31
to 1.46 on `sram_clk` and 1.44 to 1.59 on `pin_clk`.

Seed 3, from nextpnr's log:

```
Info: Max frequency for clock            'ref_in$TRELLIS_IO_IN': 968.99 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 165.86 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$sram_clk': 130.67 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$pin_clk': 131.72 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 117.21 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 91.28 MHz (PASS at 90.00 MHz)
```

## Worst paths

Seed 1's `sram_clk` path, from nextpnr's log, cell and net names shortened
to their first part:

```
clk-to-q 0.40 0.40 Source sram_host_rst.Q
routing 2.86 3.26 Net sram_host_rst (69,2) -> (45,32)
logic 0.18 3.43 Source u_fail_logger.readable.F
routing 2.85 6.28 Net u_fail_logger.read_ptr[2] (45,32) -> (45,85)
logic 0.18 6.46 Source u_fail_logger.readable.F
...
setup 0.00 8.23 Source u_fail_logger.readable.DI
1.29 ns logic, 6.94 ns routing
```

* `sram_clk`, seeds 1 and 4: from the one `sram_host_rst` register beside
  the engine, which the host units read as data, across the die into the
  fail logger's `readable` logic (seed 1, 6.94 ns of routing) and into the
  engine's receive-read address logic (seed 4, 6.41 ns). Seed 2: inside the
  fail logger, from its request synchronizer in row 92 through `arrive` and
  `clear_now` to the clear of `records_freed` in row 21 (7.07 ns of
  routing). Seed 3: from the engine's `fail_read_confirm` into the fail
  logger's read pointer logic (7.65 ns in all). Every seed's worst path now
  reaches the fail logger or the host reset; none runs through the MDIO
  master, whose frame logic limited seeds 3 and 4 of run 2026-12-22-d.
* `core_clk`, seeds 2 and 4: inside one expander, from `store_read`
  through the command store into the generator's command registers, 2.02
  and 2.38 ns of logic and 8.44 and 8.49 ns of routing (10.45 and 10.87 ns
  against 11.1). Seed 3: from run control's abort synchronizer output,
  3.03 ns across the die to one expander, then through its command store
  and generator logic (1.84 ns of logic, 9.12 ns of routing, 10.96 ns). Seed 1: from an expander's `clear_registers`
  and the twelve expanders' error flags through run control's error select
  into a pin group resolver's `held_drive` enable (2.02 ns of logic, 8.72 ns
  of routing, 10.74 ns).
* `pin_clk`, seeds 3 and 4: `pin_rst_local` through `enable_clear` to the
  channel enable registers, 6.6 to 6.9 ns of routing.

## Hold, crossings, settling and I/O registers

Every seed passes each check:

* hold: no violation reported by nextpnr; the smallest same-clock minimum
  arrival is 0.413 ns, 0.083 ns above the 0.33 ns hold time, on `core_clk`
  on every seed and on `sram_clk` on seed 2 (the MAC transmit read
  address); `sram_clk` gives 0.629, 0.613 and 0.629 ns on seeds 1, 3 and 4,
  and the other clocks 0.639 ns;
* crossings: 62 crossings of Clock crossings, 0 failures; the ctl to core
  level crossings arrive in 0.91 to 1.61 ns against 11.1 ns;
* synchronizer settling: 1,118 first-stage loads, 0 failures; the least
  settling time left is 4.83 ns on `pin_clk` (seed 4, 2.67 ns of route),
  5.55 ns on `sram_clk`, 6.17 ns on `rx_clk`, 7.88 ns on `core_clk` and
  15.10 ns on `ctl_clk`; the smallest MTBF is 3.5e27 years, with tau 50 ps,
  T0 1.0 ns and a toggle rate of 62.5 MHz assumed;
* I/O registers: 128 of 128 channel pads use their I/O cell register on
  `pin_clk`, every enable register has `enable_clear`.

## Simulations of the release target

Rate run: every group at 0.3600 events per tick (45.00 M events/s), SRAM
reads 46.88 M words/s of which host 0.21 M, ring pops 45.08 M words/s,
601,319 edges and 219 fail records as the model. Line coverage 3,632 of
3,755 lines (96.72%). The netlist and Icarus smoke tests each wrote 10
edges and 2 fail records as the model.

## Interface budgets

The routed figures of Interface timing budgets and of the flash budget were
read from SDF files that nextpnr wrote from the four seeds' `routed.json`
files of this run; the flash read sample now holds for a `USRMCLK` delay up
to 8.3 ns.
