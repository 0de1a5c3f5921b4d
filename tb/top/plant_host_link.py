import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "host_link" / "plant"

# name, file, original text, planted text, runs of which at least one must fail
FAULTS = [
    ("older number executed", "rtl/host/host_engine.v",
     "else if (same_session && is_next)\n",
     "else if (same_session && !is_last)\n",
     ["dr09"]),
    ("session not compared", "rtl/host/host_engine.v",
     "same_session  <= request_session == session;",
     "same_session  <= 1'b1;",
     ["stale_duplicate", "sr1"]),
    ("session kept through a reset", "rtl/host/host_engine.v",
     "session <= session_next;",
     "session <= session;",
     ["stale_duplicate", "sr1", "soft_reset_lost"]),
    ("records freed when sent", "rtl/host/host_engine.v",
     "                FAIL_HEAD:\n                    if (shift_idle) begin\n",
     "                FAIL_HEAD:\n                    if (shift_idle) begin\n                        fail_read_confirm <= 1'b1;\n",
     ["fail_reset_resend"]),
    ("records freed by a reset", "rtl/pin/fail_logger.v",
     "            if (confirm_in) begin\n",
     "            if (confirm_in || sram_rst) begin\n",
     ["fail_reset_resend"]),
    ("freed count cleared by a reset", "rtl/pin/fail_logger.v",
     "            if (confirm_in) begin\n                confirm_ptr <= read_ptr;\n",
     "            if (sram_rst)\n                freed_count <= 32'd0;\n"
     "            if (confirm_in) begin\n                confirm_ptr <= read_ptr;\n",
     ["sr1", "fail_reset_resend"]),
    ("soft reset before its response", "rtl/host/host_engine.v",
     "cmd_wdata       <= {4'd0, write_value[31:11], 1'b0, write_value[9:0]};",
     "cmd_wdata       <= {4'd0, write_value};",
     ["sr1", "soft_reset_lost"]),
    ("old address dropped", "rtl/host/host_engine.v",
     "mac_previous <= previous_valid;",
     "mac_previous <= 1'b0;",
     ["address_change"]),
    ("watchdog left out", "rtl/host/host_engine.v",
     "parameter WATCHDOG       = 1,",
     "parameter WATCHDOG       = 0,",
     ["watchdog"]),
    ("watchdog after 448 steps", "rtl/host/host_engine.v",
     "parameter WATCHDOG_STEPS = 447,",
     "parameter WATCHDOG_STEPS = 448,",
     ["watchdog"]),
    ("take over after 20 steps", "rtl/host/host_engine.v",
     "parameter SILENCE_STEPS  = 76",
     "parameter SILENCE_STEPS  = 20",
     ["take_over_silence"]),
    ("take over after 80 steps", "rtl/host/host_engine.v",
     "parameter SILENCE_STEPS  = 76",
     "parameter SILENCE_STEPS  = 80",
     ["take_over_silence"]),
    ("watchdog level tied high", "rtl/top/pms_top.v",
     ".fallback      (flash_fallback),",
     ".fallback      (1'b1),",
     ["watchdog", "watchdog_off"]),
    ("owner from the destination address", "rtl/host/host_engine.v",
     "6'd26, 6'd27, 6'd28, 6'd29:\n                                source_ip",
     "6'd30, 6'd31, 6'd32, 6'd33:\n                                source_ip",
     ["not_owner"]),
    ("another host's next number executed", "rtl/host/host_engine.v",
     "else if (same_session && foreign)\n                        state <= REFUSE_OWNER;\n"
     "                    else if (same_session && is_next)\n                        state <= EXECUTE;",
     "else if (same_session && is_next)\n                        state <= EXECUTE;\n"
     "                    else if (same_session && foreign)\n                        state <= REFUSE_OWNER;",
     ["not_owner"]),
    ("NOT_OWNER never sent", "rtl/host/host_engine.v",
     "state <= REFUSE_OWNER;",
     "state <= FREE;",
     ["not_owner"]),
    ("take over in any session", "rtl/host/host_engine.v",
     "command_take_over && same_session && (",
     "command_take_over && (",
     ["take_over"]),
    ("records freed by a refusal", "rtl/host/host_engine.v",
     "REFUSE_OWNER: begin\n                    status     <= NOT_OWNER;",
     "REFUSE_OWNER: begin\n                    fail_read_confirm <= 1'b1;\n                    status     <= NOT_OWNER;",
     ["not_owner"]),
    ("records freed by a take over", "rtl/host/host_engine.v",
     "owner_ip         <= source_ip;\n                    fail_read_rewind <= 1'b1;",
     "owner_ip         <= source_ip;\n                    fail_read_confirm <= 1'b1;",
     ["take_over"]),
    ("refused and ready flags swapped", "rtl/host/host_engine.v",
     "run_status[4], run_status[2:0] == 3'd2, run_status[3],",
     "run_status[2:0] == 3'd2, run_status[4], run_status[3],",
     ["status_refused"]),
    ("cancelled flags reversed", "rtl/host/host_engine.v",
     "block_next = {8'd0, cancelled, run_status[4]",
     "block_next = {8'd0, cancelled[0], cancelled[1], cancelled[2], cancelled[3], run_status[4]",
     ["cancelled"]),
    ("cancelled flags lost at a reset", "rtl/host/host_engine.v",
     "cancelled <= cancelled | cancel_watch;",
     "cancelled <= cancel_watch;",
     ["cancelled"]),
    ("watchdog restarted by a reset", "rtl/host/host_engine.v",
     "        // WATCHDOG\n",
     "        // WATCHDOG\n        if (sram_rst)\n            watchdog_count <= 9'd0;\n",
     ["watchdog"]),
    ("fallback region a page short", "rtl/host/host_engine.v",
     "flash_protected   <= flash_address[23:22] == 2'd0;",
     "flash_protected   <= flash_address[23:8] < 16'h3FFF;",
     ["fallback_region"]),
    ("slot CRC ignored", "rtl/host/flash_spi.v",
     "failed <= !crc_good || !id_found || !end_good;",
     "failed <= !id_found || !end_good;",
     ["image_checks"]),
]

