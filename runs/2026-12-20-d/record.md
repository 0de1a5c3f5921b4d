# Reset globals and a registered expander write stage, no floorplan

Commit 0041221 (the core and pin resets on global networks, the expander's
write stage registered, the tree FIFOs full at 510) was placed and routed
three ways on one netlist, with no floorplan, to see which of placer and
router mattered. The netlist was synthesized from an export of that commit,
and nextpnr-ecp5 0.11.1 ran with `--threads 3 --timing-allow-fail` so that
every run would write its report. None of the three finished, and all three
were stopped by hand.

| Run | Placer, router, seed | Wire length after placement | Routing when stopped |
|---|---|---|---|
| s1r2 | static, router2, 1 | 646,513 | iteration 4, 39,896 wires overused |
| s2r1 | static, router1, 2 | 629,469 | 95,278 of 285,055 arcs left after 6,463 s |
| h3r2 | HeAP, router2, 3 | 655,456 | iteration 1, 100,949 wires overused |

```
s1r2: Info:     iter=1 wires=1339790 overused=101176 overuse=126230 archfail=NA
s1r2: Info:     iter=4 wires=1437786 overused=39896 overuse=41297 archfail=NA
h3r2: Info:     iter=1 wires=1339025 overused=100949 overuse=125743 archfail=NA
s2r1: Info:     440000 |   103079     333269 |  288   682 |     95278|      17.49    6463.32|
```

Estimated clock rates after placement (MHz):

| Clock | Target | s1r2 | s2r1 | h3r2 |
|---|---|---|---|---|
| core_clk | 90 | 46.26 | 49.11 | 47.45 |
| pin_clk | 125 | 68.00 | 74.27 | 91.55 |
| sram_clk | 125 | 109.13 | 108.26 | 71.06 |
| rx_clk | 125 | 153.35 | 153.49 | 133.10 |
| ctl_clk | 50 | 93.40 | 59.15 | 94.38 |

## What it showed

The global resets took about 45,500 loads off the fabric but changed the first
router2 iteration by less than 1% (101,805 overused wires in run
2026-12-20-c, 101,176 here), and the HeAP placer gave the same demand as the
static one. Router1 worked through two thirds of the arcs in 108 minutes, too
slowly to finish in the time left. The write stage did not move the core_clk
estimate either, so the limit lies elsewhere.

A wire-length breakdown by the unit that drives each net
(syn/wire_breakdown.py), on a rerun of the placement of run 2026-12-20-c,
seed 1 (the same wire length at every step), gave the cause: the trees' own
nets made up 34% of the placed wire length, at an average of 9.2 tiles against
2.6 for the expanders' and 3.4 for the pin groups'. Each tree followed its twelve
expanders over the whole die. The next runs fix this with a floorplan
(doc/floorplan.rst).

## Region floorplans that did not place

- 97deff6: HeAP with a region per tree, pin group, the expanders and the
  pattern memory. Seeds 2 and 4 stopped in the legaliser, because a tree
  FIFO's full LUT and the expander flip-flop behind it carried the names of
  trees 3 and 0 and their slice had no legal site. Seeds 1 and 3 were
  stopped.
- 14d432f: the same regions, with cells that share a slice bound only when
  their names agree. No seed finished its first placement iteration in about
  17 minutes, and the runs were stopped.

## Not checked

No design was written, so there is no placement picture, routed timing,
hold figure, crossing check or bitstream for these runs.
