#!/usr/bin/env python3
import pathlib
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
import unit_runner  # noqa: E402

CASES = [
    "single_cell",
    "empty",
    "same_clock",
    "saturate",
    "back_to_back",
    "orbit_wrap",
    "random",
    "reset_midstream",
    "registers",
]

# Runs on a question the specification leaves open. They are run with
# --open and are not part of the default list.
OPEN_CASES = ["good_at_55"]

# Every check of the bench is shown to fail once. Run name, case,
# plusargs, the error kind that must be reported, and a pattern the log
# must hold where the kind alone would not show which check fired.
SELFTESTS = [
    ("write_lane_moved", "single_cell", ["+fault_write=2"], "WRITE", r"write 0, expected 1"),
    ("write_parity_flipped", "orbit_wrap", ["+fault_address=300"], "WRITE", r"address"),
    ("write_data_flipped", "same_clock", ["+fault_data=500"], "WRITE", r"data"),
    ("write_extra", "empty", ["+fault_extra=300"], "WRITE", r"bank 0 lane 0 write 0, expected 1"),
    ("count_plus_one", "single_cell", ["+count_offset=1"], "COUNT", None),
    ("flag_inverted", "saturate", ["+flag_fault=1"], "FLAG", None),
    ("verdict_flipped", "empty", ["+good_fault=4"], "GOOD", None),
    ("counter_plus_one", "registers", ["+counter_offset=1"], "COUNTER", None),
    ("keep_plus_one", "reset_midstream", ["+keep_offset=1"], "KEEP", None),
    ("golden_off_by_one", "saturate", ["+golden_fault=1"], "GOLDEN", r"worked by hand"),
    ("ack_limit_zero", "single_cell", ["+ack_limit=0"], "ACK", r"acknowledged within 0 clocks|acknowledged \d+ clocks after"),
    ("counter_moved", "single_cell", ["+counter_shift=4"], "ACK", r"no acknowledge for the overflow counter"),
    ("own_address_as_foreign", "registers", [f"+foreign_address={0x2010}"], "REG", r"outside its registers"),
    ("counter_as_no_target", "registers", ["+target_fault=1"], "REG", r"address 2000 outside"),
    ("idle_data_expected", "single_cell", ["+idle_expect=1"], "REG", r"without an acknowledge"),
    ("request_hidden", "single_cell", ["+hidden_request=3"], "REG", r"acknowledge without a request"),
    ("ack_unknown", "single_cell", ["+unknown_at=300"], "UNKNOWN", r"reg_ack unknown"),
    ("event_unknown", "single_cell", ["+unknown_event_at=300"], "UNKNOWN", r"event output holds an unknown"),
    ("ended_early", "random", ["+end_early=1"], "GUARD", r"judged in \d+ of 108 clocks"),
    ("one_event_more", "single_cell", ["+guard_plant=1"], "GUARD", r"events judged, the case plans"),
    ("writes_short", "same_clock", ["+guard_plant=2"], "GUARD", r"lane writes checked, the case plans"),
    ("write_unchecked", "same_clock", ["+guard_plant=3"], "GUARD", r"lane writes checked of"),
    ("no_exact_read", "single_cell", ["+guard_plant=4"], "GUARD", r"no exact counter read"),
    ("release_unread", "reset_midstream", ["+guard_plant=5"], "GUARD", r"a release was not read"),
    ("case_unknown", "no_such_case", [], "GUARD", r"no such case"),
]

# Verilator has two-state values, so a check for an unknown bit cannot
# fire there.
ICARUS_ONLY = {"ack_unknown", "event_unknown"}

BENCH = types.SimpleNamespace(
    unit="Merge network", module="merge_network", top="tb_merge", here=pathlib.Path(__file__).resolve().parent,
    design=["merge_network.v", "merge_bank.v", "merge_counters.v"], includes=['tb_merge_cases.svh'], build="tbmerge", seed=1,
    cases=CASES, open_cases=OPEN_CASES, selftests=SELFTESTS, icarus_only=ICARUS_ONLY)

if __name__ == "__main__":
    sys.exit(unit_runner.main(BENCH))
