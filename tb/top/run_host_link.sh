#!/bin/bash
# Host link cases on the whole design: tb_host_link with the host, SRAM and flash models.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/host_link
export PYTHONPATH=$root/model

runs=(
    "basic"
    "drops"
    "gap +rxc_ppm=100"
    "gap +rxc_ppm=-100"
    "dr09"
    "stale_duplicate"
    "sr1"
    "fail_reset_resend"
    "soft_reset_lost"
    "address_change"
    "address_change_reset"
    "rx_reset"
    "domain_resets"
    "flash"
    "flash_reset +cut_nibbles=200"
    "flash_reset +cut_nibbles=301"
    "reboot"
    "run_active"
    "overflow_confirm"
    "in_flight"
    "pattern_load_run"
    "reboot_run"
    "no_reference"
    "bad_value"
    "fallback_region"
    "image_checks"
    "not_owner"
    "take_over"
    "take_over_silence"
    "status_refused"
    "cancelled"
    "watchdog"
    "watchdog_off"
)
if [ "${1:-}" = --list ]; then
    printf '%s\n' "${runs[@]}"
    exit 0
fi
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# COVERAGE MODEL
# With COVERAGE_DIR set, the cases run on a line-coverage model in a folder of
# its own and each run writes its own .dat file into COVERAGE_DIR.
coverage=()
if [ -n "${COVERAGE_DIR:-}" ]; then
    mkdir -p "$COVERAGE_DIR"
    export COVERAGE_DIR=$(cd "$COVERAGE_DIR" && pwd)
    out=$out/coverage
    coverage=(--coverage-line)
fi
mkdir -p "$out"

# FAIL RECORDS FROM THE REFERENCE MODEL
if ! python3 -m pms.case build "$root/tests/cases/fails_overflow" -o "$out/fails_overflow" > "$out/model.log" 2>&1; then
    echo "FAIL host link: reference model build, see $out/model.log"
    exit 1
fi
if ! python3 -m pms.case build "$root/tests/cases/overflow_tail" -o "$out/overflow_tail" >> "$out/model.log" 2>&1; then
    echo "FAIL host link: reference model build, see $out/model.log"
    exit 1
fi

# SHORT STEPS
# The engine counts the silence before a take over and its watchdog in steps
# of 2^24 sram_clk cycles. Verilator 5.046 takes no defparam below the first
# level of the hierarchy, so the cases build the engine from a copy with
# 2^9-cycle steps (4.1 us). The copy keeps the name and line numbers of the
# original for messages and coverage.
step_bits=9
engine=$root/rtl/host/host_engine.v
{ echo "\`line 1 \"$engine\" 0"; sed -E "s/^( *parameter STEP_BITS *= *)24\b/\1$step_bits/" "$engine"; } > "$out/host_engine.new"
if ! grep -qE "^ *parameter STEP_BITS *= *$step_bits\b" "$out/host_engine.new"; then
    echo "FAIL host link: no parameter STEP_BITS = 24 in $engine"
    exit 1
fi
if cmp -s "$out/host_engine.new" "$out/host_engine.v"; then
    rm "$out/host_engine.new"
else
    mv "$out/host_engine.new" "$out/host_engine.v"
fi

# SIMULATOR BUILD
sources=("$root/tb/top/tb_host_link.v" "$root/tb/top/host_model.v" "$root/tb/top/zbt_sram_model.v"
         "$root/tb/top/qspi_flash_model.v" $(ls "$root"/rtl/*/*.v | grep -v /rtl/host/host_engine.v)
         "$out/host_engine.v")
prims=($(ls "$root"/tb/prims/*.v))
headers=("$root/tb/top/harness.vh")
binary=$out/obj/Vtb_host_link
echo "${sources[*]} ${headers[*]} ${prims[*]} ${DEFINES:-}" > "$out/sources.new"
if [ ! -x "$binary" ] || ! cmp -s "$out/sources.new" "$out/sources.txt" ||
   [ -n "$(find "${sources[@]}" "${headers[@]}" "${prims[@]}" -newer "$binary" 2>/dev/null)" ]; then
    if ! verilator --binary --timing "${coverage[@]}" -j "${BUILD_JOBS:-0}" --top-module tb_host_link --timescale 1ns/1ps \
            -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SYMRSVDWORD -I"$root/rtl/lib" -I"$root/tb/top" -DTB_STEP_BITS=$step_bits ${DEFINES:-} \
            --Mdir "$out/obj" -o Vtb_host_link "${sources[@]}" $(printf -- '-v %s ' "${prims[@]}") \
            > "$out/build.log" 2>&1; then
        echo "FAIL host link: Verilator build, see $out/build.log"
        exit 1
    fi
fi
mv "$out/sources.new" "$out/sources.txt"

# CASES
printf '%s\n' "${runs[@]}" | xargs -P "${JOBS:-6}" -I{} bash -c '
    set -- {}
    name=$1
    shift
    log="$0/$(echo "{}" | tr " /=+" "____").log"
    dat=
    if [ -n "${COVERAGE_DIR:-}" ]; then
        dat=$COVERAGE_DIR/$(basename "$log" .log).dat
        rm -f "$dat"
        set -- "$@" +verilator+coverage+file+"$dat"
    fi
    timeout 1800 "$0/obj/Vtb_host_link" +host_case=$name +case_dir="$0/fails_overflow" "$@" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "^TB $name PASS" "$log" && { [ -z "$dat" ] || [ -s "$dat" ]; }; then
        echo "PASS {}"
    else
        missing=
        if [ -n "$dat" ] && [ ! -s "$dat" ]; then
            missing=", no coverage file $dat"
        fi
        echo "FAIL {} (exit $code$missing, log in $log)"
        grep -m3 "^ERROR" "$log" | sed "s/^/    /"
    fi' "$out" > "$out/summary.txt"

cat "$out/summary.txt"
passed=$(grep -c '^PASS' "$out/summary.txt")
failed=$(( ${#runs[@]} - passed ))
echo "host link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
