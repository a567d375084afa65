#!/usr/bin/env python3
import pathlib
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
import unit_runner  # noqa: E402

CASES = [
    "tagging",
    "link_error",
    "truncation",
    "overflow",
    "event_number",
    "never",
    "stop_k_min",
    "stop_k_max",
    "same_96",
    "read_running",
    "rearm",
    "registers",
]

# Runs on a question the specification leaves open. They are run with
# --open and are not part of the default list.
OPEN_CASES = ["read_completed"]

# Every check of the bench is shown to fail once. Run name, case,
# plusargs, the error kind that must be reported, and a pattern the log
# must hold where the kind alone would not show which check fired. Most
# runs invert one named check with +plant; the rest move an expectation.
SELFTESTS = [
    ("input_tag_bit", "tagging", ["+fault_tag=35"], "TAG", r"ring 3 slot \d+ \(event \d+\) tag"),
    ("output_tag_valid", "tagging", ["+fault_output_tag=22"], "TAG", r"ring 6 slot"),
    ("data_bit", "stop_k_min", ["+fault_word=7"], "WORD", r"ring 1 slot \d+ \(event \d+\) word 7 reads"),
    ("mark_on_word_1", "stop_k_min", ["+fault_mark=1"], "WORD", r"ring 6 slot \d+ \(event \d+\) word 1 reads"),
    ("word_60_set", "stop_k_min", ["+fault_zero=60"], "WORD", r"word 60 reads"),
    ("trigger_one_late", "link_error", ["+fault_trigger=1"], "TRIGGER", r"want triggered on event number"),
    ("stop_one_late", "stop_k_min", ["+fault_stop=1"], "STOP", r"want both rings stopped"),
    ("count_plus_one", "overflow", ["+fault_count=1"], "STOP", r"input slots completed"),
    ("arm_readback", "rearm", ["+fault_arm=256"], "ARM", r"arm reads"),
    ("same_broken", "same_96", ["+fault_same=40"], "SAME", r"40 slots back"),
    ("golden_tag", "registers", ["+fault_golden=1"], "GOLDEN", r"worked by hand"),
    ("ack_limit_zero", "never", ["+ack_limit=0"], "ACK", r"address 4\w+ acknowledged \d+ clocks after"),
    ("own_address_as_foreign", "registers", [f"+foreign_address={0x4004}"], "REG", r"address 4004 outside"),
    ("ring_8_as_absent", "registers", ["+silent_ring=8"], "REG", r"beyond the rings was acknowledged"),
    ("request_hidden", "registers", ["+hidden_request=3"], "REG", r"acknowledge without a request"),
    ("word_unknown", "stop_k_min", ["+unknown_at=750"], "UNKNOWN", r"spy_read_data unknown"),
    ("stop_not_waited", "link_error", ["+end_early=1"], "STOP", r"not stopped by clock"),
    ("capture_unchecked", "tagging", ["+guard_plant=1"], "GUARD", r"captures checked, the case plans"),
    ("tags_unchecked", "tagging", ["+guard_plant=2"], "GUARD", r"only 0 tags checked"),
    ("case_unknown", "no_such_case", [], "GUARD", r"no such case"),
    # each check inverted by name
    ("bus_unknown", "registers", ["+plant=bus_unknown"], "UNKNOWN", r"reg_ack or reg_read_data unknown"),
    ("bus_idle_data", "registers", ["+plant=bus_idle_data"], "REG", r"clk120 read data without an acknowledge"),
    ("bus_read_ack", "registers", ["+plant=bus_read_ack"], "ACK", r"no acknowledge for a read of"),
    ("spy_ack_request", "registers", ["+plant=spy_ack_request"], "REG", r"spy acknowledge without a request"),
    ("spy_idle_data", "registers", ["+plant=spy_idle_data"], "REG", r"spy read data without an acknowledge"),
    ("host_latency", "registers", ["+plant=host_latency"], "ACK", r"spy address \w+ acknowledged \d+ clocks after"),
    ("ring_ack", "stop_k_min", ["+plant=ring_ack"], "ACK", r"no acknowledge for ring"),
    ("ring_high_bits", "stop_k_min", ["+plant=ring_high_bits"], "WORD", r"bits 31:18 set"),
    ("arm_ack", "registers", ["+plant=arm_ack"], "ACK", r"arm write not acknowledged"),
    ("arm_phase", "registers", ["+plant=arm_phase"], "GUARD", r"outside phases"),
    ("waiting_status", "link_error", ["+plant=waiting_status"], "TRIGGER", r"want armed and not triggered"),
    ("no_trigger", "stop_k_min", ["+plant=no_trigger"], "GUARD", r"plans no trigger"),
    ("case_short", "stop_k_min", ["+plant=case_short"], "GUARD", r"ends before the rings can stop"),
    ("output_count", "stop_k_min", ["+plant=output_count"], "STOP", r"output slots completed"),
    ("golden_output", "registers", ["+plant=golden_output"], "GOLDEN", r"output tag of event 42"),
    ("golden_words", "registers", ["+plant=golden_words"], "GOLDEN", r"word 0 or word 60"),
    ("golden_idle", "registers", ["+plant=golden_idle"], "GOLDEN", r"idle frame words"),
    ("event_count", "registers", ["+plant=event_count"], "GUARD", r"no events or too many"),
    ("no_capture", "registers", ["+plant=no_capture"], "GUARD", r"no capture was checked"),
    ("past_plan", "registers", ["+plant=past_plan"], "GUARD", r"ran past the event plan"),
    ("running_ack", "read_running", ["+plant=running_ack"], "ACK", r"while the rings run"),
    ("completed_input", "read_completed", ["+plant=completed_input"], "TAG", r"input slot before the last"),
    ("completed_output", "read_completed", ["+plant=completed_output"], "TAG", r"output slot before the last"),
    ("slots_moved", "never", ["+plant=slots_moved"], "STOP", r"last slots moved"),
    ("slots_saturated", "never", ["+plant=slots_saturated"], "STOP", r"want 96 completed"),
    ("capturing_status", "read_running", ["+plant=capturing_status"], "TRIGGER", r"while capturing"),
    ("triggered_running", "rearm", ["+plant=triggered_running"], "TRIGGER", r"five events after the trigger"),
    ("rearm_status", "rearm", ["+plant=rearm_status"], "TRIGGER", r"after a re-arm during a capture"),
    ("arm_zero", "registers", ["+plant=arm_zero"], "ARM", r"before the first arm"),
    ("empty_offsets", "registers", ["+plant=empty_offsets"], "REG", r"offset \w+ reads"),
    ("ring_8_ack", "registers", ["+plant=ring_8_ack"], "ACK", r"last word of ring 8"),
]

# Verilator has two-state values, so a check for an unknown bit cannot
# fire there.
ICARUS_ONLY = {"word_unknown"}

BENCH = types.SimpleNamespace(
    unit="Spy memories", module="spy", top="tb_spy", here=pathlib.Path(__file__).resolve().parent, rtl="spy",
    design=["spy.v", "spy_control.v", "spy_input.v", "spy_output.v", "spy_ring.v", "spy_block.v", "spy_read.v"],
    models=[unit_runner.ROOT / "rtl" / "clock" / "level_synchronizer.v"],
    includes=["tb_spy_cases.svh"], build="tbspy", seed=1,
    cases=CASES, open_cases=OPEN_CASES, selftests=SELFTESTS, icarus_only=ICARUS_ONLY)

if __name__ == "__main__":
    sys.exit(unit_runner.main(BENCH))
