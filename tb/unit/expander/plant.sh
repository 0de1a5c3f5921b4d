#!/usr/bin/env bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$root/build/expander/plant"
mkdir -p "$out"

# plant NAME FILE OLD NEW [OLD NEW ...]
plant() {
    local name="$1" file="$2"
    shift 2
    local copy="$out/$name"
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/expander/*.v "$root"/rtl/lib/link_queue.v "$root"/rtl/lib/link_credits.v \
        "$root"/rtl/lib/sync_bits.v "$copy/rtl/"
    python3 - "$copy/rtl/$file" "$@" <<'EOF' || return 2
import sys
path = sys.argv[1]
pairs = sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit("fault line not found once in " + path)
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
    if RTL="$copy/rtl" LIB="$copy/rtl" OUT="$copy" "$here/run.sh" 1 20 > "$copy/log" 2>&1; then
        echo "MISSED $name"
        return 1
    fi
    # A copy that does not build proves nothing.
    if ! grep -q '^FAIL' "$copy/log"; then
        echo "BROKEN $name: no failing case, see $copy/log"
        return 1
    fi
    echo "caught $name: $(grep -c '^FAIL' "$copy/log") failing cases, first $(grep -m1 '^FAIL' "$copy/log")"
}

# FAULTS

# Each fault goes into its own copy of the RTL, and the testbench must fail on every one.
status=0

# Guarantee taken from the decode cursor, the fault of DR-01.
plant guarantee_from_cursor expander.v \
    "write_guarantee <= guarantee_tight ? write_event[47:0] : head_time_last;" \
    "write_guarantee <= cursor;" || status=1

# I2C data and clock edges at the half period instead of two quarters.
plant i2c_two_quarters expander_generator.v \
    "wire        two_quarters = protocol == I2C;" \
    "wire        two_quarters = 1'b0;" || status=1

# No per-group order check.
plant no_order_check expander.v \
    "wire order_error = last_seen[event_group] & (event_time < last_time[event_group]);" \
    "wire order_error = 1'b0;" || status=1

# Mark taken in the same cycle as a pop.
plant mark_with_pop expander_fetch.v \
    "taken_hold   <= bad_opcode | is_loop | is_end | (pass_end & more_passes);" \
    "taken_hold   <= bad_opcode | is_end | (pass_end & more_passes);" || status=1

# Generator's last-event flag one event late for vectors.
plant vector_last_late expander_generator.v \
    "wire last_on_emit = kind == K_VEC ? remaining == 4'd2 :" \
    "wire last_on_emit = kind == K_VEC ? remaining == 4'd3 :" || status=1

# A vector event's pin number taken from the command now in the generator, not the one picked.
plant vector_group_late expander_generator.v \
    "            pick_vec_group   <= fields[27:26];" \
    "            pick_vec_group   <= cmd_fields[27:26];" || status=1

# The write pointer stays while the queue holds a command, so the next command overwrites it.
plant queue_drops_second expander.v \
    "            if (command_push)
                store_write <= store_write + 2'd1;" \
    "            if (command_push & !queue_first_valid)
                store_write <= store_write + 2'd1;" || status=1

# Coarse horizon test one step too generous.
plant horizon_off_by_one expander.v \
    "check_clear       <= event_time[47:30] < horizon[47:30];" \
    "check_clear       <= event_time[47:30] <= horizon[47:30];" || status=1

# Full flag registered twice, so three events reach a group after its flag rises.
plant full_flag_late expander.v \
    "reg  [3:0]  full_seen;" \
    "reg  [3:0]  full_seen; reg [3:0] full_early;" \
    "        if (core_rst)
            full_seen <= 4'b1111;
        else
            full_seen <= ev_full;" \
    "        if (core_rst) begin
            full_seen <= 4'b1111; full_early <= 4'b1111;
        end else begin
            full_early <= ev_full; full_seen <= full_early;
        end" || status=1

# Arm keeps the last run's guarantee.
plant arm_keeps_guarantee expander.v \
    "        else if (arm | clear_registers)
            write_guarantee <= 48'd0;" \
    "        else if (arm)
            write_guarantee <= 48'd0;" || status=1

# Arm leaves the last run's guarantee in the write register for one edge.
plant arm_keeps_write_guarantee expander.v \
    "        else if (arm | clear_registers)
            write_guarantee <= 48'd0;" \
    "        else if (clear_registers)
            write_guarantee <= 48'd0;" || status=1

# Nine credits at the sender of each link.
plant nine_credits link_credits.v \
    "localparam [ADDR_WIDTH:0] CREDITS = 1 << ADDR_WIDTH;" \
    "localparam [ADDR_WIDTH:0] CREDITS = (1 << ADDR_WIDTH) + 1;" || status=1

# A credit goes back on the edge where its word leaves the head, not one edge later.
plant credit_on_take_edge link_queue.v \
    "    output reg              credit_return
);" \
    "    output wire             credit_return
);
    reg credit_late;
    assign credit_return = out_take & out_valid;" \
    "            credit_return <= out_take & out_valid;" \
    "            credit_late <= out_take & out_valid;" \
    "            out_data      <= {WIDTH{1'b0}};
            credit_return <= 1'b0;
        end else if (clear) begin" \
    "            out_data      <= {WIDTH{1'b0}};
            credit_late <= 1'b0;
        end else if (clear) begin" \
    "            out_data      <= out_data & ~CLEAR_MASK;
            credit_return <= 1'b0;
        end else begin" \
    "            out_data      <= out_data & ~CLEAR_MASK;
            credit_late <= 1'b0;
        end else begin" || status=1

# A credit goes back when its word moves from the RAM to the head.
plant credit_on_load link_queue.v \
    "            credit_return <= out_take & out_valid;" \
    "            credit_return <= load;" || status=1

# The generator emits without a credit.
plant generator_ignores_credits expander.v \
    "wire        generate_enable = go & event_room;" \
    "wire        generate_enable = go;" || status=1

# The fetch pops without a credit.
plant fetch_ignores_credits expander_fetch.v \
    "ring_valid & word_room &" \
    "ring_valid &" || status=1

# Arm leaves the event queue as it was.
plant event_queue_kept_on_arm expander.v \
    ") event_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm)," \
    ") event_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (1'b0)," || status=1

# Arm leaves the decode queue as it was.
plant decode_queue_kept_on_arm expander.v \
    ") decode_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm)," \
    ") decode_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (1'b0)," || status=1

# Arm does not restore the event credits.
plant event_credits_kept_on_arm expander.v \
    ") event_credits (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm)," \
    ") event_credits (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (1'b0)," || status=1

# Arm does not restore the word credits.
plant word_credits_kept_on_arm expander_fetch.v \
    "        .clear         (arm),
        .spend         (ring_pop)," \
    "        .clear         (1'b0),
        .spend         (ring_pop)," || status=1

# Arm empties a link queue but leaves its head word, which the expander registers then load.
plant queue_head_kept_on_arm link_queue.v \
    "            out_data      <= out_data & ~CLEAR_MASK;
            credit_return <= 1'b0;
        end else begin" \
    "            credit_return <= 1'b0;
        end else begin" || status=1

# A command without events, such as a wait, also enters the guarantee queue.
plant wait_in_guarantee_queue expander.v \
    "            if (generator_take)
                pending_write <= pending_write + 4'd1;" \
    "            if (command_advance & command_count == 4'd0)
                pending_write <= pending_write + 4'd1;" || status=1

# MATCH LOOPS

# The free entry of the guarantee queue reads S_j instead of S_j + R during a wait, the fault of DR-05.
plant wait_publishes_s expander.v \
    "        pending_time[pending_write] <= cursor;" \
    "        pending_time[pending_write] <= cursor - (match_wait ? {32'd0, match_delay} : 48'd0);" || status=1

# The request tick is taken after the flagged wait's step.
plant request_tick_after_step expander.v \
    "            request_low  <= cursor[31:0];" \
    "            request_low  <= cursor[31:0] + {16'd0, match_delay};" || status=1

# Every compare asks for a record, not only the last.
plant record_on_every_compare expander.v \
    "            match_record <= match_last & !word[25];" \
    "            match_record <= !word[25];" || status=1

# Low and high codes swapped.
plant codes_swapped expander.v \
    "{word[3*pin+1] | word[3*pin], word[3*pin+2] & !word[3*pin]}" \
    "{word[3*pin+2] & !word[3*pin], word[3*pin+1] | word[3*pin]}" || status=1

# The compare count runs on from the last MATCH.
plant count_not_restarted expander.v \
    "            match_count <= match_started ? match_count + 24'd1 : 24'd0;" \
    "            match_count <= match_count + 24'd1;" || status=1

# Only the low eight bits of the count meet MLIMIT.
plant limit_low_bits expander.v \
    "    wire match_last   = match_count == match_limit;" \
    "    wire match_last   = match_count[7:0] == match_limit[7:0];" || status=1

# A miss with retries left ends the MATCH as if it had matched.
plant miss_goes_on expander.v \
    "            match_done    <= result_take & (match_hit | (match_last & !word[25]));" \
    "            match_done    <= result_take & (match_hit | !word[25]);" || status=1

# The request leaves without waiting for the horizon.
plant request_ignores_horizon expander.v \
    "    wire request_send = request_held & go & ({request_high, request_low[31:16]} < horizon[47:16]);" \
    "    wire request_send = request_held & go;" || status=1

# A result is taken while no compare is out.
plant result_without_request expander.v \
    "    wire result_take = (answer_sync != answer_seen) & match_sent & go;" \
    "    wire result_take = (answer_sync != answer_seen) & (match_sent | match_wait) & go;" || status=1

# The request toggle is cleared by the core reset.
plant request_toggle_reset expander.v \
    "        if (request_send)
            match_request <= !match_request;" \
    "        if (request_send | core_rst)
            match_request <= !match_request & !core_rst;" || status=1

# quiet rises a cycle before the guarantee shows S_j + R.
plant quiet_early expander.v \
    "(check_valid & !check_near & !main_valid) | wait_settled[1]);" \
    "(check_valid & !check_near & !main_valid) | wait_settled[0]);" || status=1

# quiet never covers a wait.
plant quiet_without_wait expander.v \
    "(check_valid & !check_near & !main_valid) | wait_settled[1]);" \
    "(check_valid & !check_near & !main_valid));" || status=1

# A timeout with bit 25 set neither stops the expander nor sets its flag.
plant timeout_not_stopped expander.v \
    "    assign match_stop = match_expired & go;" \
    "    assign match_stop = 1'b0;" || status=1

# An abort does not stop a request that the register holds.
plant abort_sends_held_request expander.v \
    "    wire request_send = request_held & go & ({request_high, request_low[31:16]} < horizon[47:16]);" \
    "    wire request_send = request_held & ({request_high, request_low[31:16]} < horizon[47:16]);" || status=1

# A result that comes after an abort is still acted on.
plant result_after_abort expander.v \
    "    wire result_take = (answer_sync != answer_seen) & match_sent & go;" \
    "    wire result_take = (answer_sync != answer_seen) & match_sent;" \
    "    assign match_stop = match_expired & go;" \
    "    assign match_stop = match_expired;" || status=1

# The flagged wait does not move the cursor, so the guarantee stays at S_j.
plant wait_without_step expander.v \
    "            word_step = {12'd0, match_delay};" \
    "            word_step = 28'd0;" || status=1

# done rises whenever the command path is empty, a wait included.
plant done_without_end expander.v \
    "            done  <= end_seen & !command_valid & !queue_first_valid & pending_empty;" \
    "            done  <= !command_valid & !queue_first_valid & pending_empty;" || status=1

# SET of MLIMIT also writes PERIOD, as with a two-bit select.
plant mlimit_writes_period expander.v \
    "            if (clear_registers | (set_write & word[26:24] == 3'd0))" \
    "            if (clear_registers | (set_write & word[25:24] == 2'd0))" || status=1

# MATCH codes 1 to 3 and 7 pass the field check.
plant match_codes_unchecked expander_fetch.v \
    "(is_match & (match_code_bad | !match_compares));" \
    "(is_match & !match_compares);" || status=1

exit $status
