#!/usr/bin/env python3
import pathlib
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
import unit_runner  # noqa: E402

CASES = [
    "power_up",
    "supervisor",
    "reference_switch",
    "relock_retries",
    "retry_limit",
    "phase_check",
    "reset_order",
    "loss_during_relock",
    "counter_reset_return",
    "reset120_grid",
    "orbit_change",
]

OPEN_CASES = []

# Every check of the bench is shown to fail once. Run name, case,
# plusargs, the error kind that must be reported, and a pattern the log
# must hold where the kind alone would not show which check fired. Most
# runs invert one named check with +plant; the rest move an expectation.
SELFTESTS = [
    # planted faults in the expectations
    ("loss_window_late", "supervisor", ["+loss_shift=40"], "LOSS", r"loss declared [\d.]+ ns after the last clk_bx edge"),
    ("loss_window_early", "supervisor", ["+loss_shift=-40"], "LOSS", r"loss declared"),
    ("return_window_late", "supervisor", ["+return_shift=100"], "RETURN", r"references moved back [\d.]+ crossings"),
    ("reference_swapped", "reference_switch", ["+switch_fault=1"], "SWITCH", r"reference edge without"),
    ("retry_limit_30", "retry_limit", ["+retry_limit=30"], "SEQUENCE", r"divider reset 32 times in one sequence"),
    ("restart_limit_10us", "retry_limit", ["+restart_limit_us=10"], "SEQUENCE", r"gearing restart took"),
    ("stop_rule_inverted", "power_up", ["+stop_fault=1"], "SEQUENCE", r"while its edge clock runs"),
    ("chosen_edge_inverted", "phase_check", ["+phase_fault=1"], "PHASE", r"no retry followed|after a start off the chosen edge"),
    ("flag_inverted", "retry_limit", ["+flag_fault=1"], "FLAG", r"side 0 phase check flag"),
    ("state_7", "supervisor", ["+status_fault=1"], "STATUS", r"sequencer state 6 with every clock settled"),
    ("loss_count_plus_one", "supervisor", ["+count_fault=1"], "COUNT", r"loss strobes"),
    ("release_refused", "reset_order", ["+release_fault=1"], "RESET", r"clk120 domain released"),
    ("counter_one_crossing", "counter_reset_return", ["+counter_shift=1"], "COUNTER", r"from crossing 18 N"),
    ("sequences_short", "power_up", ["+guard_plant=1"], "GUARD", r"sequences closed, the case plans"),
    ("status_unknown", "supervisor", ["+unknown_at=20"], "UNKNOWN", r"holds an unknown bit"),
    ("case_unknown", "no_such_case", [], "GUARD", r"no such case"),
    # each check inverted by name
    ("bx_reset", "supervisor", ["+plant=bx_reset"], "RESET", r"bx_reset not asserted"),
    ("loss_missed", "supervisor", ["+plant=loss_missed"], "LOSS", r"no loss declared"),
    ("return_missed", "supervisor", ["+plant=return_missed"], "RETURN", r"references not moved back"),
    ("no_cause", "supervisor", ["+plant=no_cause"], "SEQUENCE", r"divider reset without a cause"),
    ("retry_after_good", "relock_retries", ["+plant=retry_after_good"], "PHASE", r"divider reset again after a start on the chosen edge"),
    ("retry_count", "relock_retries", ["+plant=retry_count"], "SEQUENCE", r"times in one sequence"),
    ("fall_unlocked", "power_up", ["+plant=fall_unlocked"], "SEQUENCE", r"released with its PLL unlocked"),
    ("sclk_first_edge", "power_up", ["+plant=sclk_first_edge"], "RESET", r"out of reset at the first SCLK edge"),
    ("sclk_release", "power_up", ["+plant=sclk_release"], "RESET", r"SCLK domain released with PLL lock"),
    ("release_early", "power_up", ["+plant=release_early"], "PHASE", r"released after a start off the chosen edge"),
    ("no_retry", "power_up", ["+plant=no_retry"], "PHASE", r"no retry followed"),
    ("close_late", "power_up", ["+plant=close_late"], "SEQUENCE", r"still in reset 3 us after its last start"),
    ("clk120_first_edge", "power_up", ["+plant=clk120_first_edge"], "RESET", r"clk120 domain out of reset at the first"),
    ("clk80_first_edge", "power_up", ["+plant=clk80_first_edge"], "RESET", r"clk80 domain out of reset at the first"),
    ("clk80_release", "power_up", ["+plant=clk80_release"], "RESET", r"clk80 domain released"),
    ("host_release", "power_up", ["+plant=host_release"], "RESET", r"host domain released"),
    ("host_lock_reset", "reset_order", ["+plant=host_lock_reset"], "RESET", r"100 ns after the host PLL lost lock"),
    ("status_local", "power_up", ["+plant=status_local"], "STATUS", r"bit 0 differs"),
    ("status_holdover", "power_up", ["+plant=status_holdover"], "STATUS", r"bit 2 differs"),
    ("status_left", "power_up", ["+plant=status_left"], "STATUS", r"bit 3 differs"),
    ("status_right", "power_up", ["+plant=status_right"], "STATUS", r"bit 4 differs"),
    ("status_present", "power_up", ["+plant=status_present"], "STATUS", r"present bit low"),
    ("status_absent", "power_up", ["+plant=status_absent"], "STATUS", r"present bit high after a loss"),
    ("status_unused", "power_up", ["+plant=status_unused"], "STATUS", r"outside the unit's fields"),
    ("status_running", "power_up", ["+plant=status_running"], "STATUS", r"sequencer state"),
    ("status_unlocked", "power_up", ["+plant=status_unlocked"], "STATUS", r"sequencer running with a PLL unlocked"),
    ("side_retries", "power_up", ["+plant=side_retries"], "SEQUENCE", r"retries, its sequence made"),
    ("side_flag", "power_up", ["+plant=side_flag"], "FLAG", r"phase check flag"),
    ("loss_strobes", "power_up", ["+plant=loss_strobes"], "COUNT", r"loss strobes"),
    ("return_strobes", "power_up", ["+plant=return_strobes"], "COUNT", r"return strobes"),
    ("unlock_strobes", "power_up", ["+plant=unlock_strobes"], "COUNT", r"unlock strobes"),
    ("retry_strobes", "power_up", ["+plant=retry_strobes"], "COUNT", r"retry strobes"),
    ("numbered_short", "counter_reset_return", ["+plant=numbered_short"], "GUARD", r"valid events numbered within"),
    ("not_settled", "power_up", ["+plant=not_settled"], "GUARD", r"clocks not settled"),
    ("no_move_back", "relock_retries", ["+plant=no_move_back"], "GUARD", r"not moved back within 10 us"),
    ("relocks", "power_up", ["+plant=relocks"], "SWITCH", r"switches of the reference"),
    ("counter_plan", "power_up", ["+plant=counter_plan"], "GUARD", r"events numbered after a counter reset, the case plans"),
    ("never_released", "power_up", ["+plant=never_released"], "GUARD", r"a domain never left reset"),
    ("period", "reference_switch", ["+plant=period"], "SWITCH", r"clk120 period"),
    ("no_attempts", "loss_during_relock", ["+plant=no_attempts"], "GUARD", r"made no \d+ attempts"),
    ("release_order", "power_up", ["+plant=release_order"], "RESET", r"left reset before the host domain"),
    ("power_up_return", "power_up", ["+plant=power_up_return"], "RETURN", r"still on the holdover clock"),
    ("short_gap", "supervisor", ["+plant=short_gap"], "LOSS", r"gap shorter than 16"),
    ("supervisor_plan", "supervisor", ["+plant=supervisor_plan"], "GUARD", r"did not give one loss"),
    ("holdover_inactive", "reference_switch", ["+plant=holdover_inactive"], "GUARD", r"holdover not active"),
    ("holdover_plan", "relock_retries", ["+plant=holdover_plan"], "GUARD", r"holdover relock did not use"),
    ("return_plan", "relock_retries", ["+plant=return_plan"], "GUARD", r"after the return did not use"),
    ("left_limit_plan", "retry_limit", ["+plant=left_limit_plan"], "GUARD", r"left side did not run out"),
    ("right_limit_plan", "retry_limit", ["+plant=right_limit_plan"], "GUARD", r"right side did not run out"),
    ("release_order_again", "reset_order", ["+plant=release_order_again"], "RESET", r"left reset before the host domain"),
    ("soft_clk120", "reset_order", ["+plant=soft_clk120"], "RESET", r"soft reset bit 0"),
    ("soft_clk80", "reset_order", ["+plant=soft_clk80"], "RESET", r"soft reset bit 1"),
    ("soft_left", "reset_order", ["+plant=soft_left"], "RESET", r"soft reset bit 2"),
    ("soft_right", "reset_order", ["+plant=soft_right"], "RESET", r"soft reset bit 3"),
    ("host_soft_held", "reset_order", ["+plant=host_soft_held"], "RESET", r"not in reset during a host soft reset"),
    ("host_soft_released", "reset_order", ["+plant=host_soft_released"], "RESET", r"host soft reset left a domain"),
    ("relock_loss_plan", "loss_during_relock", ["+plant=relock_loss_plan"], "GUARD", r"no holdover relock after the loss"),
    ("clk120_release", "power_up", ["+plant=clk120_release"], "RESET", r"clk120 domain released"),
    ("loss_window", "supervisor", ["+plant=loss_window"], "LOSS", r"loss declared"),
    ("reference_source", "power_up", ["+plant=reference_source"], "SWITCH", r"reference edge without"),
    ("restart_time", "power_up", ["+plant=restart_time"], "SEQUENCE", r"gearing restart took"),
    ("return_window", "power_up", ["+plant=return_window"], "RETURN", r"references moved back"),
    ("sequences_short_by_name", "power_up", ["+plant=sequences_short"], "GUARD", r"sequences closed"),
    ("grid", "reset120_grid", ["+plant=grid"], "COUNTER", r"reaches phase 17"),
    ("grid_short", "reset120_grid", ["+plant=grid_short"], "GUARD", r"events judged on the grid"),
    ("orbit_settled", "orbit_change", ["+plant=orbit_settled"], "GUARD", r"orbit of 216"),
    ("orbit_resyncs", "orbit_change", ["+plant=orbit_resyncs"], "COUNTER", r"re-synchronizations after an orbit"),
    ("orbit_synchronized", "orbit_change", ["+plant=orbit_synchronized"], "GUARD", r"after the orbit length change"),
    ("orbit_stopped", "orbit_change", ["+plant=orbit_stopped"], "COUNTER", r"written while clk_bx was stopped"),
    ("probe_stopped", "phase_check", ["+plant=probe_stopped"], "PHASE", r"valid with its SCLK stopped"),
    ("probe_valid", "phase_check", ["+plant=probe_valid"], "PHASE", r"not valid throughout"),
    ("probe_steady", "phase_check", ["+plant=probe_steady"], "PHASE", r"decision changed at launch phase"),
    ("probe_aligned", "phase_check", ["+plant=probe_aligned"], "PHASE", r"probe SCLK at [\d.]+ ns from clk120"),
    ("probe_judged", "phase_check", ["+plant=probe_judged"], "GUARD", r"probe sweep judged"),
]

ICARUS_ONLY = {"status_unknown"}

MODELS = unit_runner.ROOT / "tests" / "models"
IO = unit_runner.ROOT / "rtl" / "io"

BENCH = types.SimpleNamespace(
    unit="Clock and reset", module="clock_reset", top="tb_clock", here=pathlib.Path(__file__).resolve().parent,
    rtl="clock", design=["clock_reset.v", "reset_synchronizer.v", "level_synchronizer.v", "sclk_phase_check.v",
                         "settings_crossing.v", "crossing_counter.v", "event_timer.v", "window_timer.v"],
    models=[IO / "reference_switch.v", IO / "pll_main.v", MODELS / "EHXPLLL.v", MODELS / "ECLKSYNCB.v"],
    include_dirs=[MODELS], verilator_options=["-Wno-ZERODLY"], includes=["tb_clock_cases.svh"], build="tbclock", seed=1,
    cases=CASES, open_cases=OPEN_CASES, selftests=SELFTESTS, icarus_only=ICARUS_ONLY)

if __name__ == "__main__":
    sys.exit(unit_runner.main(BENCH))
