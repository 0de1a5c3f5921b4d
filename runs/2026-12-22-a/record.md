# Placement of the expander credit links, judged before routing

The expander's credit links (b841874) were placed on the full device, with
`--no-route`, to judge them before a routed run, as run 2026-12-21-h showed
that each expander's own loops between its ring, its decoder and its check
stage limited `core_clk`. The work tree held the expander, pin group and run
control changes of b841874, c29f399 and cddd80a, without the `core_arm`
copies of cddd80a and without the host unit changes of 31ffeab, so it is not
a commit of its own. Flow, floorplan and flags were those of `make full`.
Seeds 1 to 4 ran side by side with two full-size synthesis jobs and the
unit simulations on the machine.

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	              DP16KD:     148/    208    71%
Info: 	          TRELLIS_FF:   58619/  83640    70%
Info: 	        TRELLIS_COMB:   65698/  83640    78%
```

The two queues per expander add about 3,900 logic cells to the 61,769 of run
2026-12-21-h.

## Placer estimates

| Seed | SA refinement | Placed wire length | core_clk | pin_clk | sram_clk |
|---|---|---|---|---|---|
| 1 | 1,520 s | 606,193 | 60.25 | 89.66 | 94.44 |
| 2 | 1,233 s | 603,173 | 64.01 | 97.91 | 97.29 |
| 3 | 1,547 s | 605,753 | 67.21 | 95.34 | 90.72 |
| 4 | 1,498 s | 603,064 | 61.80 | 93.14 | 96.98 |
| Run 2026-12-21-h | 709 to 1,036 s | 574,162 to 582,072 | 56.60 to 62.81 | 91.12 to 94.38 | 84.90 to 98.47 |

In run 2026-12-21-h the routed `core_clk` was 1.37 to 1.48 times the placer's
estimate, seed for seed, and `sram_clk` 1.18 to 1.31 times. With those ratios
the estimates above give 82.5 to 99.5 MHz routed for `core_clk`, against 90,
so the credit links alone may close it on some seeds but not on all. The
`sram_clk` figures are for the host units of run 2026-12-21-h and say nothing
about their rework.

## Not done

nextpnr writes no critical path after placement with `--no-route`, so the
paths that now limit `core_clk` are not known from this run. The placed
design was not written, and there is no placement picture.
