#!/bin/sh
set -u
lpf=syn/pms_top.lpf
record=syn/fallback_image.txt
out=build/pins_selftest
mkdir -p $out
status=0

# expect CASE OUTCOME TEXT ARGS: run the pin check on ARGS, compare with pass
# or fail, and for a failure require TEXT in its output
expect() {
    name=$1
    want=$2
    text=$3
    shift 3
    if python3 syn/check_pins.py "$@" > $out/$name.check 2>&1; then got=pass; else got=fail; fi
    verdict=ok
    [ "$got" = "$want" ] || verdict=WRONG
    [ -z "$text" ] || grep -qF -- "$text" $out/$name.check || verdict="WRONG, no '$text'"
    [ "$verdict" = ok ] || status=1
    printf '%-18s expected %-4s got %-4s %s\n' "$name" "$want" "$got" "$verdict"
}

# CHANGED CONSTRAINTS
sed 's/^LOCATE COMP "ref_in" SITE "C2";/LOCATE COMP "ref_in" SITE "C1";/' $lpf > $out/moved.lpf
sed 's/^IOBUF PORT "sram_addr\[13\]" IO_TYPE=LVCMOS25;/IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33;/' $lpf > $out/standard.lpf
grep -v '^LOCATE COMP "led\[1\]"' $lpf > $out/removed.lpf
grep -v '^IOBUF PORT "programn_out"' $lpf > $out/no_standard.lpf
{ cat $lpf; echo 'LOCATE COMP "spare" SITE "C1";'; } > $out/added.lpf
{ cat $lpf; echo 'LOCATE COMP "ref_in" SITE "C2";'; } > $out/twice.lpf
{ cat $lpf; echo 'SYSCONFIG CONFIG_IOVOLTAGE=3.3;'; } > $out/sysconfig.lpf
sed 's/^LOCATE COMP "trig_in" SITE "C4";/LOCATE COMP "trig_in" "C4";/' $lpf > $out/garbled.lpf
{ cat $lpf; printf 'LOCATE COMP "ref_in" SITE "C2"\n'; } > $out/unfinished.lpf

# Attributes that may differ: frequencies, other IOBUF settings, comments, order
sed -e 's/^FREQUENCY NET "core_clk" 90.0 MHZ;/FREQUENCY NET "core_clk" 95.0 MHZ;/' \
    -e 's/^IOBUF PORT "slot_id\[0\]" IO_TYPE=LVCMOS33;/IOBUF PORT "slot_id[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;/' \
    -e 's/^# BOARD$/# BOARD AND STATUS/' $lpf | sort -r > $out/tuned.lpf

# RECORDS
sed 's/^commit .*/commit 0000000000000000000000000000000000000000/' $record > $out/unknown_commit.txt
sed '/^commit /d' $record > $out/no_commit.txt
{ cat $record; echo 'commit'; } > $out/garbled_record.txt
empty=$(mktemp -d)

# OUTCOMES
expect clean pass ""
expect moved fail 'ref_in: site C2 in release 1.0, C1 here' --lpf $out/moved.lpf
expect standard fail 'sram_addr[13]: I/O standard LVCMOS25 in release 1.0, LVCMOS33 here' --lpf $out/standard.lpf
expect removed fail 'led[1]: site P24 of release 1.0 is gone' --lpf $out/removed.lpf
expect no_standard fail 'programn_out: I/O standard LVCMOS33 of release 1.0 is gone' --lpf $out/no_standard.lpf
expect added fail 'spare: site C1 added' --lpf $out/added.lpf
expect twice fail 'ref_in is located twice' --lpf $out/twice.lpf
expect sysconfig fail 'statement not understood: SYSCONFIG' --lpf $out/sysconfig.lpf
expect garbled fail 'not understood: LOCATE COMP "trig_in" "C4"' --lpf $out/garbled.lpf
expect unfinished fail 'no semicolon after' --lpf $out/unfinished.lpf
expect tuned pass "" --lpf $out/tuned.lpf
expect missing_lpf fail 'No such file' --lpf $out/missing.lpf
expect unknown_commit fail '(0000000) cannot be read' --record $out/unknown_commit.txt
expect no_commit fail 'no commit of 40 hex digits' --record $out/no_commit.txt
expect garbled_record fail 'line not understood' --record $out/garbled_record.txt
expect missing_record fail 'No such file' --record $out/missing.txt
expect no_repository fail 'not a git repository' --repo "$empty"
python=$(python3 -c "import sys; print(sys.executable)")
if PATH=/nonexistent "$python" syn/check_pins.py > $out/no_git.check 2>&1; then got=pass; else got=fail; fi
verdict=ok
[ "$got" = fail ] && grep -qF 'git is not installed' $out/no_git.check || { verdict=WRONG; status=1; }
printf '%-18s expected %-4s got %-4s %s\n' no_git fail "$got" "$verdict"
rmdir "$empty"

exit $status
