# Router choice on the placed design of 2026-12-20-e

Router2 had stopped falling at about 8,000 overused wires on every seed of run
2026-12-20-e. We took the placed design of its seed 1 (commit 608714e, block
RAM floorplan, static placer) and routed it again with three settings, one
nextpnr-ecp5 0.11.1 process each, side by side.

| Setting | Outcome |
|---|---|
| router1 | routing complete after 630,297 arc iterations in 5,087 s |
| router2 with `--router2-alt-weights` | 56,596 overused wires at iteration 1, 9,685 at iteration 34, stopped there |
| heap placer, `--placer-heap-beta 0.7`, router2 | wire length 505,819 after placement, as with the static placer; 24,533 overused wires at iteration 5 against about 20,000 in 2026-12-20-e, stopped there |

Two more runs placed the netlist of 608714e from the start with the flags of
`make full` and router1, seeds 2 and 3, with the clocks constrained. Both
routed, in 4,991 s and 5,111 s, and missed timing: core_clk 72.4 and 67.1 MHz,
pin_clk 105.1 and 103.1 MHz, sram_clk 85.6 and 88.4 MHz.

Router1 is what the full run now uses (Makefile, `PNR_FLAGS`). Its queue
emptied slowly near the end, as the log shows:

```
Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     100000 |    13243      86756 |  104   896 |    221023|       2.64     405.02|
Info:     300000 |    50082     245568 |  290   703 |     97110|       6.27    1319.46|
Info:     500000 |   118089     374678 |  417   583 |     30056|      13.04    3297.72|
Info:     630297 |   169478     451947 |   30   233 |         0|       6.40    5086.91|
Info: Routing complete.
Info: Router1 time 5086.91s
```

## Timing, not constrained

The placed design was loaded with `--no-pack --no-place`, and in that mode
the clock frequencies of the LPF were not applied. Every clock was checked
against nextpnr's default of 12 MHz, so the routing was not driven by the
real clocks. The saved settings of the design also had to be edited to name
router1, because the saved `router2` overrode the command line. The figures
below are what this routing achieved and are not a timing result of the flow.

| Clock | Target | Achieved |
|---|---|---|
| core_clk | 90 | 70.27 MHz |
| pin_clk | 125 | 96.81 MHz |
| sram_clk | 125 | 84.35 MHz |
| ctl_clk (osc_50m) | 50 | 107.10 MHz |
| rgmii_rxc | 125 | 225.53 MHz |

The worst paths:

- core_clk: 14.2 ns from the output of the prefetch ring block RAM of
  expander 11 (4.26 ns clock-to-output) through the expander's fetch decode,
  6.24 ns of logic and 7.99 ns of routing.
- pin_clk: 10.3 ns from a formatter at the right edge (x 124) to the pin
  snapshot register of the register block (x 65, y 81), 8.85 ns of it routing.
- sram_clk: 11.9 ns through the bring-up link's accept and command decode,
  running from y 90 to y 13 and back to y 89, 10.38 ns of it routing.

The pin_clk and sram_clk paths are long routes between units that the placer
put far apart. The core_clk path is the block RAM's clock-to-output and ten
LUTs of decode. syn/check_hold.py (worst 0.413 ns, pass) and
syn/check_crossings.py (ctl to core 8.60 ns against 8 ns, fail) were tried on
this report, but with the clocks unconstrained neither is a result, and no
bitstream was packed from it.

The steps of `make full` after routing were first run on the timing-driven
seed 2 above: the summary, hold (0.413 ns worst, pass), crossings (ctl to core
9.04 ns against 8 ns, fail), the placement picture and ecppack all ran to their
end.

The placement is the one pictured in run 2026-12-20-e (seed 1).
