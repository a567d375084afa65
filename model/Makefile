BUILD ?= ../build/model
ROOT := ..
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR ?= /tmp

VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3

# Integer loop variables leave their upper bits unused, so UNUSEDSIGNAL is
# off. Verilator 5.046 aborts in its life pass on a top module that drives
# the model with constants only (the self-test), so that pass is off too.
VERILATOR_FLAGS := --binary --build-jobs 2 -Wall -Wno-UNUSEDSIGNAL -fno-life
IVERILOG_FLAGS := -g2012 -Wall

MODEL := sorter_model.v
HAND := $(ROOT)/tests/cases/model/hand_event
SELFTEST := $(ROOT)/tests/cases/model/model_selftest.v
CASES := $(sort $(wildcard $(ROOT)/tests/cases/stimulus/*.case))

VL := $(BUILD)/verilator
IV := $(BUILD)/icarus
VL_CASE := $(VL)/model_case/Vmodel_case
VL_FIGURES := $(VL)/model_figures/Vmodel_figures
VL_SELFTEST := $(VL)/model_selftest/Vmodel_selftest
IV_CASE := $(IV)/model_case.vvp
IV_FIGURES := $(IV)/model_figures.vvp
IV_SELFTEST := $(IV)/model_selftest.vvp

SMOKE_EVENTS ?= 300
FIGURE_EVENTS ?= 100000

.PHONY: check figures tools selftest hand hand-negative malformed stimulus cases figures-smoke clean

check: selftest hand hand-negative malformed stimulus cases figures-smoke
	@echo "model check passed"

tools:
	@for tool in $(VERILATOR) $(IVERILOG) $(VVP) $(PYTHON); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# BUILDS
$(VL_CASE): $(MODEL) model_case.v | tools
	mkdir -p $(VL)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module model_case -Mdir $(dir $@) $^ > $(VL)/model_case.log 2>&1 \
	    || { cat $(VL)/model_case.log; exit 1; }

$(VL_FIGURES): $(MODEL) model_figures.v | tools
	mkdir -p $(VL)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module model_figures -Mdir $(dir $@) $^ > $(VL)/model_figures.log 2>&1 \
	    || { cat $(VL)/model_figures.log; exit 1; }

$(VL_SELFTEST): $(MODEL) $(SELFTEST) | tools
	mkdir -p $(VL)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module model_selftest -Mdir $(dir $@) $^ > $(VL)/model_selftest.log 2>&1 \
	    || { cat $(VL)/model_selftest.log; exit 1; }

$(IV)/%.vvp: $(MODEL) %.v | tools
	mkdir -p $(IV)
	$(IVERILOG) $(IVERILOG_FLAGS) -s $* -o $@ $^

$(IV_SELFTEST): $(MODEL) $(SELFTEST) | tools
	mkdir -p $(IV)
	$(IVERILOG) $(IVERILOG_FLAGS) -s model_selftest -o $@ $^

# SELF-TEST AND HAND-WORKED EVENT
selftest: $(VL_SELFTEST) $(IV_SELFTEST)
	$(VL_SELFTEST) +verilator+quiet
	$(VVP) -n $(IV_SELFTEST)

hand: $(VL_CASE) $(IV_CASE)
	mkdir -p $(BUILD)/hand
	$(VL_CASE) +verilator+quiet +case=$(HAND).case +expected=$(BUILD)/hand/verilator.exp
	$(VVP) -n $(IV_CASE) +case=$(HAND).case +expected=$(BUILD)/hand/icarus.exp
	$(PYTHON) compare_expected.py $(HAND).exp $(BUILD)/hand/verilator.exp
	$(PYTHON) compare_expected.py $(HAND).exp $(BUILD)/hand/icarus.exp

# The comparison must reject the hand-worked file with one cell word changed
# (link 2, frame word 16, c064 to c065).
hand-negative: hand
	awk '$$1 == "out" && $$2 == 0 && $$3 == 2 { $$20 = "c065" } { print }' $(HAND).exp > $(BUILD)/hand/changed.exp
	! cmp -s $(HAND).exp $(BUILD)/hand/changed.exp
	status=0; $(PYTHON) compare_expected.py $(BUILD)/hand/changed.exp $(BUILD)/hand/verilator.exp || status=$$?; \
	    test $$status -eq 1 || { echo "changed word not caught (status $$status)"; exit 1; }
	@echo "hand-negative: changed word caught"

# Every malformed copy of the hand-worked case must be rejected.
malformed: $(VL_CASE) $(IV_CASE)
	rm -rf $(BUILD)/malformed
	mkdir -p $(BUILD)/malformed
	sed '$$s/ [0-9a-f]*$$//' $(HAND).case > $(BUILD)/malformed/short_frame.case
	sed 's/^frame 2 c5a3 0500 100f/frame 2 c5a3 0500 10zf/' $(HAND).case > $(BUILD)/malformed/bad_digit.case
	sed 's/^frame 1 c5a3/frame 1 0000/' $(HAND).case > $(BUILD)/malformed/no_marker.case
	{ cat $(HAND).case; echo "table 0 0 5 000000600"; } > $(BUILD)/malformed/active_page.case
	@for case in $(BUILD)/malformed/*.case; do \
	    ! cmp -s $$case $(HAND).case || { echo "$$case was not changed"; exit 1; }; \
	    ! $(VL_CASE) +verilator+quiet +case=$$case +expected=$(BUILD)/malformed/verilator.exp > $$case.verilator.log 2>&1 \
	        || { echo "Verilator model accepted $$case"; exit 1; }; \
	    ! $(VVP) -n $(IV_CASE) +case=$$case +expected=$(BUILD)/malformed/icarus.exp > $$case.icarus.log 2>&1 \
	        || { echo "Icarus model accepted $$case"; exit 1; }; \
	    grep -h '^model_case:' $$case.icarus.log; \
	done

# STIMULUS CASES
stimulus: | tools
	rm -rf $(BUILD)/stimulus
	$(PYTHON) $(ROOT)/tests/gen/make_cases.py --out $(BUILD)/stimulus
	diff -r $(ROOT)/tests/cases/stimulus $(BUILD)/stimulus
	@echo "stimulus: committed cases match the generator"

cases: $(VL_CASE) $(IV_CASE)
	test -n "$(CASES)" || { echo "no stimulus cases"; exit 1; }
	mkdir -p $(BUILD)/expected
	@for case in $(CASES); do \
	    name=$$(basename $$case .case); \
	    $(VL_CASE) +verilator+quiet +case=$$case +expected=$(BUILD)/expected/$$name.exp > /dev/null; \
	    $(VVP) -n $(IV_CASE) +case=$$case +expected=$(BUILD)/expected/$$name.icarus.exp > /dev/null; \
	    cmp $(BUILD)/expected/$$name.exp $(BUILD)/expected/$$name.icarus.exp; \
	    events=$$(grep -c '^event ' $$case); \
	    frames=$$(grep -c '^out ' $(BUILD)/expected/$$name.exp); \
	    test $$frames -eq $$((4 * events)) || { echo "$$name: $$frames output frames for $$events events"; exit 1; }; \
	    echo "$$name: $$events events, Verilator and Icarus agree"; \
	done

# FIGURES
figures-smoke: $(VL_FIGURES) $(IV_FIGURES)
	mkdir -p $(BUILD)/figures
	$(VL_FIGURES) +verilator+quiet +events=$(SMOKE_EVENTS) +report=$(BUILD)/figures/smoke.verilator.txt > /dev/null
	$(VVP) -n $(IV_FIGURES) +events=$(SMOKE_EVENTS) +report=$(BUILD)/figures/smoke.icarus.txt > /dev/null
	cmp $(BUILD)/figures/smoke.verilator.txt $(BUILD)/figures/smoke.icarus.txt
	$(VL_FIGURES) +verilator+quiet +events=$(SMOKE_EVENTS) +fill=100 +hot=100 +shape=bank +cluster=60 \
	    +report=$(BUILD)/figures/smoke_bank.verilator.txt > /dev/null
	$(VVP) -n $(IV_FIGURES) +events=$(SMOKE_EVENTS) +fill=100 +hot=100 +shape=bank +cluster=60 \
	    +report=$(BUILD)/figures/smoke_bank.icarus.txt > /dev/null
	cmp $(BUILD)/figures/smoke_bank.verilator.txt $(BUILD)/figures/smoke_bank.icarus.txt
	awk '$$1 == "overflow_fraction" { found = 1; if ($$2 != 1) exit 1 } END { if (!found) exit 1 }' \
	    $(BUILD)/figures/smoke_bank.verilator.txt || { echo "hot-bank smoke: not every event overflowed"; exit 1; }
	@echo "figures-smoke: $(SMOKE_EVENTS) events, Verilator and Icarus agree"

figures: $(VL_FIGURES)
	mkdir -p $(BUILD)/figures
	time $(VL_FIGURES) +verilator+quiet +events=$(FIGURE_EVENTS) +fill=50 +report=$(BUILD)/figures/fill50.txt
	time $(VL_FIGURES) +verilator+quiet +events=$(FIGURE_EVENTS) +fill=30 +report=$(BUILD)/figures/fill30.txt
	time $(VL_FIGURES) +verilator+quiet +events=$(FIGURE_EVENTS) +fill=100 +report=$(BUILD)/figures/fill100.txt
	time $(VL_FIGURES) +verilator+quiet +events=$(FIGURE_EVENTS) +fill=30 +shape=bank +cluster=48 \
	    +report=$(BUILD)/figures/bank30.txt
	time $(VL_FIGURES) +verilator+quiet +events=$(FIGURE_EVENTS) +fill=100 +hot=100 +shape=bank +cluster=60 \
	    +report=$(BUILD)/figures/bank100.txt

clean:
	rm -rf $(VL) $(IV) $(BUILD)/hand $(BUILD)/stimulus $(BUILD)/expected $(BUILD)/figures
