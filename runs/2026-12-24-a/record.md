# Field upgrade with the match unit's part selects, at be7b5cb

`make full` from a clean clone at be7b5cb: the RTL of run 2026-12-23-d
(f2ee2e0) with the match unit taking the expanders' held request fields
through three registered part selects of four expanders each (Pin path,
Match unit). It started at 01:33 beside placement trials, CI, the rate runs
and unit simulations, so its router times are those of a loaded machine.
The placement trials below came first, on the netlist of f2ee2e0, and chose
the change.

## Placement trials

Seed 3, placement only, static placer, judged by syn/routing_demand.py:

| Placement | Netlist | Placed wire | 90th percentile | 99th percentile | core_clk | pin_clk | sram_clk |
|---|---|---|---|---|---|---|---|
| release 1.0 | 12d587a | 649,635 | 114.1 | 150.9 | 74.5 MHz | 92.2 MHz | 88.5 MHz |
| upgrade as run 2026-12-23-d | f2ee2e0 | 707,817 | 122.0 | 160.5 | 63.4 | 71.5 | 83.5 |
| match unit region x 52-76, y 50-66 | f2ee2e0 | 735,018 | 126.2 | 167.2 | 72.5 | 84.0 | 82.8 |
| match unit region x 46-80, y 84-94 | f2ee2e0 | strict legaliser stopped after about 25 minutes | | | | | |
| fail logger blocks in row 22, x 22-28 | f2ee2e0 | 745,353 | 125.4 | 156.2 | 69.3 | 86.2 | 102.1 |
| fail logger blocks in row 22, x 75-82 | f2ee2e0 | 722,244 | 124.4 | 154.0 | 66.3 | 72.3 | 88.2 |
| fail logger blocks in row 22, x 87-93 | f2ee2e0 | 741,540 | 127.6 | 157.5 | 58.5 | 73.1 | 96.5 |
| part selects (this run) | be7b5cb | 693,515 | 119.2 | 150.6 | 73.8 | 73.1 | 98.4 |

In the hottest tiles of the upgrade, x 48 to 84 and y 48 to 62, the demand
rose from 116.3 to 139.4 against release 1.0, and the match request gave
most of it: the expanders' nets into their held fields (`cursor` alone
from 1,513 to 4,435), `match_tick`, `match_codes` and the unit's twelve-way
select. With the part selects the block falls to 129.8, `match_tick` and
`match_codes` there from 4,904 to 1,215, and the 99th percentile of the
whole die is back at release 1.0's. Neither a region nor moving the fail
logger helped; both added wire.

## Use and placement

The design packs into 67,576 TRELLIS_COMB (80.8%) and 64,558 flip-flops,
140 and 169 more than run 2026-12-23-d.

| Seed | Placed wire | Run -d | Release 1.0 | 90th percentile demand | core_clk estimate | pin_clk estimate | sram_clk estimate |
|---|---|---|---|---|---|---|---|
| 1 | 696,280 | 717,236 | 640,430 | 120.8 | 69.3 MHz | 67.9 MHz | 96.0 MHz |
| 2 | 712,047 | 709,853 | 650,284 | 121.8 | 65.9 | 71.5 | 97.2 |
| 3 | 693,515 | 707,817 | 649,635 | 119.2 | 73.8 | 73.1 | 98.4 |
| 4 | 706,818 | 715,666 | 647,955 | 121.0 | 67.0 | 70.6 | 89.0 |

The demand figures come from placement-only runs of the same netlist and
flags, whose wire equals the run's on every seed.

## Routing

Arcs still to route, from router1's progress lines:

| Router1 time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run -d, seeds 1 to 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| about 1,300 s | 169,638 | 179,293 | 136,671 | 163,037 | 167,607 to 181,521 | 98,855 to 145,590 |
| about 3,500 s | 114,077 | 131,376 | 70,805 | 119,823 | 109,150 to 122,653 | 47,567 to 55,626 |
| about 5,000 s | 99,337 | 118,446 | 58,422 | 103,015 | 91,870 to 108,311 | 25,175 to 33,839 |
| about 7,000 s | 85,190 | 99,049 | 43,293 | 95,216 | 74,890 to 75,837 (seeds 2 and 4) | 6,724 to 12,845 |

Router progress follows the placement's demand: seed 3, the one seed with
a 90th percentile below 120, has about half the arcs left of the others up
to 5,000 s, and the other three route no faster than run -d. Between
about 7,000 and 9,700 s seed 3 removed about 5,100 arcs per 1,000 s and
the others 2,800 to 4,100. At those rates, which only fall towards the
end, seed 3 needs at least another 1.6 hours and the others 5 to 9 hours,
against release 1.0, whose seed 3, at 114.1, routed in 2.6 to 3.8 hours
in all. Four more placements of the same netlist on seeds 5 to 8 gave
90th percentiles of 120.1 to 123.0 and 703,180 to 714,938 of wire, so
seed 3's lower demand is not what the netlist usually gets, and picking
seeds would not make a release run finish.

At 05:00, after about 11,000 s of router1, seeds 1 to 4 still had 72,005,
82,373, 24,722 and 82,797 arcs left. Seed 3 then removed about 4,300 arcs
per 1,000 s. The run goes on after the commit that records it and ends with
the session, so it has no routed figures.

## What limits it

Against release 1.0's seed 3 the placed wire of seed 3 is 6.7% higher
(691,436 against 647,759 by syn/wire_breakdown.py). By net group the trees'
own nets grow by 14,955, the expanders' links to other units by 13,220 (the
match request among them), the top level's nets by 9,825 (the match unit
among them) and the pin groups' by 8,702, while the register block's fall by
8,396. The part selects moved the hottest tiles back to where release 1.0
had them, so what remains is spread over the die: 1.0% more logic cells and
3.5% more flip-flops, mostly the expanders' match registers (130 per
expander) and the match unit (542), leave less
room around every unit. The expanders' event and guarantee links to the
four trees, `ev_data` and the tree FIFOs' guarantee registers, are the
largest share of the hottest tiles as in release 1.0 (about 27%), and those
links are the architecture's.

Two more placement trials, on seeds 2 and 3, took back the shared conflict
incrementer of f2ee2e0: 707 more TRELLIS_COMB and 722,487 to 723,722 of
wire, with 90th percentiles of 122.3 and 122.9. The incrementer stays.

## Report excerpts

Seed 3, nextpnr log, after packing, at the end of placement and in router1:

```
Info: 	          TRELLIS_FF:   64558/  83640    77%
Info: 	        TRELLIS_COMB:   67576/  83640    80%
Info:   at iteration #33: temp = 0.000000, timing cost = 3953, wirelen = 693515
Info:    1450000 |   600074     843080 |  518   482 |     24154|      14.74   11049.82|
```

The picture is seed 3's placement, from the placement-only run whose wire
equals the run's.

## What went unchecked

No seed routed, so no clock, hold, crossing, settling or I/O register check
ran on the whole design, and the new part registers' crossing row, the
snapshot select from `select_q` and the shared conflict counter still have
no routed figure. The demand figures are estimates from half-perimeter
boxes, not the router's own congestion. The trials ran on seed 3 alone
except where the table names other seeds. The fail logger's registered
capture flag (66b7333) came after this run and was not placed at full
size.
