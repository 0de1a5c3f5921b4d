#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL:-$root/rtl/expander}"
lib="${LIB:-$root/rtl/lib}"
out="${OUT:-$root/build/expander/unit}"
seed="${1:-1}"
count="${2:-60}"

mkdir -p "$out"
python3 "$here/make_cases.py" --out "$out/cases" --seed "$seed" --random "$count"

sources=("$here/tb_expander.v" "$rtl/expander.v" "$rtl/expander_fetch.v" "$rtl/expander_generator.v"
         "$lib/link_queue.v" "$lib/link_credits.v" "$lib/sync_bits.v")
if [ "${REAL_RING:-0}" = 1 ]; then
    sources+=(-DREAL_RING "$here/ring_real.v" "$root/rtl/memory/prefetch_ring.v"
              "$root/rtl/lib/reset_sync.v" "$root/rtl/lib/sdp_ram_outreg.v"
              "$root/tb/prims/ecp5_ram_sim.v")
else
    sources+=("$here/ring_model.v")
fi

iverilog -g2005 -Wall -o "$out/tb_expander.vvp" "${sources[@]}"
vvp -n "$out/tb_expander.vvp" +cases="$out/cases" | tee "$out/result.txt"

grep -q "^[0-9]* passed, 0 failed$" "$out/result.txt"
