Run records
===========

One folder per full-size run that decided something, failed ones included.
Each has a short record, excerpts of the tools' reports and, where the
placement finished, a small picture of it (``placement.png``). Up to run
2026-12-20-c the picture shows cell density, drawn from nextpnr's placement
SVG. Later pictures are drawn by syn/placement_png.py from the design that
nextpnr writes, with each tile coloured by the unit that owns most of its
cells. Logs, netlists and bitstreams are not kept here.

| Run | Commit | Netlist | Outcome |
|---|---|---|---|
| 2026-12-20-a | work tree before the first commit of the top level | hierarchical synthesis, host logic present | router1 stalled, stopped by hand |
| 2026-12-20-b | work tree, units as of 16:00 | flattened synthesis, host-visible logic trimmed | router2 did not converge in 14 iterations, stopped by hand |
| 2026-12-20-c | b0abc11 | flattened synthesis with the bring-up link | placed on four seeds, router2 did not converge in about 40 minutes, stopped by hand |
| 2026-12-20-d | 0041221 | reset globals, registered expander write stage, no floorplan | three placer and router settings, none converged, stopped by hand; two logic-region floorplans that did not place |
| 2026-12-20-e | 608714e | block RAM floorplan | placed on four seeds with a fifth less wire, router2 stopped falling at about 8,000 overused wires |