def run_one(index, fault):
    name, path, original, planted, expected = fault
    copy = OUT / f"{index:02d}"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for folder in ["rtl", "tb", "model", "tests/cases/fails_overflow", "tests/cases/overflow_tail"]:
        shutil.copytree(ROOT / folder, copy / folder, ignore=shutil.ignore_patterns("__pycache__"))

    # plant the fault
    target = copy / path
    text = target.read_text()
    if text.count(original) != 1:
        return "STALE", f"original text found {text.count(original)} times", []
    target.write_text(text.replace(original, planted))

    # every run of the regression
    result = subprocess.run(["bash", str(copy / "tb" / "top" / "run_host_link.sh")],
                            capture_output=True, text=True, env={"JOBS": "4", **os.environ, "HOST_LINK_REPOSITORY": str(ROOT)})
    (copy / "summary.txt").write_text(result.stdout)
    lines = result.stdout.splitlines()
    if any(line.startswith("FAIL host link:") for line in lines):
        return "NOBUILD", lines[0], []
    failed = [line.split(" (")[0][5:] for line in lines if line.startswith("FAIL ")]
    if not failed:
        return "MISSED", "every run passed", []
    if not any(run in failed for run in expected):
        return "OTHER", "failed only in " + " ".join(failed), failed
    return "CAUGHT", "failed in " + " ".join(failed), failed


# Usage: plant_host_link.py [copies at once] [fault index ...]
def main():
    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 3
    chosen = [int(word) for word in sys.argv[2:]] or list(range(len(FAULTS)))
    OUT.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(lambda index: run_one(index, FAULTS[index]), chosen))

    caught = 0
    for index, (verdict, detail, _) in zip(chosen, verdicts):
        print(f"{verdict:8} {index:2d} {FAULTS[index][0]:32} {detail}")
        caught += verdict == "CAUGHT"
    print(f"{caught} of {len(chosen)} planted faults caught")
    return 0 if caught == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
