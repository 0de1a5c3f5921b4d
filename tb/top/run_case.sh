#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$root/build/tb}
export PYTHONPATH=$root/model

if [ $# -lt 1 ]; then
    echo "usage: $0 NAME [--drift] [--stall] [--early] [--trigger NS] [--sweep]" >&2
    echo "       [--reset core|pin|sram|ctl|rx[@TICK|@after]] [--reset-removes drive|release] [--refloss[@TICK]]" >&2
    echo "       [--refloss-mode low|high|mid|half] [--jitter PS] [--icarus|--netlist]" >&2
    exit 2
fi
name=$1
shift

plusargs=()
suffix=
sweep=0
simulator=verilator
while [ $# -gt 0 ]; do
    case $1 in
        --drift) plusargs+=(+drift); suffix+=.drift ;;
        --stall) plusargs+=(+stall); suffix+=.stall ;;
        --early) plusargs+=(+early_trigger); suffix+=.early ;;
        --trigger) shift; plusargs+=(+trigger_ns=$1); suffix+=.trigger$1 ;;
        --sweep) sweep=1 ;;
        --reset)
            shift
            domain=${1%@*}
            plusargs+=(+reset=$domain)
            if [ "$domain" != "$1" ]; then
                if [ "${1#*@}" = after ]; then
                    plusargs+=(+reset_tick=2147483647)
                else
                    plusargs+=(+reset_tick=${1#*@})
                fi
            fi
            suffix+=.reset-${1/@/-} ;;
        --reset-removes) shift; plusargs+=(+reset_removes=$1); suffix+=.removes-$1 ;;
        --refloss|--refloss@*)
            plusargs+=(+refloss)
            if [ "$1" != --refloss ]; then
                plusargs+=(+refloss_tick=${1#*@})
            fi
            suffix+=.refloss ;;
        --refloss-mode) shift; plusargs+=(+refloss_mode=$1); suffix+=.$1 ;;
        --jitter) shift; plusargs+=(+jitter_ps=$1); suffix+=.jitter$1 ;;
        --icarus) simulator=icarus; suffix+=.icarus ;;
        --netlist) simulator=netlist; suffix+=.netlist ;;
        *) echo "$0: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

# REFERENCE MODEL
# A NAME with a slash is a case folder outside tests/cases.
case $name in
    */*) source_dir=$(cd "$name" && pwd); name=$(basename "$source_dir") ;;
    *) source_dir=$root/tests/cases/$name ;;
esac
# Every variant builds its own copy of the case, because the regression runs
# the variants of one case side by side.
base=$build/$name$suffix
[ $sweep -eq 1 ] && base=$base.sweep
if [ ! -f "$source_dir/case.pms" ]; then
    echo "FAIL $name: no $source_dir/case.pms" >&2
    exit 1
fi
python3 -m pms.case build "$source_dir" -o "$base" || { echo "FAIL $name: model build" >&2; exit 1; }

# SIMULATOR BUILD
# With COVERAGE_DIR set, the Verilator runs use the line-coverage model and
# each simulation writes its own .dat file into that folder.
target=$simulator
binary=$build/obj/Vtb_top
[ $simulator = netlist ] && binary=$build/obj_netlist/Vtb_top
if [ -n "${COVERAGE_DIR:-}" ] && [ $simulator = verilator ]; then
    target=coverage
    binary=$build/obj_cov/Vtb_top
fi
make -s -f "$root/tb/top/Makefile" BUILD="$build" $target || { echo "FAIL $name: $target build" >&2; exit 1; }

simulate() {
    local out=$1
    shift
    local coverage=
    [ $target = coverage ] && coverage=$COVERAGE_DIR/$(basename "$out").dat
    rm -f "$out"/observed_*.txt "$out"/tb_result.txt
    if [ $simulator = icarus ]; then
        timeout 1800 vvp -n "$build/icarus/tb_top.vvp" +case="$out" "$@" > "$out/sim.log" 2>&1
    elif [ $simulator = netlist ]; then
        timeout 5400 "$binary" +case="$out" "$@" > "$out/sim.log" 2>&1
    elif [ -n "$coverage" ]; then
        rm -f "$coverage"
        timeout 900 "$binary" +case="$out" +verilator+coverage+file+"$coverage" "$@" > "$out/sim.log" 2>&1
    else
        timeout 900 "$binary" +case="$out" "$@" > "$out/sim.log" 2>&1
    fi
    local status=$?
    grep -E "^(ERROR|TB |note|trigger|result|observed|drive|reference|soft|reset|after|disruption)" "$out/sim.log"
    local verdict=0
    if [ $status -ne 0 ]; then
        echo "FAIL $out: simulator exit status $status" >&2
        verdict=1
    fi
    if [ "$(cat "$out/tb_result.txt" 2>/dev/null)" != pass ]; then
        echo "FAIL $out: testbench checks" >&2
        verdict=1
    fi
    if [ -n "$coverage" ] && [ ! -s "$coverage" ]; then
        echo "FAIL $out: no coverage file $coverage" >&2
        verdict=1
    fi
    python3 -m pms.case compare "$out" || verdict=1
    return $verdict
}

# SINGLE RUN
if [ $sweep -eq 0 ]; then
    simulate "$base" "${plusargs[@]}"
    exit $?
fi

# TRIGGER SWEEP
result=0
reference=
for trigger in -23 -10 0 10 15; do
    out=$base$trigger
    mkdir -p "$out"
    cp "$base"/{sram.hex,regs.txt,dut.txt,run.txt,expect_edges.txt,expect_fails.txt,expect_status.txt} "$out"/
    simulate "$out" "${plusargs[@]}" +trigger_ns=$trigger || result=1
    if [ -z "$reference" ]; then
        reference=$out/observed_edges.txt
    elif ! cmp -s "$reference" "$out/observed_edges.txt"; then
        echo "FAIL $out: edges differ from the run with the trigger at -23 ns" >&2
        result=1
    fi
done
exit $result
