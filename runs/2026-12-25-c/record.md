# Release checks of release 1.0.1 at 8c532fb

`make release` from a clean clone at 8c532fb with an empty build folder,
started at 15:08: synthesis, then `make full` on seeds 1 to 4 with the rate
run, line coverage, the netlist smoke test and the four-state Icarus smoke
test beside it, then `make bit`. It did not finish: seeds 4, 3 and 2 routed
by 18:29, 19:01 and 19:34, and seed 1 still had 4,094 arcs left after
14,617 s of router1 when this record was written (19:35). The end of the
session stops it, so `make full`'s own hold, crossing, settling and I/O
register checks and `make bit` did not run; the figures for those below
come from running the same scripts by hand on seeds 2 to 4. Against run
2026-12-25-b (47e148c) two things change, both for that run's `sram_clk`
misses, which ran through host engine logic that synthesis had mapped up to
nine LUT levels deep (five when the engine is mapped alone):

- `frame_start` in the host engine no longer ANDs in the engine's reset
  copy (04ac281). During the reset the registers it reads hold IDLE and 0,
  so the term was redundant, but it put the reset copy, with about 2,000
  loads placed mid-die, at the head of the paths of seeds 1 and 4. Yosys
  equivalence proves the engine equal to db16cc5 (`frame_start_reset`,
  3,080 cells), and its planted change is found.
- syn/synth.ys keeps the host engine, the MAC receiver and the flash
  controller as modules of their own through `synth_ecp5` and flattens
  after mapping (8c532fb). Their deepest endpoints in the full netlist went
  from nine, eight and eight LUT levels to six, five and five.

The rest of the design was mapped again as well, and its deepest endpoint
went from ten to eleven levels, in expander 11's `event_last` input. The
unit and host link testbenches passed before the run, `.ci/run` passed at
8c532fb (about 10.5 minutes) and at af3cac5 (610 s), which adds the
full-netlist depth checks to `make pack`. Those two `.ci/run` passes,
three `.ci/run` runs of the main line (one stopped by hand when its commit
was superseded), two syntheses and packings of the main line, Yosys
equivalence runs and Yosys runs of the expander mapped alone and of a
full-design synthesis with the expander kept apart ran beside this run. No other full-size run was on the
machine.

## Release checks

The exit statuses in build/release/ when this record was written: synthesis,
rate run, line coverage, netlist smoke test and four-state smoke test 0
(pass); `make full` and `make bit` had written no status, the first waiting
for seed 1, the second not started. build/release/summary.txt was not
written.

## Use after packing

```
TRELLIS_COMB  67248 / 83640
TRELLIS_FF    62419 / 83640
DP16KD          148 / 208
EHXPLLL           3 / 4
TRELLIS_IO      223 / 365
IOLOGIC         129 / 224
```

Against run 2026-12-25-b that is 12 more logic cells and 12 more
flip-flops, from logic no longer shared across the three units' boundaries.

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 2 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 669 s | 647,202 | 326,387 | 99,945 | 56,437 | 29,299 | not finished, 4,094 left at 14,617 s |
| 2 | 464 s | 653,123 | 326,355 | 103,743 | 56,820 | 23,965 | 14,627 s |
| 3 | 591 s | 655,964 | 326,400 | 106,408 | 56,233 | 21,231 | 12,539 s |
| 4 | 731 s | 644,482 | 326,403 | 94,359 | 50,221 | 17,997 | 10,227 s |

Every seed placed 0.4 to 2.9% more wire than the same seed in run
2026-12-25-b (635,979 to 643,407) and had more arcs left after 30 minutes (94,359 to 106,408 against
66,754 to 88,801).

![placement by unit, seed 3](placement.png)

## Placer estimates and routed timing (MHz)

| Seed | core_clk (90) placed / routed | sram_clk (125) placed / routed | pin_clk (125) placed / routed | rx_clk (125) routed | ctl_clk (50) routed |
|---|---|---|---|---|---|
| 1 | 64.47 / not routed | 88.49 / not routed | 92.02 / not routed | | |
| 2 | 70.28 / **85.14** | 96.48 / 138.10 | 96.53 / 146.65 | 160.75 | 140.31 |
| 3 | 69.97 / 94.36 | 94.88 / 138.72 | 85.30 / **124.21** | 182.48 | 135.08 |
| 4 | 68.43 / **89.66** | 96.48 / 136.09 | 97.12 / 144.20 | 153.70 | 150.90 |

