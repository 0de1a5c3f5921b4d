#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl/pin}
seed=${2:-1}
out=$root/build/pin/sim
lib=$root/rtl/lib
prims=$root/tb/prims/ecp5_ram_sim.v
mkdir -p "$out"
status=0

run() {
    name=$1
    shift
    iverilog -g2005 -I"$lib" -o "$out/$name.vvp" "$root/tb/unit/pin/$name.v" "$@"
    (cd "$out" && vvp -n "$name.vvp" +seed="$seed") > "$out/$name.log" 2>&1 || true
    if grep -q "^PASS $name" "$out/$name.log"; then
        echo "PASS $name"
    else
        grep -E "^(FAIL|checks failed)" "$out/$name.log" | head -5
        echo "FAIL $name (log in $out/$name.log)"
        status=1
    fi
}

run tb_pin_timebase "$rtl/pin_timebase.v" "$lib/sync_bits.v"
run tb_fail_logger "$rtl/fail_logger.v" "$lib/sdp_ram_outreg.v" "$lib/sync_bits.v" "$prims"
run tb_match_unit "$rtl/match_unit.v" "$rtl/fail_logger.v" "$lib/sdp_ram_outreg.v" "$lib/sync_bits.v" "$prims"
run tb_pin_group "$rtl/pin_group.v" "$rtl/pin_resolver.v" "$rtl/pin_fifo.v" "$rtl/formatter.v" \
    "$rtl/fail_logger.v" \
    "$lib/sdp_ram_outreg.v" "$lib/sync_bits.v" "$lib/reset_sync.v" "$prims"

exit $status
