#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=build/coverage
limit=90
mapfile -t runs < <(bash tb/top/regress.sh --list)
mapfile -t host_runs < <(bash tb/top/run_host_link.sh --list)

# RUNS
# Four simulations at most run at a time, because the machine is shared, so
# the host link cases start only once the regression runs have ended.
# A sweep run simulates its five trigger points one after the other. The
# regression builds the coverage model itself.
if [ "${1:-}" != --report ]; then
    rm -rf "$out"
    mkdir -p "$out/dat/tb_top" "$out/dat/tb_host_link"
    COVERAGE_DIR=$root/$out/dat/tb_top JOBS=4 bash tb/top/regress.sh > "$out/regress.txt" 2>&1
    regress_status=$?
    cat "$out/regress.txt"

    COVERAGE_DIR=$root/$out/dat/tb_host_link JOBS=4 bash tb/top/run_host_link.sh > "$out/host_link.txt" 2>&1
    host_status=$?
    cat "$out/host_link.txt"
    host_passed=$(grep -c '^PASS' "$out/host_link.txt")

    failed=0
    if [ $regress_status -ne 0 ]; then
        echo "coverage: the regression failed"
        failed=1
    fi
    if [ $host_status -ne 0 ] || [ "$host_passed" -ne ${#host_runs[@]} ]; then
        echo "coverage: $host_passed of ${#host_runs[@]} host link runs passed"
        failed=1
    fi
    [ $failed -eq 0 ] || exit 1
fi

# COVERAGE FILE COUNT
expected=0
for run in "${runs[@]}"; do
    case " $run " in
        *" --sweep "*) expected=$((expected + 5)) ;;
        *) expected=$((expected + 1)) ;;
    esac
done
for entry in "tb_top $expected" "tb_host_link ${#host_runs[@]}"; do
    set -- $entry
    found=$(find "$out/dat/$1" -name '*.dat' 2>/dev/null | wc -l)
    if [ "$found" -ne $2 ]; then
        echo "coverage: $found coverage files in $out/dat/$1, expected $2"
        exit 1
    fi
done

# MERGE
# verilator_coverage reads a file of any other content as empty
bad=$(grep -L '^# SystemC::Coverage-3' "$out"/dat/*/*.dat)
if [ -n "$bad" ]; then
    echo "coverage: not a coverage file: $bad"
    exit 1
fi

rm -rf "$out/annotated"
verilator_coverage --write "$out/merged.dat" "$out"/dat/*/*.dat || { echo "coverage: merge failed"; exit 1; }
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" || { echo "coverage: lcov export failed"; exit 1; }
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" ||
    { echo "coverage: annotation failed"; exit 1; }

# RTL LINE COUNT
# A line is covered when any instance executed it. Files without a procedural
# line have no coverage point and are listed apart.
awk -v root="$root/" -v uncovered="$out/uncovered.txt" '
    /^SF:/ { file = substr($0, 4); sub("^" root, "", file); keep = file ~ /^rtl\// }
    keep && /^DA:/ {
        split(substr($0, 4), field, ",")
        lines[file]++
        if (field[2] > 0) hit[file]++
        else missed[file] = missed[file] " " field[1]
    }
    END {
        printf "" > uncovered
        for (file in lines) {
            printf "%-36s %5d of %5d lines  %6.2f%%\n", file, hit[file], lines[file], 100 * hit[file] / lines[file] | "sort"
            if (file in missed) printf "%s:%s\n", file, missed[file] > uncovered
            total += lines[file]
            covered += hit[file]
        }
        close("sort")
        if (total == 0) exit 1
        printf "%-36s %5d of %5d lines  %6.2f%%\n", "rtl total", covered, total, 100 * covered / total
    }' "$out/merged.info" > "$out/summary.txt" || { echo "coverage: no RTL lines in $out/merged.info"; exit 1; }
for file in $(find rtl -name '*.v' -o -name '*.vh' | sort); do
    grep -q "^$file " "$out/summary.txt" || echo "$file has no coverage point" >> "$out/summary.txt"
done
cat "$out/summary.txt"
echo "uncovered lines in $out/uncovered.txt, annotated sources in $out/annotated"

total=$(awk '$1 == "rtl" && $2 == "total" { print $3, $5 }' "$out/summary.txt")
[ -n "$total" ] || { echo "coverage: no total in $out/summary.txt"; exit 1; }
set -- $total
if [ $(( $1 * 100 )) -lt $(( $2 * limit )) ]; then
    echo "coverage: RTL line coverage below $limit%"
    exit 1
fi