| Clock | Run 2026-12-25-b, seeds 1 to 4 | This run, seeds 1 to 4 |
|---|---|---|
| core_clk (90) | 97.1, 95.1, 97.0, 95.5 | not routed, **85.1**, 94.4, **89.7** |
| sram_clk (125) | **121.2**, **123.0**, 125.7, **120.4** | not routed, 138.1, 138.7, 136.1 |
| pin_clk (125) | 131.3, 138.7, 138.6, 148.7 | not routed, 146.7, **124.2**, 144.2 |

`sram_clk` went up by 12 to 16 MHz on every routed seed (from 123.0, 125.7
and 120.4 to 138.1, 138.7 and 136.1): the paths of run 2026-12-25-b are
gone, and no seed's worst `sram_clk` path runs through the host engine's
reset copy. But no routed seed meets every clock:

- Seeds 2 and 4 miss `core_clk` (85.14 and 89.66 MHz, 11.74 and 11.15 ns
  against 11.11) on one path in expander 11: from the generator's
  `event_last` through the flag store's read, the word step, `pick_tight`
  and the stop logic into a `stop` register, nine LUT levels with 9.73 and
  9.14 ns of routing, the expander spread over 50 rows at the right edge
  (y 30 to 84). This is the expander whose deepest endpoint went from ten
  to eleven levels when the rest of the design was mapped again. The same
  expander RTL synthesized alone (`synth_ecp5 -nowidelut`, top `expander`)
  has no endpoint deeper than seven levels.
- Seed 3, the committed seed, misses `pin_clk` (124.21 MHz, 8.05 ns against
  8.00) from pin group 2's late flag register in run control, placed at x
  109, y 15 beside the group, through a 4.90 ns route to run control's
  logic at x 62, y 74 and three LUT levels into a clock enable. In run
  2026-12-25-b the same path led `pin_clk` on seeds 1 and 2 at 131.3 and
  138.7 MHz.

Seed 3, from nextpnr's log:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 182.48 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 94.36 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock                '$glbnet$sram_clk': 138.72 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$pin_clk': 124.21 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 135.08 MHz (PASS at 50.00 MHz)
```

## Checks on every seed

By hand on seeds 2 to 4 (syn/check_hold.py, syn/check_crossings.py,
syn/sync_settling.py and syn/check_io_registers.py on each seed's report
and routed netlist), since `make full` did not reach them:

- Hold: no violation reported by nextpnr on seeds 2 to 4.
- Clock crossings: 63 of doc/crossings.rst within their bounds on seeds 2
  to 4; the drive enable clear reaches its 32 I/O cells in 6.90 to 8.22 ns
  against 20 ns.
- Synchronizer settling: 1,119 first-stage loads, least settling time 4.73
  ns (`sram_clk`, seed 4), smallest MTBF 4.6e26 years with the assumed
  device figures.
- I/O registers: 128 of 128 channel pads in their I/O cell registers on
  `pin_clk` on seeds 2 to 4.

## Checks beside the routing

- Rate run: every group at 45.00 M events/s (288,000, 288,000, 287,999 and
  287,997 events), SRAM reads 46.85 M words/s of which 0.21 M by the host,
  ring pops 45.08 M words/s, 601,319 edges and 219 fail records as the
  model.
- Line coverage: 3,750 of 3,868 lines (96.95%).
- Netlist smoke test and four-state Icarus run: 10 edges and 2 fail records
  each, as the model.

## Bitstream

`make bit` did not run. It would have refused: it packs only the committed
seed 3 when that seed meets every clock, and seed 3 misses `pin_clk`. No
image of this run was packed.

## What the next run needs

Both misses are within 1%, and neither is on a path that this run changed on
purpose. For `core_clk`, the expander can be mapped as a module of its own
like the host units: with a `keep_hierarchy` attribute on the expander
module (not committed), synthesis gives each of the twelve expanders a
deepest endpoint of seven LUT levels instead of ten or eleven, and the
design packs 67,891 TRELLIS_COMB (+643) and 63,508 flip-flops (+1,089),
mostly each expander's own copy of the `pin_lower` and horizon registers,
which the flat netlist merged into shared copies. For `pin_clk`, the late
flag's route from the group to run control needs a register at each end or
run control placed nearer the groups; a second register adds one `pin_clk`
cycle to the late-event abort.
