# Release checks at 12d587a

`make release` from a clean clone at 12d587a with an empty build folder,
which took 3 hours 43 minutes (06:11 to 09:54): synthesis, then `make full`
on seeds 1 to 4 with the rate run, line coverage, the netlist smoke test and
the four-state Icarus smoke test beside it, then `make bit`. The RTL,
constraints, floorplan and flags of 12d587a are those of 3017632, and the
commit that adds this record changes only the README, runs/ and the notes.
Every check passed, and seed 3, the committed seed, and seed 4 meet every
clock.

The machine was not free of other work. Unit simulations, out-of-context
runs of single units and Murphi model checks ran beside the run at nice 10
(load average 8 to 23 on 15 cores). A flow test started a full-size
synthesis and one nextpnr seed of the same design by mistake, at nice 10,
from 06:35 to about 07:05, during placement and the first part of routing.
`make bit` from a second clean checkout started its synthesis at 09:47,
while seeds 3 and 4 were in their last minutes of router1. nextpnr's results
do not depend on the load: the placed wire length and placer estimates of
every seed are equal to those of run 2026-12-23-a, which placed the same
RTL on another machine. The run time does.

Against run 2026-12-22-e (989f5ae) the RTL changes in these places:

- `sram_clk`: one kept `sram_host_rst` second stage per host unit; input
  registers at the fail logger for the engine's read request, rewind and
  confirm, with its counts copied out by register; the engine's command link
  to the host port as a registered pulse with a registered ready.
- `core_clk`: the generator's vector pin and value formed one stage after
  the pick (c48fc15); each pin group's flush from a kept register in run
  control; the tree root popping on a credit count of a four-entry queue at
  the pin group instead of the group's room flag.
- Function: pattern loads and reboots refused during a run, NO_REFERENCE and
  BAD_VALUE, the reference monitor's frequency window, and the second slot
  check's device ID, end bytes and least length.

## Summary (build/release/summary.txt, excerpt)

```
synthesis                                pass
place and route, hold and crossings      pass
rate run                                 pass
line coverage                            pass
    rtl total                             3738 of  3856 lines   96.94%
netlist smoke test                       pass
four-state smoke test                    pass
bitstream                                pass
bitstream build/bit/pms_top.bit, 1837305 bytes, SHA-256 525b6f2b687406ef448870ed3b89924678f0897000561f28cb9b5dafd3a4ccb6
release checks: 0 failed
```

## Use after packing

```
TRELLIS_COMB  66929 / 83640
TRELLIS_FF    62346 / 83640
DP16KD          148 / 208
EHXPLLL           3 / 4
TRELLIS_IO      223 / 365
IOLOGIC         129 / 224
```

Against run 2026-12-22-e that is 756 more logic cells (66,173) and 1,411
more flip-flops (60,935).

## Placement and routing

| Seed | SA refinement | Placed wire length | Arcs | Left after 30 min | Left after 1 h | Left after 2 h | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 556 s | 640,430 | 324,270 | 79,392 | 47,289 | 6,484 | 9,914 s |
| 2 | 565 s | 650,284 | 324,430 | 76,143 | 47,281 | 8,215 | 9,335 s |
| 3 | 554 s | 649,635 | 324,221 | 106,554 | 52,371 | 12,091 | 11,910 s |
| 4 | 506 s | 647,955 | 324,122 | 82,258 | 47,500 | 9,829 | 12,193 s |

The placed wire is 4 to 5% above run 2026-12-22-e (613,521 to 619,433).
The last 2,000 or so arcs took 22 to 36 minutes of router1 on each seed,
at up to 430 s per thousand iterations on seed 3.

![placement by unit, seed 3](placement.png)

## Placer estimates and routed timing (MHz)

