#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tb/unit/host/flash_model
out=$root/build/flash_model
mkdir -p "$out"
status=0

verdict() {
    local name=$1 log=$2
    if grep -q '^PASS$' "$log"; then
        echo "PASS $name"
    else
        grep -E '^FAIL' "$log" | head -5
        echo "FAIL $name (log in $log)"
        status=1
    fi
}

# MODEL IN BOTH SIMULATORS
iverilog -g2012 -Wall -o "$out/tb.vvp" -s tb_qspi_flash_model \
    "$here/tb_qspi_flash_model.v" "$root/tb/top/qspi_flash_model.v" > "$out/icarus_build.log" 2>&1 \
    && vvp -n "$out/tb.vvp" +dump="$out/icarus_dump.txt" +bad_load="$out/icarus_bad.txt" > "$out/icarus.log" 2>&1
verdict "flash model, Icarus" "$out/icarus.log"

verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_qspi_flash_model \
    --timescale 1ns/1ps --Mdir "$out/obj" -o Vtb "$here/tb_qspi_flash_model.v" "$root/tb/top/qspi_flash_model.v" \
    > "$out/verilator_build.log" 2>&1 \
    && "$out/obj/Vtb" +dump="$out/verilator_dump.txt" +bad_load="$out/verilator_bad.txt" > "$out/verilator.log" 2>&1
verdict "flash model, Verilator" "$out/verilator.log"

# PLANTED FAULTS
# Each copy of the model carries one fault that the testbench must catch.
plant() {
    local name=$1 expression=$2
    local copy=$out/plant_$name.v
    sed -e "$expression" "$root/tb/top/qspi_flash_model.v" > "$copy"
    if cmp -s "$copy" "$root/tb/top/qspi_flash_model.v"; then
        echo "FAIL plant $name: not planted"
        status=1
        return
    fi
    iverilog -g2012 -o "$out/plant_$name.vvp" -s tb_qspi_flash_model "$here/tb_qspi_flash_model.v" "$copy" \
        && vvp -n "$out/plant_$name.vvp" +dump="$out/plant_$name.dump" +bad_load="$out/plant_$name.bad" \
            > "$out/plant_$name.log" 2>&1
    if grep -q '^PASS$' "$out/plant_$name.log"; then
        echo "MISSED plant $name"
        status=1
    else
        echo "CAUGHT plant $name: $(grep -m1 '^FAIL' "$out/plant_$name.log")"
    fi
}

plant no_page_wrap 's/(address\[7:0\] + page_bytes) % 256/(address[7:0] + page_bytes) % 512/g'
plant overwrite 's/^\( *\)pool\[program_slot \* SECTOR_BYTES + {operation_address\[11:8\], program_index\[7:0\]}\] &$/\1/'
plant no_busy_check 's/if (busy \&\& command != COMMAND_READ_STATUS)/if (1'"'"'b0)/'
plant latch_kept 's/^        write_enable = 1'"'"'b0;$//'
plant dump_shifted 's/$fdisplay(file, "%h %h", sector \* SECTOR_BYTES + offset,/$fdisplay(file, "%h %h", sector * SECTOR_BYTES + offset + 1,/'

exit $status
