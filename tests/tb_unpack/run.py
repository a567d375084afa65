#!/usr/bin/env python3
import pathlib
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
import unit_runner  # noqa: E402

CASES = [
    "single_cells",
    "empty_and_full",
    "calibration",
    "every_bin",
    "word_valid",
    "page_swap",
    "swap_near_boundary",
    "jump",
    "jump_swap",
    "reset_midstream",
    "registers",
    "random",
]

# Runs on a question the specification leaves open. They are run with
# --open and are not part of the default list.
OPEN_CASES = ["invalid_event", "unmapped_zero"]

# Every check of the bench is shown to fail once. Run name, case,
# plusargs, the error kind that must be reported, and a pattern the log
# must hold where the kind alone would not show which check fired.
SELFTESTS = [
    ("energy_bit_flipped", "single_cells", ["+fault_cell=3"], "CELL", r"want id \d+ energy"),
    ("cell_in_gap", "single_cells", ["+fault_gap=1"], "CELL", r"where a cell is due"),
    ("count_plus_one", "single_cells", ["+count_offset=1"], "COUNT", r"unmapped reads"),
    ("synchronized_page", "page_swap", ["+fault_status=1"], "STATUS", r"want synchronized page"),
    ("refusal_flipped", "page_swap", ["+fault_refusal=1"], "TABLE", r"word 1 write"),
    ("ack_limit_zero", "single_cells", ["+ack_limit=0"], "ACK", r"acknowledged \d+ clocks after"),
    ("own_counter_as_foreign", "registers", [f"+foreign_address={0x1100}"], "REG", r"outside its window"),
    ("idle_data_expected", "single_cells", ["+idle_flip_clock=20"], "REG", r"without an acknowledge"),
    ("request_hidden", "single_cells", ["+hidden_request=5"], "REG", r"acknowledge without a request"),
    ("ack_unknown", "single_cells", ["+unknown_ack=300"], "REG", r"reg_ack unknown"),
    ("table_reads_one", "registers", ["+table_reads_one=1"], "REG", r"table address \w+ reads"),
    ("keep_plus_one", "reset_midstream", ["+keep_offset=1"], "KEEP", None),
    ("golden_shift", "single_cells", ["+golden_fault=1"], "GOLDEN", r"worked by hand"),
    ("no_counter_reads", "single_cells", ["+no_reads=1"], "GUARD", r"no exact counter read"),
    ("clear_in_traffic", "registers", ["+early_clear=1"], "GUARD", r"may or may not be counted"),
]

ICARUS_ONLY = set()

BENCH = types.SimpleNamespace(
    unit="Cell unpacker", module="cell_unpack", top="tb_unpack", here=pathlib.Path(__file__).resolve().parent,
    design=["cell_unpack.v"], includes=['tb_unpack_cases.svh'], build="tbunpack", seed=1,
    cases=CASES, open_cases=OPEN_CASES, selftests=SELFTESTS, icarus_only=ICARUS_ONLY)

if __name__ == "__main__":
    sys.exit(unit_runner.main(BENCH))
