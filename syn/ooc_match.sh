#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/match/ooc
mkdir -p "$out"
cd "$out"

rtl="$root/rtl/lib/reset_sync.v $root/rtl/lib/sync_bits.v $root/rtl/lib/sdp_ram_outreg.v \
     $root/rtl/pin/match_unit.v $root/rtl/pin/fail_logger.v"

# LINT
model=$root/tb/prims/ecp5_ram_sim.v
verilator --lint-only -Wall --quiet -I"$root/rtl/lib" $rtl $model --top-module match_unit

# UTILIZATION
# The match unit alone, and the fail logger as it is and as release 1.0 had
# it, whose difference is the record path's share inside the logger.
yosys -q -p "read_verilog -I$root/rtl/lib $rtl; synth_ecp5 -nowidelut -top match_unit; tee -o match_unit_stat.txt stat"
yosys -q -p "read_verilog -I$root/rtl/lib $rtl; synth_ecp5 -nowidelut -top fail_logger; tee -o fail_logger_stat.txt stat"
git -C "$root" show 12d587a:rtl/pin/fail_logger.v > fail_logger_release.v
yosys -q -p "read_verilog -I$root/rtl/lib $root/rtl/lib/sync_bits.v $root/rtl/lib/sdp_ram_outreg.v fail_logger_release.v; \
    synth_ecp5 -nowidelut -top fail_logger; tee -o fail_logger_release_stat.txt stat"

# HARNESS SYNTHESIS
yosys -q -l synth.log -p "read_verilog -I$root/rtl/lib $rtl $root/syn/ooc_match_wrap.v; \
    synth_ecp5 -nowidelut -top ooc_match_wrap -json ooc_match.json; tee -o ooc_match_stat.txt stat"

# PLACE AND ROUTE
seeds=${*:-"1"}
jobs=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json ooc_match.json \
        --lpf "$root/syn/ooc_pin.lpf" --seed "$seed" \
        --report "report_seed$seed.json" --detailed-timing-report --log "pnr_seed$seed.log" > /dev/null 2>&1 &
    jobs="$jobs $!"
done

status=0
for job in $jobs; do
    wait "$job" || status=1
done

for seed in $seeds; do
    echo "seed $seed"
    grep -h "Max frequency for clock" "pnr_seed$seed.log" | tail -3
done

# CROSSINGS
# The match unit's and fail logger's rows of the crossing note, taken from
# doc/crossings.rst, must name registers of this netlist and meet their
# bounds on every seed. Three changed copies must fail: the request fields'
# bound below their routed figure, the request synchronizer renamed, and the
# answer rows left out.
python3 - "$root/doc/crossings.rst" "$out" <<'TABLE'
import sys
doc, out = sys.argv[1], sys.argv[2]
rows = open(doc).read().split("   * - ")
names = ("match request", "``match_answer``", "``match_hit``", "fail logger", "fail buffer RAM")
keep = [row.rstrip() + "\n" for row in rows if row.startswith(names)]
head = ".. list-table:: Match unit harness\n   :header-rows: 1\n\n"
header = "".join("   * - " + cell + "\n" if i == 0 else "     - " + cell + "\n" for i, cell in
                 enumerate(["Crossing", "From", "Source", "To", "First stage", "Kind", "Bound (ns)", "Reason"]))
table = head + header + "".join("   * - " + row for row in keep)
open(out + "/crossings.rst", "w").write(table)
fields = [row for row in keep if row.startswith("match request fields")][0]
open(out + "/low_bound.rst", "w").write(table.replace(fields, fields.replace("     - 8.0\n", "     - 1.0\n")))
open(out + "/renamed.rst", "w").write(table.replace("u_match_unit.request_sync.meta", "u_match_unit.request_meta"))
answers = [row for row in keep if row.startswith(("``match_answer``", "``match_hit``"))]
left_out = table
for row in answers:
    left_out = left_out.replace("   * - " + row, "")
open(out + "/left_out.rst", "w").write(left_out)
TABLE

for seed in $seeds; do
    for table in crossings low_bound renamed left_out; do
        if python3 "$root/syn/check_crossings.py" "report_seed$seed.json" --doc "$table.rst" > "crossings_${table}_seed$seed.txt"; then
            verdict=pass
        else
            verdict=fail
        fi
        if [ "$table" = crossings ]; then want=pass; else want=fail; fi
        [ "$verdict" = "$want" ] || status=1
        echo "crossings $table seed $seed: $verdict, expected $want"
    done
done
exit $status