| Seed | core_clk (90) placed / routed | sram_clk (125) placed / routed | pin_clk (125) placed / routed | rx_clk (125) routed | ctl_clk (50) routed |
|---|---|---|---|---|---|
| 1 | 70.84 / 97.34 | 97.59 / 133.01 | 79.03 / **116.77** | 166.47 | 125.55 |
| 2 | 70.31 / **83.89** | 92.70 / 135.92 | 90.16 / 131.82 | 146.35 | 143.95 |
| 3 | 74.50 / 90.29 | 88.49 / 126.58 | 92.23 / 135.80 | 143.78 | 142.37 |
| 4 | 68.72 / 92.23 | 100.19 / 135.57 | 89.17 / 140.81 | 137.23 | 139.14 |

Seeds 3 and 4 meet every clock. `sram_clk` now meets on every seed (126.6
to 135.9 MHz, against 121.4 to 130.7 in run 2026-12-22-e), which is what the
host unit reset copies and the registered fail logger and command links
were for. Two seeds miss one clock each:

- Seed 2, `core_clk` at 83.89 MHz: the path runs inside expander 11 from
  `store_read` through the command store and the generator's last-event
  logic back into the command store's read side, 2.19 ns of logic and
  9.73 ns of routing, with the expander's cells spread over 40 rows.
  Seeds 3 and 4 are limited by the same path (11.08 and 10.84 ns).
- Seed 1, `pin_clk` at 116.77 MHz: from pin group 2's `late` register
  across the die (4.38 ns) into the logic of run control's trigger and late
  handling, 8.56 ns in all.

Seed 3, from nextpnr's log:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 143.78 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$sram_clk': 126.58 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 90.29 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock                 '$glbnet$pin_clk': 135.80 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 142.37 MHz (PASS at 50.00 MHz)
```

## Checks on every seed

- Hold: no violation reported by nextpnr on any seed; least same-clock
  minimum arrival 0.413 ns against 0.33 ns on `core_clk`.
- Clock crossings: 63 of doc/crossings.rst within their bounds on every
  seed.
- Synchronizer settling: 1,119 first-stage loads, least settling time 4.89
  ns (`sram_clk`, seed 4), smallest MTBF 1.1e28 years with the assumed
  device figures.
- I/O registers: 128 of 128 channel pads in their I/O cell registers on
  `pin_clk`.

## Checks beside the routing

- Rate run: every group at 45.00 M events/s (288,000, 288,000, 287,999 and
  287,997 events), SRAM reads 46.85 M words/s of which 0.21 M by the host,
  ring pops 45.08 M words/s, 601,319 edges and 219 fail records as the
  model.
- Line coverage: 3,738 of 3,856 lines (96.94%).
- Netlist smoke test and four-state Icarus run: 10 edges and 2 fail records
  each, as the model.

## Bitstream

`make bit` packed seed 3 with boot address 0x400000: 1,837,305 bytes,
SHA-256 `525b6f2b687406ef448870ed3b89924678f0897000561f28cb9b5dafd3a4ccb6`.
This image is release 1.0 and the fallback image at flash address 0.

A second `make bit` from another clean clone at 12d587a, with an empty
build folder, started at 09:47. Router1 of seed 3 still had 3,070 arcs left
after 9,213 s when it was stopped.

A third `make bit` from a clean clone at 12d587a, with an empty build
folder, ran later that day from 12:55 to 17:05, beside other
full-size runs and simulations. It placed seed 3 with the same wire length
(649,635), routed it in 13,849 s of router1, reported the same clock figures
(core_clk 90.3, sram_clk 126.6, pin_clk 135.8 MHz) and packed 1,837,305
bytes with SHA-256
`525b6f2b687406ef448870ed3b89924678f0897000561f28cb9b5dafd3a4ccb6`, the
same as this run's. The release bitstream is therefore reproduced from a
clean checkout. From its log:

```
Info:    1262066 |   508278     745633 |   12    52 |         0|       2.82   13848.53|
Info: Router1 time 13848.53s
$glbnet$core_clk                   90.3 / 90.0 MHz
$glbnet$pin_clk                  135.8 / 125.0 MHz
$glbnet$sram_clk                 126.6 / 125.0 MHz
525b6f2b687406ef448870ed3b89924678f0897000561f28cb9b5dafd3a4ccb6  build/bit/pms_top.bit
```
