#!/usr/bin/env bash
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="$root/rtl/expander"
sources="$rtl/expander.v $rtl/expander_fetch.v $rtl/expander_generator.v"
sources="$sources $root/rtl/lib/link_queue.v $root/rtl/lib/link_credits.v $root/rtl/lib/sync_bits.v"
top=expander
out="$root/build/expander/ooc"

# RING=1 places the expander with its prefetch ring, so that the ring's read
# port and the fetch unit are timed together.
if [ "${RING:-0}" = 1 ]; then
    sources="$sources $root/rtl/memory/prefetch_ring.v"
    sources="$sources $root/rtl/lib/sdp_ram_outreg.v $root/syn/ooc_expander_ring.v"
    top=ooc_expander_ring
    out="$root/build/expander/ooc_ring"
fi
mkdir -p "$out"

# SYNTHESIS

# Without a delay target abc9 maps for least depth and duplicates logic. DELAY_PS=0 leaves it out.
delay="${DELAY_PS:-0}"
target=""
[ "$delay" = 0 ] || target="scratchpad -set abc9.D $delay"

yosys -q -l "$out/yosys.log" -p "
    read_verilog -I $root/rtl/lib $sources
    $target
    synth_ecp5 -top $top -json $out/expander.json
    tee -q -o $out/utilization.txt stat
" || exit 1

# PLACE AND ROUTE, THREE SEEDS AT A TIME

placer="${PLACER:-heap}"
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3)

pids=()
for seed in "${seeds[@]}"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json "$out/expander.json" --freq 120 --placer "$placer" --seed "$seed" \
        --report "$out/report_${placer}_$seed.json" \
        -l "$out/pnr_${placer}_$seed.log" > /dev/null 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -eq 3 ]; then
        wait "${pids[0]}"
        pids=("${pids[@]:1}")
    fi
done
wait

# SUMMARY

status=0
for seed in "${seeds[@]}"; do
    log="$out/pnr_${placer}_$seed.log"
    line=$(grep "Max frequency for clock 'core_clk'" "$log" | tail -1)
    fmax=$(echo "$line" | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
    luts=$(grep "Total LUT4s" "$log" | head -1 | awk '{print $4}')
    ffs=$(grep "Total DFFs" "$log" | head -1 | awk '{print $4}')
    case "$line" in
        *PASS*) verdict=pass ;;
        *)      verdict=FAIL; status=1 ;;
    esac
    echo "placer $placer seed $seed: ${fmax:-none} MHz ($verdict), LUT4 $luts, FF $ffs"
done
exit $status
