#!/usr/bin/env python3
import pathlib
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
import unit_runner  # noqa: E402

CASES = [
    "single_cell",
    "one_bin_36",
    "review_back_to_back",
    "review_dense_sparse",
    "review_crc_after_saturated",
    "review_dense_same_rows",
    "all_links_fail",
    "random",
    "reset_midstream",
    "jump_same_parity",
    "trace_shared_touched",
    "trace_early_count_copy",
]

# Runs on a question the specification leaves open. They are run with
# --open and are not part of the default list.
OPEN_CASES = []

# Every check of the bench is shown to fail once. Run name, case,
# plusargs, the error kind that must be reported, and a pattern the log
# must hold where the kind alone would not show which check fired. The
# entries from lane_write_dropped on drive a bad input instead and show
# that their case sees it.
SELFTESTS = [
    ("code_off_by_one", "single_cell", ["+fault_code_event=2"], "BIN", None),
    ("cell_bit_flipped", "single_cell", ["+fault_cell_event=1"], "LIST", None),
    ("spare_not_zero", "one_bin_36", ["+fault_spare_event=0"], "LIST", None),
    ("skip_plus_one", "all_links_fail", ["+skip_offset=1"], "SKIP", None),
    ("clear_not_written", "all_links_fail", ["+fault_no_clear=1"], "SKIP", r"after its clear\) reads 255"),
    ("status_parity", "single_cell", ["+fault_status=1"], "STATUS", None),
    ("ack_limit_zero", "single_cell", ["+ack_limit=0"], "ACK", r"acknowledged 1 clocks after"),
    ("own_registers_moved", "single_cell", ["+base_shift=32"], "ACK", r"no acknowledge for crc_skip"),
    ("own_window_as_foreign", "single_cell", [f"+foreign_address={0x0064}"], "REG", r"outside its window"),
    ("idle_data_expected", "single_cell", ["+idle_flip_clock=300"], "REG", r"without an acknowledge"),
    ("request_hidden", "single_cell", ["+hidden_request=117"], "REG", r"acknowledge without a request"),
    ("ack_unknown", "single_cell", ["+unknown_ack=300"], "REG", r"reg_ack unknown"),
    ("zero_offset_expected", "single_cell", ["+fault_zero=1"], "REG", r"offset 0008 reads"),
    ("keep_plus_one", "reset_midstream", ["+keep_offset=1"], "KEEP", None),
    ("golden_tie_ahead", "one_bin_36", ["+tie_ahead=1"], "GOLDEN", r"worked by hand"),
    ("hand_skips_off", "review_crc_after_saturated", ["+hand_offset=1"], "GOLDEN", r"skips \d+, worked by hand"),
    ("ended_early", "single_cell", ["+end_early=2"], "GUARD", r"bin count samples taken"),
    ("ended_in_traffic", "all_links_fail", ["+end_early=8"], "GUARD", r"not in a quiet stretch"),
    ("no_master_reads", "reset_midstream", ["+no_master=1"], "GUARD", r"no status read"),
    ("no_release_reads", "reset_midstream", ["+no_master=1"], "GUARD", r"0 of 3 reads after a release"),
    ("cell_out_of_order", "single_cell", ["+bad_cell=1"], "GUARD", r"out of order or range"),
    ("nothing_judged", "single_cell", ["+reset_all=1"], "GUARD", r"no event is judged"),
    ("reset_on_skips", "all_links_fail", ["+unforced=1"], "GUARD", r"cut by a reset and has"),
    ("jump_on_skips", "all_links_fail", ["+unforced=1"], "GUARD", r"follows a jump and has"),
    ("lane_write_dropped", "review_dense_sparse", ["+drop_write_event=2"], "LIST", None),
    ("one_verdict_register", "review_crc_after_saturated", ["+single_verdict=1"], "LIST", None),
    ("one_count_register", "review_back_to_back", ["+single_count=1"], "BIN", None),
    ("one_count_register_sparse", "review_dense_sparse", ["+single_count=1"], "BIN", None),
]

# Verilator has two-state values, so a check for an unknown bit cannot
# fire there.
ICARUS_ONLY = {"ack_unknown"}

BENCH = types.SimpleNamespace(
    unit="Insertion bank", module="insert_bank", top="tb_bank", here=pathlib.Path(__file__).resolve().parent,
    design=["insert_bank.v", "burst_lane.v", "insert_list_copy.v"], includes=['tb_bank_cases.svh'], build="tbbank", seed=1,
    cases=CASES, open_cases=OPEN_CASES, selftests=SELFTESTS, icarus_only=ICARUS_ONLY)

if __name__ == "__main__":
    sys.exit(unit_runner.main(BENCH))
