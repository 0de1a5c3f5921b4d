#!/usr/bin/env bash
# Top-level regression: every case in tests/cases plus the sweep, drift, jitter, reset and reference-loss runs.
set -u
cd "$(dirname "$0")/../.."
out=build/tb/regress
mkdir -p "$out"

# LONGEST FIRST
runs=(
    "full_rate --sweep"
    "smoke --sweep"
)
for case in tests/cases/*/case.pms; do
    runs+=("$(basename "$(dirname "$case")")")
done
runs+=(
    "full_rate --drift --stall"
    "dr02_prefill --drift --stall"
    "smoke --jitter 200"
    "full_rate --drift --jitter 200"
    "dr02_prefill --drift --stall --jitter 200"
    "dr02_prefill --early"
    "fails_overflow --reset core"
    "fails_overflow --reset pin"
    "fails_overflow --reset sram"
    "fails_overflow --reset ctl"
    "fails_overflow --reset rx"
    "fails_overflow --reset sram@after"
    "full_rate --reset core"
    "full_rate --reset pin"
    "full_rate --reset sram"
    "core_reset_release --reset core@120 --reset-removes release"
    "core_reset_release --reset core@150 --reset-removes drive"
    "core_reset_release --reset core@250 --reset-removes release"
    "core_reset_release --reset core@500 --reset-removes release"
    "fails_overflow --refloss"
    "fails_overflow --refloss --refloss-mode high"
    "fails_overflow --refloss --refloss-mode mid"
    "fails_overflow --refloss --refloss-mode half"
    "full_rate --refloss"
)
if [ "${1:-}" = --list ]; then
    printf '%s\n' "${runs[@]}"
    exit 0
fi

run_one() {
    local log="$out/$(echo "$1" | tr " /@" "___").log"
    if timeout "${2:-1200}" bash tb/top/run_case.sh $1 > "$log" 2>&1; then
        echo "PASS $1"
    else
        echo "FAIL $1 (log in $log)"
    fi
}

# The Icarus run is the longest and needs no Verilator model, so it starts
# ahead of the build. It took 765 s on a loaded machine and gets the
# simulator's own limit of 1800 s. A line-coverage regression (COVERAGE_DIR
# set) measures Verilator runs only and leaves it out.
icarus_runs=("smoke --icarus")
[ -n "${COVERAGE_DIR:-}" ] && icarus_runs=()
: > "$out/icarus_summary.txt"
for run in "${icarus_runs[@]}"; do
    run_one "$run" 1800 >> "$out/icarus_summary.txt"
done &
icarus_pid=$!

# The Verilator model is built once before the runs share it
if ! bash tb/top/run_case.sh smoke > "$out/build.log" 2>&1; then
    wait $icarus_pid
    echo "regress: build or first smoke run failed, see $out/build.log"
    echo "0 passed, $(( ${#runs[@]} + 1 )) failed"
    exit 1
fi

export out
export -f run_one
printf '%s\n' "${runs[@]}" | xargs -P "${JOBS:-8}" -I{} bash -c 'run_one "{}"' > "$out/runs_summary.txt"
wait $icarus_pid
runs+=("${icarus_runs[@]}")
sort "$out/runs_summary.txt" "$out/icarus_summary.txt" > "$out/summary.txt"

cat "$out/summary.txt"
passed=$(grep -c '^PASS' "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
missing=$(( ${#runs[@]} - passed - failed ))
echo "$passed passed, $((failed + missing)) failed"
[ "$failed" -eq 0 ] && [ "$missing" -eq 0 ]
