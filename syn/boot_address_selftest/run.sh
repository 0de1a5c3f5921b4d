#!/bin/sh
set -u
out=build/boot_address_selftest
mkdir -p $out
status=0

# expect CASE OUTCOME TEXT ARGS: run the boot address check on ARGS, compare
# with pass or fail, and for a failure require TEXT in its output
expect() {
    name=$1
    want=$2
    text=$3
    shift 3
    if python3 syn/check_boot_address.py "$@" > $out/$name.check 2>&1; then got=pass; else got=fail; fi
    verdict=ok
    [ "$got" = "$want" ] || verdict=WRONG
    [ -z "$text" ] || grep -qF -- "$text" $out/$name.check || verdict="WRONG, no '$text'"
    [ "$verdict" = ok ] || status=1
    printf '%-16s expected %-4s got %-4s %s\n' "$name" "$want" "$got" "$verdict"
}

# PLACE AND ROUTE
# The one-flop design of the LVDS check, here with single-ended pins
{
    echo 'LOCATE COMP "clk" SITE "W2";'
    echo 'IOBUF PORT "clk" IO_TYPE=LVCMOS33;'
    echo 'LOCATE COMP "trig_in" SITE "C4";'
    echo 'IOBUF PORT "trig_in" IO_TYPE=LVCMOS33;'
    echo 'LOCATE COMP "sample_out" SITE "B13";'
    echo 'IOBUF PORT "sample_out" IO_TYPE=LVCMOS25;'
} > $out/flop.lpf
rm -f $out/flop.config
yosys -q -l $out/yosys.log -p "read_verilog syn/lvds_selftest/flop.v; synth_ecp5 -top flop -json $out/flop.json" \
    || { echo "synthesis failed"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $out/flop.json --lpf $out/flop.lpf \
    --textcfg $out/flop.config -l $out/nextpnr.log -q > /dev/null 2>&1 || { echo "place and route failed"; exit 1; }

# PACKING
ecppack --compress --bootaddr 0x400000 --input $out/flop.config --bit $out/second_slot.bit || exit 1
ecppack --compress --bootaddr 0 --input $out/flop.config --bit $out/first_slot.bit || exit 1
ecppack --compress --input $out/flop.config --bit $out/single.bit || exit 1
head -c 100000 $out/first_slot.bit > $out/cut.bit

# OUTCOMES
expect second_slot pass "" $out/second_slot.bit 0x400000
expect first_slot pass "" $out/first_slot.bit 0
expect wrong_address fail "boot address 0x400000, multi-boot on" $out/second_slot.bit 0
expect other_address fail "boot address 0x000000, multi-boot on" $out/first_slot.bit 0x400000
expect single fail "multi-boot off" $out/single.bit 0
expect cut fail "ecpunpack failed" $out/cut.bit 0
expect missing fail "ecpunpack failed" $out/missing.bit 0
expect not_a_bitstream fail "ecpunpack failed" $out/flop.config 0
python=$(python3 -c "import sys; print(sys.executable)")
if PATH=/nonexistent "$python" syn/check_boot_address.py $out/first_slot.bit 0 > $out/no_tool.check 2>&1; then
    got=pass
else
    got=fail
fi
verdict=ok
[ "$got" = fail ] && grep -qF 'ecpunpack is not installed' $out/no_tool.check || { verdict=WRONG; status=1; }
printf '%-16s expected %-4s got %-4s %s\n' no_tool fail "$got" "$verdict"

exit $status
