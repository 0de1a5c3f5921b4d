#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/ebr_check
model=${1:-$root/tb/netlist/ecp5_ebr_sim.v}     # a copy with a planted fault can stand in
cells=$out/netlist_cells/ecp5_cells.v
mkdir -p "$out"

# SYNTHESIS
yosys -q -l "$out/yosys.log" -p "read_verilog -I $root/rtl/lib $root/rtl/lib/sdp_ram.v $root/rtl/lib/sdp_ram_outreg.v \
    $root/tb/netlist/ebr/ebr_set.v; synth_ecp5 -top ebr_set -nowidelut; rename ebr_set ebr_set_netlist; \
    write_verilog -noattr $out/ebr_set_netlist.v"

# CELL MODELS
make -s -f "$root/tb/top/Makefile" BUILD="$out" "$cells"

# SIMULATION
iverilog -g2012 -o "$out/tb_ebr.vvp" -s tb_ebr -I"$root/rtl/lib" "$root/tb/netlist/ebr/tb_ebr.v" \
    "$root/tb/netlist/ebr/ebr_set.v" "$out/ebr_set_netlist.v" "$root/rtl/lib/sdp_ram.v" \
    "$root/rtl/lib/sdp_ram_outreg.v" -l "$model" -l "$cells"
vvp -n "$out/tb_ebr.vvp" | tee "$out/run.log" | grep -v 'finish called'
grep -q '^PASS' "$out/run.log"
