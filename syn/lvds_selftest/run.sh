#!/bin/sh
# Builds an LVDS input flop on a left-edge ball and on a top and a bottom ball.
# Only the left-edge ball may give a bitstream.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lvds_selftest
mkdir -p "$out"
cd "$out"

yosys -q -p "read_verilog $root/syn/lvds_selftest/flop.v; synth_ecp5 -top flop -json flop.json" || exit 1

status=0
for case in C4:pass A2:fail AA22:fail; do
    ball=${case%:*}
    expected=${case#*:}
    {
        echo 'LOCATE COMP "clk" SITE "W2";'
        echo 'IOBUF PORT "clk" IO_TYPE=LVCMOS33;'
        echo "LOCATE COMP \"trig_in\" SITE \"$ball\";"
        echo 'IOBUF PORT "trig_in" IO_TYPE=LVDS;'
        echo 'LOCATE COMP "sample_out" SITE "B13";'
        echo 'IOBUF PORT "sample_out" IO_TYPE=LVCMOS25;'
    } > "flop_$ball.lpf"

    rm -f "flop_$ball.config" "flop_$ball.bit"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json flop.json --lpf "flop_$ball.lpf" \
        --textcfg "flop_$ball.config" -l "flop_$ball.log" -q > /dev/null 2>&1
    built=fail
    if [ -s "flop_$ball.config" ] && ecppack --input "flop_$ball.config" --bit "flop_$ball.bit" \
        >> "flop_$ball.log" 2>&1; then
        built=pass
    fi

    # a missing tool or a crash must not pass as an expected refusal
    if [ "$expected" = fail ] && ! grep -q -E "must be output|cannot set INPUT_LVDS" "flop_$ball.log"; then
        built=crash
    fi

    if [ "$built" = "$expected" ]; then
        echo "lvds selftest: $ball $built as expected"
    else
        echo "lvds selftest: FAIL $ball gave $built, expected $expected (log in $out/flop_$ball.log)"
        status=1
    fi
done
exit $status
