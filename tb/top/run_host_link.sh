#!/bin/bash
# Host link cases on the whole design: tb_host_link with the host, SRAM and flash models.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/host_link
export PYTHONPATH=$root/model

runs=(
    "field_upgrade"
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
prims=($(ls "$root"/tb/prims/*.v))
headers=("$root/tb/top/harness.vh")

build_model() {
    local dir=$1 rtl=$2 flags=$3
    shift 3
    local binary=$dir/obj/Vtb_host_link
    mkdir -p "$dir"
    echo "$* ${headers[*]} ${prims[*]} ${DEFINES:-}" > "$dir/sources.new"
    if [ ! -x "$binary" ] || ! cmp -s "$dir/sources.new" "$dir/sources.txt" ||
       [ -n "$(find "$@" "${headers[@]}" "${prims[@]}" -newer "$binary" 2>/dev/null)" ]; then
        if ! verilator --binary --timing $flags -j "${BUILD_JOBS:-0}" --top-module tb_host_link --timescale 1ns/1ps \
                -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SYMRSVDWORD -I"$rtl/lib" -I"$root/tb/top" -DTB_STEP_BITS=$step_bits ${DEFINES:-} \
                --Mdir "$dir/obj" -o Vtb_host_link "$@" $(printf -- '-v %s ' "${prims[@]}") \
                > "$dir/build.log" 2>&1; then
            echo "FAIL host link: Verilator build, see $dir/build.log"
            return 1
        fi
    fi
    mv "$dir/sources.new" "$dir/sources.txt"
}

sources=("$root/tb/top/tb_host_link.v" "$root/tb/top/host_model.v" "$root/tb/top/zbt_sram_model.v"
         "$root/tb/top/qspi_flash_model.v" $(ls "$root"/rtl/*/*.v | grep -v /rtl/host/host_engine.v)
         "$out/host_engine.v")
build_model "$out" "$root/rtl" "${coverage[*]}" "${sources[@]}" || exit 1

# RELEASE 1.0
# The write half of field_upgrade runs on the RTL of release 1.0, extracted
# from its commit into the build folder. That engine has no steps to shorten,
# and its model is built without coverage, which measures the upgrade only.
# A copy of the tree outside the repository, as the planted-fault script
# makes, names the repository in HOST_LINK_REPOSITORY.
release_dir=$out/release_1.0
repository=${HOST_LINK_REPOSITORY:-$root}
if printf '%s\n' "${runs[@]}" | grep -q '^field_upgrade\b'; then
    release=$(awk '$1 == "commit" { print $2 }' "$repository/syn/fallback_image.txt")
    if ! commit=$(git -C "$repository" rev-parse -q --verify "$release^{commit}"); then
        echo "FAIL host link: release 1.0 commit '$release' of syn/fallback_image.txt is not in $repository"
        exit 1
    fi
    if [ "$(cat "$release_dir/commit" 2>/dev/null)" != "$commit" ]; then
        rm -rf "$release_dir/rtl" "$release_dir/commit"
        mkdir -p "$release_dir"
        if ! git -C "$repository" archive -o "$release_dir/rtl.tar" "$commit" rtl || ! tar -xf "$release_dir/rtl.tar" -C "$release_dir"; then
            echo "FAIL host link: RTL of $commit not extracted into $release_dir"
            exit 1
        fi
        echo "$commit" > "$release_dir/commit"
    fi
    release_sources=("$root/tb/top/tb_host_link.v" "$root/tb/top/host_model.v" "$root/tb/top/zbt_sram_model.v"
                     "$root/tb/top/qspi_flash_model.v" $(ls "$release_dir"/rtl/*/*.v))
    build_model "$release_dir" "$release_dir/rtl" "" "${release_sources[@]}" || exit 1
fi

# CASES
run_one() {
    local run=$1 name dat= code missing=
    set -- $run
    name=$1
    shift
    local log=$out/$(echo "$run" | tr " /=+" "____").log
    if [ -n "${COVERAGE_DIR:-}" ]; then
        dat=$COVERAGE_DIR/$(basename "$log" .log).dat
        rm -f "$dat"
    fi
    if [ "$name" = field_upgrade ]; then
        # Release 1.0 writes the upgrade, then the upgrade starts from its flash
        rm -f "$out/field_upgrade.flash" "$out/field_upgrade.link"
        timeout 1800 "$release_dir/obj/Vtb_host_link" +host_case=field_upgrade_write +timeout_us=5000 \
            +flash_dump="$out/field_upgrade.flash" +link_dump="$out/field_upgrade.link" "$@" > "$log" 2>&1
        code=$?
        name=field_upgrade_write
        if [ $code -eq 0 ] && grep -q "^TB $name PASS" "$log"; then
            name=field_upgrade_boot
            timeout 1800 "$out/obj/Vtb_host_link" +host_case=$name +flash_load="$out/field_upgrade.flash" \
                +link_load="$out/field_upgrade.link" "$@" ${dat:++verilator+coverage+file+$dat} >> "$log" 2>&1
            code=$?
        fi
    else
        timeout 1800 "$out/obj/Vtb_host_link" +host_case=$name +case_dir="$out/fails_overflow" "$@" \
            ${dat:++verilator+coverage+file+$dat} > "$log" 2>&1
        code=$?
    fi
    if [ $code -eq 0 ] && grep -q "^TB $name PASS" "$log" && { [ -z "$dat" ] || [ -s "$dat" ]; }; then
        echo "PASS $run"
    else
        if [ -n "$dat" ] && [ ! -s "$dat" ]; then
            missing=", no coverage file $dat"
        fi
        echo "FAIL $run (exit $code$missing, log in $log)"
        grep -m3 "^ERROR" "$log" | sed "s/^/    /"
    fi
}

export out release_dir
export -f run_one
printf '%s\n' "${runs[@]}" | xargs -P "${JOBS:-6}" -I{} bash -c 'run_one "{}"' > "$out/summary.txt"

cat "$out/summary.txt"
passed=$(grep -c '^PASS' "$out/summary.txt")
failed=$(( ${#runs[@]} - passed ))
echo "host link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
