#!/usr/bin/env python3
import contextlib
import pathlib
import re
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
    "k_split_immediate",
    "k_split_error",
    "k_split_truncation",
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
    ("k_split_stop", "k_split_error", ["+plant=k_split_stop"], "STOP", r"K change -?\d+ clocks from the trigger"),
    ("k_split_sides", "k_split_truncation", ["+plant=k_split_sides"], "GUARD", r"with the new one, want both"),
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

# KNOWN MISSES
# A listed case may fail under both simulators without failing the run, and
# the run fails once it passes, so the list is kept up to date.
KNOWN_MISSES = BENCH.here / "known_misses.txt"
VERDICT = re.compile(r"^(PASS|FAIL) (\S+) \((icarus|verilator)\): ")


def read_known():
    known = {}
    for number, line in enumerate(KNOWN_MISSES.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            raise ValueError(f"{KNOWN_MISSES.name} line {number}: no reason given")
        if parts[0] not in CASES:
            raise ValueError(f"{KNOWN_MISSES.name} line {number}: {parts[0]} is not a case")
        known[parts[0]] = parts[1]
    return known


CLOSING = re.compile(r"^\d+ passed, \d+ failed$")


# Passes the runner's output through and holds its closing line back, so
# the notes on known misses come before it.
class Tee:
    def __init__(self, stream):
        self.stream = stream
        self.partial = ""
        self.lines = []
        self.closing = None

    def write(self, text):
        self.partial += text
        *done, self.partial = self.partial.split("\n")
        for line in done:
            if CLOSING.match(line):
                self.closing = line
            else:
                self.lines.append(line)
                self.stream.write(line + "\n")
        return len(text)

    def flush(self):
        self.stream.flush()


def main():
    if "--selftest" in sys.argv or "--open" in sys.argv:
        return unit_runner.main(BENCH)
    try:
        known = read_known()
    except (OSError, ValueError) as error:
        print(f"FAIL setup: {error}")
        print("0 passed, 1 failed")
        return 1

    tee = Tee(sys.stdout)
    with contextlib.redirect_stdout(tee):
        unit_runner.main(BENCH)
    if tee.partial:
        tee.write("\n")

    # every failure must be a listed case, and every listed case run must fail
    if tee.closing is None:
        print("FAIL runner: no closing line")
        return 1
    passed, failed = (int(word) for word in re.findall(r"\d+", tee.closing))
    verdicts = [(line, VERDICT.match(line)) for line in tee.lines if line.startswith(("PASS ", "FAIL "))]
    unexpected = [line for line, match in verdicts
                  if line.startswith("FAIL ") and not (match and match.group(2) in known)]
    for line, match in verdicts:
        if match and match.group(2) in known:
            if line.startswith("PASS "):
                unexpected.append(line)
                passed -= 1
                failed += 1
                print(f"FAIL {match.group(2)} ({match.group(3)}): known miss now passes, update {KNOWN_MISSES.name}")
            else:
                print(f"known miss {match.group(2)} ({match.group(3)}): {known[match.group(2)]}")
    print(f"{passed} passed, {failed} failed")
    return 0 if not unexpected else 1


if __name__ == "__main__":
    sys.exit(main())
