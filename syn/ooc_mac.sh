#!/bin/sh
# Usage: ooc_mac.sh [seed ...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/mac/ooc
mkdir -p "$out"
cd "$out"

rtl="$root/rtl/lib/reset_sync.v $root/rtl/lib/sync_bits.v $root/rtl/lib/sdp_ram.v \
     $root/rtl/host/rgmii_rx.v $root/rtl/host/mac_rx.v $root/rtl/host/mac_tx.v $root/rtl/host/rgmii_tx.v"
prims="$root/tb/prims/ecp5_io_sim.v $root/tb/prims/ecp5_delay_sim.v"

# LINT
# rgmii_rx is also linted with its input delay cells in.
for unit in rgmii_rx mac_rx mac_tx rgmii_tx; do
    verilator --lint-only -Wall --quiet --timing --timescale 1ns/1ps -I"$root/rtl/lib" \
        $prims $rtl --top-module $unit
done
verilator --lint-only -Wall --quiet --timing --timescale 1ns/1ps -I"$root/rtl/lib" \
    $prims $rtl --top-module rgmii_rx -GDELAY_STEPS=40

# UTILIZATION BY UNIT
for unit in rgmii_rx mac_rx mac_tx rgmii_tx; do
    yosys -q -p "read_verilog -I$root/rtl/lib $rtl; \
        synth_ecp5 -nowidelut -top $unit; tee -q -o ${unit}_stat.txt stat"
done

# HARNESS SYNTHESIS
yosys -q -l synth.log -p "read_verilog -I$root/rtl/lib $rtl $root/syn/ooc_mac_wrap.v; \
    synth_ecp5 -nowidelut -top ooc_mac_wrap -json ooc_mac.json; tee -q -o ooc_mac_stat.txt stat"

# CONSTRAINTS
# The RGMII pads take their sites and I/O standard from the board pin plan.
{
    cat "$root/syn/ooc_mac.lpf"
    echo
    echo "# RGMII"
    grep -E '^(LOCATE COMP|IOBUF PORT) "rgmii_' "$root/syn/pms_top.lpf"
} > ooc_mac.lpf

if [ "$(grep -c '^LOCATE COMP "rgmii_' ooc_mac.lpf)" -ne 12 ]; then
    echo "the pin plan does not place all 12 RGMII pads"
    exit 1
fi

# PLACE AND ROUTE
seeds=${*:-"1 2 3"}
jobs=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json ooc_mac.json \
        --lpf ooc_mac.lpf --seed "$seed" --sdf "routed_seed$seed.sdf" \
        --report "report_seed$seed.json" --detailed-timing-report \
        --log "pnr_seed$seed.log" > /dev/null 2>&1 &
    jobs="$jobs $!"
done

status=0
for job in $jobs; do
    wait "$job" || status=1
done

# SUMMARY
for seed in $seeds; do
    echo "seed $seed"
    grep -h "Max frequency for clock" "pnr_seed$seed.log" | tail -2
    python3 "$root/syn/check_hold.py" "report_seed$seed.json" --log "pnr_seed$seed.log" > "hold_seed$seed.txt" || status=1
    tail -n 3 "hold_seed$seed.txt"
    python3 "$root/syn/check_crossings.py" "report_seed$seed.json" > "crossings_seed$seed.txt" || status=1
    tail -n 2 "crossings_seed$seed.txt"
    python3 "$root/syn/rgmii_delays.py" "routed_seed$seed.sdf" || status=1
done
exit $status
