#!/bin/bash
set -u

cd "$(dirname "$0")/.."
out=build/formal
mkdir -p "$out"
status=0

# check NAME SOURCE DEADLOCK EXPECT
# EXPECT is empty for a model that must pass, or text that its error report must contain
check() {
    local name=$1 source=$2 deadlock=$3 expect=$4
    local log=$out/$name.log

    if ! rumur --threads "${MODEL_THREADS:-0}" --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" > "$log" 2>&1 \
       || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
        echo "FAIL  $name: does not build, see $log"
        status=1
        return
    fi

    timeout 300 "$out/$name" > "$log" 2>&1
    local code=$?
    local summary
    summary=$(grep -E "states, .* rules fired in" "$log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ $code -eq 124 ]; then
        echo "FAIL  $name: no result within 5 minutes"
        status=1
    elif [ -z "$expect" ]; then
        if [ $code -eq 0 ] && grep -q "No error found" "$log"; then
            echo "PASS  $name: $summary"
        else
            echo "FAIL  $name: $(grep -m1 -E 'Assertion failed|deadlock|violated|error' "$log")"
            status=1
        fi
    else
        if [ $code -ne 0 ] && grep -qE -- "$expect" "$log"; then
            echo "CAUGHT $name: $expect ($summary)"
        else
            echo "MISSED $name: expected '$expect', see $log"
            status=1
        fi
    fi
}

# variant NAME SOURCE DEADLOCK EXPECT SED-EXPRESSION
# A copy of a model with its constants changed, a planted fault when EXPECT is set
variant() {
    sed -e "$5" "$2" > "$out/$1.m"
    if cmp -s "$2" "$out/$1.m"; then
        echo "FAIL  $1: constants not changed"
        status=1
        return
    fi
    check "$1" "$out/$1.m" "$3" "$4"
}

fault() {
    variant "$@"
}

# The pipeline model gives expander 0 two events and expander 1 one. The
# mirror run swaps them, and the fill run gives expander 0 four events back to
# back and expander 1 none, so that one tree FIFO fills.
MIRROR='s/^  LEFT_EVENTS : 2;/  LEFT_EVENTS : 1;/; s/^  RIGHT_EVENTS : 1;/  RIGHT_EVENTS : 2;/'
FILL='s/^  LEFT_EVENTS : 2;/  LEFT_EVENTS : 4;/; s/^  RIGHT_EVENTS : 1;/  RIGHT_EVENTS : 0;/; s/^  BACK_TO_BACK : false;/  BACK_TO_BACK : true;/'
# With one retry a match fits only at tick 0. Without retries it may also
# follow other commands.
SINGLE='s/^  MATCH_LIMIT : 1;/  MATCH_LIMIT : 0;/'
# Two retries need times 0 to 6. Expander 0 starts with a MATCH and each side
# has two commands, so that both compare at 0, 2 and 4. The abort run sets bit
# 25 on every MATCH, the retries run on none.
RETRIES='s/^  LAST_TICK : 4;/  LAST_TICK : 6;/; s/^  MATCH_LIMIT : 1;/  MATCH_LIMIT : 2;/; s/^  MATCH_FIRST : false;/  MATCH_FIRST : true;/; s/^  RIGHT_EVENTS : 1;/  RIGHT_EVENTS : 2;/'
ABORT="$RETRIES; s/^  ABORT_ON_TIMEOUT : false;/  ABORT_ON_TIMEOUT : true;/"

# MODELS
check order_messages formal/order_messages.m stuck ""
check order_pipeline formal/order_pipeline.m stuck ""
variant order_pipeline_mirror formal/order_pipeline.m stuck "" "$MIRROR"
variant order_pipeline_fill formal/order_pipeline.m stuck "" "$FILL"
variant order_pipeline_single formal/order_pipeline.m stuck "" "$SINGLE"
variant order_pipeline_retries formal/order_pipeline.m stuck "" "$RETRIES"
variant order_pipeline_abort formal/order_pipeline.m stuck "" "$ABORT"
check host_link formal/host_link.m off ""
check host_owner formal/host_owner.m off ""

# PLANTED FAULTS
fault messages_right_ties formal/order_messages.m stuck "ideal merged order" \
    's/^  RIGHT_WINS_TIES : false;/  RIGHT_WINS_TIES : true;/'
fault messages_cursor_guarantee formal/order_messages.m stuck "published guarantee" \
    's/^  CURSOR_GUARANTEE : false;/  CURSOR_GUARANTEE : true;/'
fault pipeline_cursor_guarantee formal/order_pipeline.m stuck "published guarantee" \
    's/^  CURSOR_GUARANTEE : false;/  CURSOR_GUARANTEE : true;/'
fault pipeline_match_at_strobe formal/order_pipeline.m stuck "deadlock" \
    's/^  MATCH_PUBLISH_STROBE_TIME : false;/  MATCH_PUBLISH_STROBE_TIME : true;/'
fault pipeline_match_r_round_trip formal/order_pipeline.m stuck "deadlock" \
    's/^  MATCH_R : 2;/  MATCH_R : 1;/'
fault pipeline_result_to_lower formal/order_pipeline.m stuck "match result|deadlock" \
    's/^  RESULT_TO_LOWER : false;/  RESULT_TO_LOWER : true;/'
fault pipeline_retry_same_tick formal/order_pipeline.m stuck "compare request after pin time" \
    's/^  RETRY_SAME_TICK : false;/  RETRY_SAME_TICK : true;/'
fault pipeline_result_kept formal/order_pipeline.m stuck "second compare while one is pending|not waiting" \
    's/^  RESULT_KEPT : false;/  RESULT_KEPT : true;/'
fault pipeline_match_at_resume formal/order_pipeline.m stuck "match result of another compare" \
    's/^  MATCH_AT_RESUME : false;/  MATCH_AT_RESUME : true;/'
fault pipeline_one_compare_per_tick formal/order_pipeline.m stuck "compare request passed by pin time" \
    's/^  ONE_COMPARE_PER_TICK : false;/  ONE_COMPARE_PER_TICK : true;/'
fault pipeline_guarantee_without_output formal/order_pipeline.m stuck "tick already written|late event at the pin FIFO" \
    's/^  GUARANTEE_WITHOUT_OUTPUT : false;/  GUARANTEE_WITHOUT_OUTPUT : true;/'
# Three events never hold more than three ticks, so the pin FIFO can only
# overflow in the fill run
fault pipeline_almost_full_late formal/order_pipeline.m stuck "pin FIFO overflow" \
    "$FILL; s/^  ALMOST_FULL : PIN_DEPTH - 2;/  ALMOST_FULL : PIN_DEPTH - 1;/"
fault pipeline_tree_full_late formal/order_pipeline.m stuck "tree FIFO overflow" \
    "$FILL; s/^  FULL_LEVEL : DEPTH - 2;/  FULL_LEVEL : DEPTH - 1;/"
fault pipeline_retry_publish_start formal/order_pipeline.m stuck "guarantee below the resume point" \
    "$RETRIES; s/^  RETRY_PUBLISH_START : false;/  RETRY_PUBLISH_START : true;/"
fault pipeline_retries_same_tick formal/order_pipeline.m stuck "compare request after pin time" \
    "$RETRIES; s/^  RETRY_SAME_TICK : false;/  RETRY_SAME_TICK : true;/"
fault pipeline_extra_retry formal/order_pipeline.m stuck "compare beyond the retry limit" \
    "$RETRIES; s/^  EXTRA_RETRY : false;/  EXTRA_RETRY : true;/"
fault pipeline_record_every_miss formal/order_pipeline.m stuck "record without a timeout" \
    "$RETRIES; s/^  RECORD_EVERY_MISS : false;/  RECORD_EVERY_MISS : true;/"
fault pipeline_record_one_per_tick formal/order_pipeline.m stuck "match-timeout record lost" \
    "$RETRIES; s/^  RECORD_ONE_PER_TICK : false;/  RECORD_ONE_PER_TICK : true;/"
fault pipeline_abort_takes_word formal/order_pipeline.m stuck "written after the match timeout" \
    "$ABORT; s/^  ABORT_TAKES_WORD : false;/  ABORT_TAKES_WORD : true;/"
fault pipeline_abort_ignored_at_write formal/order_pipeline.m stuck "written after the abort" \
    "$ABORT; s/^  ABORT_IGNORED_AT_WRITE : false;/  ABORT_IGNORED_AT_WRITE : true;/"
fault host_replay_last_only formal/host_link.m off "executed a request" \
    's/^  REPLAY_CHECK_LAST_ONLY : false;/  REPLAY_CHECK_LAST_ONLY : true;/'
fault host_no_session formal/host_link.m off "executed a request" \
    's/^  IGNORE_SESSION : false;/  IGNORE_SESSION : true;/'
fault host_free_on_send formal/host_link.m off "fail record lost" \
    's/^  FREE_ON_SEND : false;/  FREE_ON_SEND : true;/'
fault host_sequence_wrap formal/host_link.m off "executed a request" \
    's/^  SEQUENCE_MOD : 5;/  SEQUENCE_MOD : 2;/'
fault host_free_on_reset formal/host_link.m off "fail record lost" \
    's/^  FREE_ON_RESET : false;/  FREE_ON_RESET : true;/'
fault host_freed_count_reset formal/host_link.m off "fail record lost" \
    's/^  FREED_COUNT_RESET : false;/  FREED_COUNT_RESET : true;/'
fault host_reissue_any formal/host_link.m off "not harmless executed twice" \
    's/^  REISSUE_ANY : false;/  REISSUE_ANY : true;/'
fault host_reset_before_response formal/host_link.m off "soft reset answered with OK\" not hit" \
    's/^  RESET_BEFORE_RESPONSE : false;/  RESET_BEFORE_RESPONSE : true;/'
fault host_next_before_reset formal/host_link.m off "before the soft reset took effect" \
    's/^  NEXT_BEFORE_RESET : false;/  NEXT_BEFORE_RESET : true;/'
fault host_single_address formal/host_link.m off "accepts the address the host sends to" \
    's/^  SINGLE_ADDRESS : false;/  SINGLE_ADDRESS : true;/'
fault host_previous_from_current formal/host_link.m off "accepts the address the host sends to" \
    's/^  PREVIOUS_FROM_CURRENT : false;/  PREVIOUS_FROM_CURRENT : true;/'
fault host_previous_cleared_by_reset formal/host_link.m off "accepts the address the host sends to" \
    's/^  PREVIOUS_CLEARED_BY_RESET : false;/  PREVIOUS_CLEARED_BY_RESET : true;/'
fault host_refuse_from_current formal/host_link.m off "host completes every operation\" violated" \
    's/^  REFUSE_FROM_CURRENT : false;/  REFUSE_FROM_CURRENT : true;/'

fault owner_not_checked formal/host_owner.m off "fail record lost" \
    's/^  NO_OWNER_CHECK : false;/  NO_OWNER_CHECK : true;/'
fault owner_take_over_confirms formal/host_owner.m off "fail record lost" \
    's/^  TAKE_OVER_CONFIRMS : false;/  TAKE_OVER_CONFIRMS : true;/'
# A take over that keeps the session breaks two assertions, and the search
# order decides which one fails first.
fault owner_take_over_same_session formal/host_owner.m off "executed twice in one session|owner refused in the session it took over" \
    's/^  TAKE_OVER_SAME_SESSION : false;/  TAKE_OVER_SAME_SESSION : true;/'
fault owner_take_over_keeps_owner formal/host_owner.m off "owner refused in the session it took over" \
    's/^  TAKE_OVER_KEEPS_OWNER : false;/  TAKE_OVER_KEEPS_OWNER : true;/'

exit $status
