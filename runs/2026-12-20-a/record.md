# First place and route of the whole design

The first full-size run took the netlist of `syn/synth.ys` as it then was:
`synth_ecp5 -noflatten`, then `flatten`, so that a per-unit `stat` could be
taken. It was placed with `--placer static` and routed with router1 on seed 1.
The units were the state of the work tree before they were committed, so no
commit names this run.

## Figures

| Item | Value |
|---|---|
| TRELLIS_COMB | 69,505 of 83,640 (83%) |
| TRELLIS_FF | 50,193 (60%) |
| DP16KD | 140 of 208 |
| Placement (static) | about 45 minutes |
| Estimated Fmax after placement | core_clk 57.4 MHz, pin_clk 88.7 MHz, sram_clk 82.8 MHz |
| Routing (router1) | stalled near 310,000 of 334,319 arcs unrouted, 200 s per 1,000 arcs, stopped after about an hour |

```
Info: 	          TRELLIS_FF:   50193/  83640    60%
Info: 	        TRELLIS_COMB:   69505/  83640    83%
Info: Max frequency for clock              '$glbnet$core_clk': 57.42 MHz (FAIL at 90.00 MHz)
Info:      41000 |     7798      33201 |  606   394 |    310884|     202.42     736.53|
```

## Cause and fix

The logic was far above the unit table. Two causes were found in the
synthesis report:

* every single-clock FIFO's EBR was built with a read-during-write bypass,
  about 3,300 LUTs and 6,100 flip-flops over the design. `sdp_ram` now carries
  `no_rw_check`, because no reader ever fetches the word written in the same
  cycle;
* synthesis with `-noflatten` stops constant propagation and sharing across
  unit boundaries. Placement now takes a flattened `-nowidelut` netlist, and
  per-unit figures come from a separate hierarchical run (`make units`).

Router1 was replaced by router2 in the flow. No placement picture was kept.
