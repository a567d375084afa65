#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
ROOT=$PWD
HERE=$ROOT/tests/tb_core
OUT=$ROOT/build/tbcore/negative
export TMPDIR=/tmp

rm -rf "$OUT"
mkdir -p "$OUT"
failures=0

caught() { echo "caught: $1"; }
missed() { echo "MISSED: $1"; failures=$((failures + 1)); }

expect_text() {     # file, text, what
    if grep -qF -- "$2" "$1"; then caught "$3"; else missed "$3 (no '$2' in $1)"; fi
}

mutate() {          # source, copy, old text, new text
    mkdir -p "$(dirname "$2")"
    python3 - "$1" "$2" "$3" "$4" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"mutation text found {text.count(old)} times in {source}")
open(copy, "w").write(text.replace(old, new))
EOF
    cmp -s "$1" "$2" && { echo "FAIL negative.sh: $2 equals $1"; exit 1; } || true
}

SOURCES=(rtl/core/cell_unpack.v rtl/core/merge_network.v rtl/core/merge_bank.v rtl/core/merge_counters.v
         rtl/core/insert_bank.v rtl/core/burst_lane.v rtl/core/insert_list_copy.v
         rtl/common/crc16_word.v rtl/clock/window_timer.v $(ls rtl/format/*.v))

build() {           # directory, replacement files
    local directory=$1 sources=("${SOURCES[@]}") replacement index
    shift
    for replacement in "$@"; do
        for index in "${!sources[@]}"; do
            [ "$(basename "${sources[$index]}")" != "$(basename "$replacement")" ] || sources[$index]=$replacement
        done
    done
    verilator --binary --timing --no-sched-zero-delay --build-jobs 2 -Wall -Wno-fatal --top-module tb_core \
        -Mdir "$directory" "$HERE/tb_core.vlt" "$HERE/tb_core.sv" "${sources[@]}" > "$directory.log" 2>&1 \
        || { tail -20 "$directory.log"; echo "FAIL negative.sh: build of $directory failed"; exit 1; }
}

# RUNNER LISTS
# run.sh works on a copy of the tree whose lists are changed. A variant
# without settings must stop the run. A new cell put ahead of an equal
# energy changes the bank lists, which must fail a case listed as a
# formatter miss, and a case listed as a Verilator miss must not pass.
# The copy keeps the file times, so the model build of the default run is
# taken as up to date.
TREE=$OUT/tree
mkdir -p "$TREE/tests" "$OUT/tree/run"
cp -rp rtl model "$TREE/"
cp -rp tests/tb_core tests/cases "$TREE/tests/"
ln -s "$ROOT/build/tbcore/model" "$OUT/tree/run/model"
echo "no_settings typical" >> "$TREE/tests/tb_core/variants.txt"
if "$TREE/tests/tb_core/run.sh" --simulator verilator --build "$OUT/tree/run" hand_event > "$OUT/tree/variant.out" 2>&1; then
    missed "runner took a variant without settings"
else
    expect_text "$OUT/tree/variant.out" "variant no_settings needs a case and settings" "variant without settings"
fi
sed -i '$d' "$TREE/tests/tb_core/variants.txt"

cat >> "$TREE/tests/tb_core/known_misses.txt" <<'LIST'
equal_energies verilator formatter: listed here to see the bank lists checked
phi_0_4_8 verilator listed here to see a pass refused
LIST
mutate rtl/core/insert_bank.v "$OUT/tie/insert_bank.v" \
    "assign stays[entry] = stage2_list[24*entry +: 14] >= stage2_cell[13:0];" \
    "assign stays[entry] = stage2_list[24*entry +: 14] > stage2_cell[13:0];"
if "$TREE/tests/tb_core/run.sh" --simulator verilator --build "$OUT/tree/run" --replace "$OUT/tie/insert_bank.v" \
        equal_energies phi_0_4_8 > "$OUT/tie/run.out" 2>&1; then
    missed "runner passed with the tie rule reversed"
else
    expect_text "$OUT/tie/run.out" "listed miss fails ahead of the formatter: equal_energies [verilator]" "reversed tie rule fails the runner"
    expect_text "$OUT/tie/run.out" "listed miss now passes: phi_0_4_8 [verilator]" "listed Verilator miss that passes"
fi
grep -E '^(FAIL|listed|unexpected|[0-9]+ passed)' "$OUT/tie/run.out" | sed 's/^/    /'

# CASES FOR THE TESTBENCH RUNS
python3 "$HERE/stimulus.py" tests/cases/model/hand_event.case "$OUT/hand"
{
    cat tests/cases/model/hand_event.case
    echo "table 0 0 5 000000600"
    sed -n '/^event 5 /,$p' tests/cases/model/hand_event.case | sed 's/^event 5 /event 6 /'
} > "$OUT/refused.case"
python3 "$HERE/stimulus.py" "$OUT/refused.case" "$OUT/refused"
{ cat tests/cases/model/hand_event.case; echo "table 0 1 5 000000600"; } > "$OUT/trailing.case"
python3 "$HERE/stimulus.py" "$OUT/trailing.case" "$OUT/trailing"

# STOCK RTL
build "$OUT/stock"
"$OUT/stock/Vtb_core" +stimulus="$OUT/refused" +actual="$OUT/refused.act" > /dev/null
expect_text "$OUT/refused.act" "error table write refused, link 0 page 0 entry 5" "write to the active page refused"
"$OUT/stock/Vtb_core" +stimulus="$OUT/trailing" +actual="$OUT/trailing.act" > /dev/null
expect_text "$OUT/trailing.act" "error table line 9 follows the last event" "table line after the last event"
"$OUT/stock/Vtb_core" +stimulus="$OUT/hand" +actual="$OUT/timeout.act" +timeout_clocks=400 > /dev/null
expect_text "$OUT/timeout.act" "error time-out" "testbench time-out"
if python3 "$HERE/compare.py" "$ROOT/build/tbcore/model/hand/verilator.exp" "$OUT/timeout.act" > "$OUT/timeout.compare"; then
    missed "compare passed an unfinished run"
else
    expect_text "$OUT/timeout.compare" "simulation did not finish" "unfinished run fails the comparison"
fi
"$OUT/stock/Vtb_core" +stimulus="$OUT/hand" +actual="$OUT/limit.act" +schedule_limit=3 > /dev/null
expect_text "$OUT/limit.act" "error schedule too long" "schedule limit"

# MUTANTS IN ONE BUILD
# Frame word 0 a clock late, filler frames with a valid word 1, one overflow
# added per bank and event, and unpacker counters that never answer.
mutate rtl/format/out_format.v "$OUT/mutants/out_format.v" \
    "localparam [5:0] FRAME_PHASE = 6'd17;" "localparam [5:0] FRAME_PHASE = 6'd18;"
mutate rtl/format/format_link.v "$OUT/mutants/format_link.v" \
    "word_next = frame_valid ? frame_second : IDLE_SECOND;" "word_next = frame_second;"
mutate rtl/core/merge_counters.v "$OUT/mutants/merge_counters.v" \
    "counters[add_bank] + {24'd0, add_count};" "counters[add_bank] + {24'd0, add_count} + 32'd1;"
mutate rtl/core/cell_unpack.v "$OUT/mutants/cell_unpack.v" \
    "reg_ack <= table_selected || counter_selected;" "reg_ack <= table_selected;"
build "$OUT/mutants/verilator" "$OUT"/mutants/*.v
"$OUT/mutants/verilator/Vtb_core" +stimulus="$OUT/hand" +actual="$OUT/mutants.act" > /dev/null
expect_text "$OUT/mutants.act" "error frame start on link 0 in phase 20" "frame word 0 out of phase 127"
expect_text "$OUT/mutants.act" "is not idle" "filler frame not idle"
expect_text "$OUT/mutants.act" "overflow 0 counted 1 in filler event" "count in a filler event"
expect_text "$OUT/mutants.act" "error no acknowledge from port 0" "register port without acknowledge"

# RESET IN TRAFFIC
# A match bit set in reset, and unpacker counters that reset clears.
RESET_SETTINGS=$(awk '$1 == "reset_in_traffic" { $1 = ""; $2 = ""; print }' "$HERE/variants.txt")
[ -n "$RESET_SETTINGS" ] || { echo "FAIL negative.sh: no reset_in_traffic in variants.txt"; exit 1; }
python3 "$HERE/stimulus.py" tests/cases/stimulus/typical.case "$OUT/typical"
mutate rtl/core/merge_network.v "$OUT/reset/merge_network.v" \
    "cell_match <= reset120 ? 80'd0 : match_next;" "cell_match <= reset120 ? 80'd1 : match_next;"
mutate rtl/core/cell_unpack.v "$OUT/reset/cell_unpack.v" \
    "unmapped    <= ((clearing && offset == 4'd0) ? 32'd0 : unmapped)" \
    "unmapped    <= ((clearing && offset == 4'd0) || clk120_reset ? 32'd0 : unmapped)"
build "$OUT/reset/verilator" "$OUT"/reset/*.v
"$OUT/reset/verilator/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/reset.act" $RESET_SETTINGS > /dev/null
expect_text "$OUT/reset.act" "crc_skip 0 counted 1 in filler event" "skipped phantom cell after the release"
expect_text "$OUT/reset.act" "error unmapped 0 fell from" "counter cleared by the reset"

# The cut event 5 must be compared on the lines that follow its "lost" line
"$OUT/stock/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/reset_stock.act" $RESET_SETTINGS > /dev/null
awk '$1 == "lost" && $2 == 5 { cut = 1 } !(cut && $1 ~ /^(out|count|list)$/ && $2 == 5) { print }' \
    "$OUT/reset_stock.act" > "$OUT/not_resent.act"

# SINGLE-DOMAIN RESETS
# Build A keeps window_found through a clk80 reset and reads the TX FIFOs
# five clocks late. Build B finds the window only at a mark and lets a TX
# FIFO take a framer frame that starts inside its own idle frame. Build C
# sends zero words in place of the idle frame at the first word 0 after a
# clk120 release.
settings_of() { awk -v name="$1" '$1 == name { $1 = ""; $2 = ""; print }' "$HERE/variants.txt"; }
RESET80=$(settings_of reset80_phase24)
JUMP120=$(settings_of reset120_jump)
[ -n "$RESET80" ] && [ -n "$JUMP120" ] || { echo "FAIL negative.sh: single-domain reset variants missing"; exit 1; }
mutate rtl/clock/window_timer.v "$OUT/single_a/window_timer.v" \
    "second_half  <= 1'b0;
            window_found <= 1'b0;" "second_half  <= 1'b0;"
mutate rtl/format/format_tx_fifo.v "$OUT/single_a/format_tx_fifo.v" \
    "read_pointer <= wrapped ? 4'd1 : read_pointer + 4'd1;" "read_pointer <= wrapped ? 4'd12 : read_pointer + 4'd1;"
mutate rtl/clock/window_timer.v "$OUT/single_b/window_timer.v" \
    "window_found <= !phase_fault;" "window_found <= !phase_fault && mark_sample;"
mutate rtl/format/format_tx_fifo.v "$OUT/single_b/format_tx_fifo.v" \
    "take_framer = !own_words || (word_start && !reset120 && (!idle_open || word_last));" \
    "take_framer = !own_words || (word_start && !reset120);"
TYPICAL_EXPECTED=$ROOT/build/tbcore/model/expected/typical.exp
for build_name in single_a single_b; do
    build "$OUT/$build_name/verilator" "$OUT/$build_name"/*.v
    "$OUT/$build_name/verilator/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/$build_name.80.act" $RESET80 > /dev/null
    "$OUT/$build_name/verilator/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/$build_name.120.act" $JUMP120 > /dev/null
done
expect_text "$OUT/single_a.80.act" "error window_found not low at the first clk80 edge" "window_found kept through a clk80 reset"
expect_text "$OUT/single_a.120.act" "error TX FIFO delay of" "TX FIFO read late"
expect_text "$OUT/single_b.80.act" "error window_found low in clk80 clock" "window found late"
expect_text "$OUT/single_b.120.act" "error TX link 0 sends" "idle frame cut after a clk120 reset"
mutate rtl/format/format_tx_fifo.v "$OUT/single_c/format_tx_fifo.v" \
    "open_ahead = ((reset120 || idle_again) && frame_end)" "open_ahead = (reset120 && frame_end)"
build "$OUT/single_c/verilator" "$OUT/single_c"/*.v
"$OUT/single_c/verilator/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/single_c.120.act" $JUMP120 > /dev/null
expect_text "$OUT/single_c.120.act" "error TX link 0 sends" "no idle frame after a clk120 release"

# Cut frames on the comparison side, from a good clk80 run
"$OUT/stock/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/reset80.act" $RESET80 > /dev/null
awk '$1 == "cut" && $4 == "void" && !done { $4 = "sent"; done = 1 } { print }' "$OUT/reset80.act" > "$OUT/void_sent.act"
awk '$1 == "cut" && $4 == "sent" && !done { $4 = "void"; done = 1 } { print }' "$OUT/reset80.act" > "$OUT/sent_void.act"
awk '!($1 == "cut" && $4 == "void") { print }' "$OUT/reset80.act" > "$OUT/no_void.act"

# Single-domain settings the testbench must refuse
for settings in "+reset_event=7 +reset_domain=80" "+reset_event=7 +reset_domain=80 +reset_length80=2 +release_shift=3" \
                "+reset_event=7 +reset_domain=120 +reset_phase=22" "+reset_event=7 +reset_domain=120 +release_shift=21"; do
    if "$OUT/stock/Vtb_core" +stimulus="$OUT/typical" +actual="$OUT/refused_settings.act" $settings > "$OUT/settings.out" 2>&1; then
        missed "testbench ran with $settings"
    else
        caught "testbench refuses $settings: $(grep -m1 -o 'tb_core: .*' "$OUT/settings.out")"
    fi
done

# COMPARISON
EXPECTED=$ROOT/build/tbcore/model/hand/verilator.exp
"$OUT/stock/Vtb_core" +stimulus="$OUT/hand" +actual="$OUT/hand.act" > /dev/null
awk '$1 == "verdict" && $3 == 2 { $4 = 1 - $4 } { print }' "$EXPECTED" > "$OUT/verdict.exp"
awk '$1 == "count" && $3 == "unmapped" && $4 == 1 { $5 = $5 + 1 } { print }' "$EXPECTED" > "$OUT/count.exp"
awk '$1 == "out" && $3 == 1 { $5 = "0501" } { print }' "$EXPECTED" > "$OUT/word.exp"
grep -v '^out 0 3' "$EXPECTED" > "$OUT/missing.exp"
sed '/^out 0 3/d' "$OUT/hand.act" > "$OUT/missing.act"
{ cat "$OUT/hand.act"; echo "outt 0 0"; } > "$OUT/unparsed.act"
awk '$1 == "list" && $3 == 4 { $5 = "02401f" } { print }' "$OUT/hand.act" > "$OUT/list.act"
check_compare() {   # expected, actual, text, what
    if python3 "$HERE/compare.py" "$1" "$2" > "$OUT/compare.out"; then
        missed "$4 passed the comparison"
    else
        expect_text "$OUT/compare.out" "$3" "$4"
    fi
}
check_compare "$OUT/verdict.exp" "$OUT/hand.act" "event 0 verdict of link 2 is 1, expected 0" "verdict differs from the model"
check_compare "$OUT/count.exp" "$OUT/hand.act" "event 0 unmapped 1 is 1, expected 2" "count differs from the model"
check_compare "$OUT/word.exp" "$OUT/hand.act" "event 0 out link 1 word 1 is 0500, expected 0501" "frame word 1 differs"
check_compare "$EXPECTED" "$OUT/missing.act" "event 0 out link 3 missing" "missing frame"
check_compare "$OUT/missing.exp" "$OUT/hand.act" "unexpected line for event 0 (out)" "frame the model does not have"
check_compare "$EXPECTED" "$OUT/unparsed.act" "unparsed line" "unparsed testbench line"
check_compare "$EXPECTED" "$OUT/list.act" "event 0 bin 4 holds 2 02401f" "bank list differs from the frames"
check_compare "$ROOT/build/tbcore/model/expected/typical.exp" "$OUT/not_resent.act" "FAIL: event 5 " "cut event not sent again"
check_compare "$TYPICAL_EXPECTED" "$OUT/single_a.80.act" "(sent in the clk80 reset)" "event in a clk80 reset sent valid"
check_compare "$TYPICAL_EXPECTED" "$OUT/void_sent.act" "(sent in the clk80 reset)" "idle frame of a void event taken as sent"
check_compare "$TYPICAL_EXPECTED" "$OUT/sent_void.act" "not idle, word 1" "valid frame of an event taken as void"
check_compare "$TYPICAL_EXPECTED" "$OUT/no_void.act" "no event void in the clk80 reset" "clk80 reset without a void event"

# CASE CONVERTER
sed '$s/ [0-9a-f]*$//' tests/cases/model/hand_event.case > "$OUT/short_frame.case"
sed 's/^frame 2 c5a3 0500 100f/frame 2 c5a3 0500 10zf/' tests/cases/model/hand_event.case > "$OUT/bad_digit.case"
sed 's/^frame 1 c5a3/frame 1 0000/' tests/cases/model/hand_event.case > "$OUT/no_marker.case"
grep -v '^frame 4' tests/cases/model/hand_event.case > "$OUT/four_frames.case"
for case in short_frame bad_digit no_marker four_frames; do
    cmp -s "$OUT/$case.case" tests/cases/model/hand_event.case && { missed "$case.case unchanged"; continue; }
    if python3 "$HERE/stimulus.py" "$OUT/$case.case" "$OUT/$case" > "$OUT/$case.log"; then
        missed "stimulus.py accepted $case.case"
    else
        caught "stimulus.py rejects $case.case: $(cat "$OUT/$case.log")"
    fi
done

echo "negative checks: $failures missed"
[ $failures -eq 0 ]
