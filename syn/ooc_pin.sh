#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/pin/ooc
mkdir -p "$out"
cd "$out"

rtl="$root/rtl/lib/reset_sync.v $root/rtl/lib/sync_bits.v $root/rtl/lib/sdp_ram_outreg.v \
     $root/rtl/pin/pin_timebase.v $root/rtl/pin/pin_group.v $root/rtl/pin/pin_resolver.v \
     $root/rtl/pin/pin_fifo.v $root/rtl/pin/formatter.v $root/rtl/pin/fail_logger.v"

# LINT
# The block RAM model stands in for the DP16KD here only. Synthesis takes the
# primitive from the Yosys cell library.
model=$root/tb/prims/ecp5_ram_sim.v
verilator --lint-only -Wall --quiet -I"$root/rtl/lib" $rtl $model --top-module pin_group
verilator --lint-only -Wall --quiet -I"$root/rtl/lib" $rtl $model --top-module pin_timebase
verilator --lint-only -Wall --quiet -I"$root/rtl/lib" $rtl $model --top-module fail_logger

# UTILIZATION BY UNIT
for unit in pin_group pin_timebase fail_logger; do
    yosys -q -p "read_verilog -I$root/rtl/lib $rtl; \
        synth_ecp5 -nowidelut -top $unit; tee -o ${unit}_stat.txt stat"
done

# HARNESS SYNTHESIS
yosys -q -l synth.log -p "read_verilog -I$root/rtl/lib $rtl $root/syn/ooc_pin_wrap.v; \
    synth_ecp5 -nowidelut -top ooc_pin_wrap -json ooc_pin.json; tee -o ooc_pin_stat.txt stat"

# PLACE AND ROUTE
seeds=${*:-"1 2 3"}
jobs=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json ooc_pin.json \
        --lpf "$root/syn/ooc_pin.lpf" --seed "$seed" \
        --report "report_seed$seed.json" --log "pnr_seed$seed.log" > /dev/null 2>&1 &
    jobs="$jobs $!"
done

status=0
for job in $jobs; do
    wait "$job" || status=1
done

for seed in $seeds; do
    echo "seed $seed"
    grep -h "Max frequency for clock" "pnr_seed$seed.log" | tail -3
done
exit $status
