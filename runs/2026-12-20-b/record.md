# Flattened netlist, router2

This run took a flattened `synth_ecp5 -nowidelut` netlist with `no_rw_check`
in place, placed it with `--placer static` and routed with router2 on six
threads, seed 1. The units were those of the work tree at 16:00, before the
pin path and top level were committed.

## Figures

| Item | Value |
|---|---|
| TRELLIS_COMB | 54,011 of 83,640 (64%) |
| TRELLIS_FF | 46,160 (55%) |
| DP16KD | 140 of 208 |
| Estimated Fmax after placement | core_clk 60.3 MHz, pin_clk 61.5 MHz, sram_clk 99.6 MHz, osc_50m 165.3 MHz |
| Routing (router2) | 84,141 overused wires at iteration 1, 9,003 at iteration 14, falling by under 2% an iteration; stopped by hand |

```
Info: 	        TRELLIS_COMB:   54011/  83640    64%
Info: Max frequency for clock              '$glbnet$core_clk': 60.27 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock               '$glbnet$pin_clk': 61.52 MHz (FAIL at 125.00 MHz)
Info:     iter=14 wires=1280708 overused=9003 overuse=9098 archfail=NA
```

## Cause and fix

The netlist was smaller than the design. The host-side command registers of
`host_stub` had no driver in synthesis, so every register read-back, the
counters, the fail logger's read side and the comparator inputs were trimmed
as unobservable. A bring-up command link on the RGMII pins now drives the host
port in hardware (doc/units.rst, Bring-up command link), and the next run
keeps that logic (144 EBR instead of 140, the fail buffer among them).

Routing did not converge even at 64%. The cause is not yet found. The
estimated clock rates after placement are also far below target on
core_clk and pin_clk. No placement picture was kept.
