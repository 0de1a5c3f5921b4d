#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-merge_tree}
synth_flags=${SYNTH_FLAGS--nowidelut}
placer=${PLACER:-heap}
seeds=${SEEDS:-1 2 3}
out=build/tree/ooc/${RUN:-$top}
mkdir -p "$out"

# SYNTHESIS
yosys -q -l "$out/yosys.log" -p "script syn/ooc_tree.ys; hierarchy -top $top; \
    synth_ecp5 -top $top $synth_flags -json $out/$top.json; \
    tee -q -o $out/utilization.txt stat"

# PLACE AND ROUTE
pids=()
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json "$out/$top.json" --freq 120 --placer "$placer" --seed "$seed" \
        --report "$out/report_seed$seed.json" --log "$out/nextpnr_seed$seed.log" --quiet &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# SUMMARY
for seed in $seeds; do
    fmax=$(grep -o "Max frequency for clock.*" "$out/nextpnr_seed$seed.log" | tail -n 1)
    echo "seed $seed: ${fmax:-no timing report}"
done
exit $status
