BUILD := build
PYTHON := python3
export TMPDIR := /tmp

.PHONY: test lint pins model-check core host link top synth crossings sdf bank format unpack merge spy clock \
        model model-faults figures mutants mutants-selftest link-long top-release unit-timing pnr results \
        long-run coverage netlist-smoke four-state release

# CI
test: lint pins model-check core host link top synth crossings sdf bank format unpack merge spy clock mutants

$(BUILD)/.dir:
	mkdir -p $(BUILD)
	touch $@

lint: $(BUILD)/.dir
	scripts/lint.sh

pins: $(BUILD)/.dir
	$(PYTHON) scripts/check_pins.py --lpf constraints/tcs.lpf --ports tests/cases/pins/ports.txt --doc doc/pinout.rst
	$(PYTHON) tests/cases/pins/run_cases.py

model-check: $(BUILD)/.dir
	$(MAKE) -C model check BUILD=$(CURDIR)/$(BUILD)/model

bank: $(BUILD)/.dir
	$(PYTHON) tests/tb_bank/run.py --simulator both --build $(BUILD)/tbbank

format: $(BUILD)/.dir
	$(PYTHON) tests/cases/format/margin.py
	$(PYTHON) tests/cases/format/ebr_pins.py --build $(BUILD)/ebr_pins
	$(PYTHON) tests/tb_format/run.py --simulator both --build $(BUILD)/tbformat

merge: $(BUILD)/.dir
	$(PYTHON) tests/tb_merge/run.py --simulator both --build $(BUILD)/tbmerge
	tests/tb_counters/run.sh --build $(BUILD)/tbcounters

unpack: $(BUILD)/.dir
	$(PYTHON) tests/tb_unpack/run.py --simulator both --build $(BUILD)/tbunpack

spy: $(BUILD)/.dir
	$(PYTHON) tests/tb_spy/run.py --simulator both --build $(BUILD)/tbspy

clock: $(BUILD)/.dir
	$(PYTHON) tests/tb_clock/run.py --simulator both --build $(BUILD)/tbclock

core: $(BUILD)/.dir
	tests/tb_core/run.sh --simulator both --build $(BUILD)/tbcore

host: $(BUILD)/.dir
	$(PYTHON) tests/tb_host/run.py --simulator both --build $(BUILD)/tbhost

link: $(BUILD)/.dir
	$(PYTHON) tests/tb_link/run.py --simulator both --build $(BUILD)/tblink
	tests/cases/link_search/run.sh $(BUILD)/link_search

top: $(BUILD)/.dir
	$(PYTHON) tests/tb/run_tb.py --set ci --build $(BUILD)/tbtop

synth: $(BUILD)/.dir
	scripts/synth.sh $(BUILD)/synth

crossings: $(BUILD)/.dir
	tests/cases/crossings/run.sh $(BUILD)/crossings

sdf: $(BUILD)/.dir
	tests/cases/sdf/run.sh $(BUILD)/sdf

# OUTSIDE CI
model: $(BUILD)/.dir
	$(MAKE) -C formal OUT=$(CURDIR)/$(BUILD)/formal

model-faults: $(BUILD)/.dir
	$(MAKE) -C formal OUT=$(CURDIR)/$(BUILD)/formal check-faults

figures: $(BUILD)/.dir
	$(MAKE) -C model figures BUILD=$(CURDIR)/$(BUILD)/model

mutants: $(BUILD)/.dir
	$(PYTHON) tests/cases/mutants/run_selftest.py --quick
	$(PYTHON) scripts/mutants/run.py --build $(BUILD)/mutants
	tests/cases/mutants/equivalence/run.sh $(BUILD)/mutants/equivalence

unit-timing: $(BUILD)/.dir
	tests/cases/unit_timing/run_selftest.sh $(BUILD)/unit_timing/selftest
	missed=0; for unit in insert_bank merge_network cell_unpack link_rx out_format spy host_port clock_reset; do \
	    scripts/unit_timing.sh $$unit $(BUILD)/unit_timing/$$unit || missed=$$((missed + 1)); \
	done; echo "unit timing: $$missed units missed"; [ $$missed -eq 0 ]

mutants-selftest: $(BUILD)/.dir
	$(PYTHON) tests/cases/mutants/run_selftest.py

link-long: $(BUILD)/.dir
	$(PYTHON) tests/tb_link/run.py --simulator both --long --build $(BUILD)/tblink-long

top-release: $(BUILD)/.dir
	$(PYTHON) tests/tb/run_tb.py --set release --build $(BUILD)/tbtop-release

pnr: $(BUILD)/.dir
	scripts/pnr.sh $(BUILD)/pnr 1

results: test model model-faults figures mutants link-long top-release unit-timing pnr

# RELEASE
long-run: $(BUILD)/.dir
	$(PYTHON) tests/release/long_run.py --build $(BUILD)/long-run

coverage: $(BUILD)/.dir
	status=0; \
	$(PYTHON) tests/tb/run_tb.py --set release --jobs 4 --coverage --build $(BUILD)/coverage/release || status=1; \
	$(PYTHON) tests/release/long_run.py --coverage --build $(BUILD)/coverage/long || status=1; \
	$(PYTHON) tests/release/coverage_report.py $(BUILD)/coverage/release/verilator \
	    $(BUILD)/coverage/long/run/verilator --out $(BUILD)/coverage || status=1; \
	[ $$status -eq 0 ]

netlist-smoke: $(BUILD)/.dir
	$(PYTHON) tests/release/check_primitives.py --build $(BUILD)/primitives
	scripts/stage.sh synth-$(subst /,_,$(BUILD))_synth rtl constraints/tcs.lpf scripts/synth.sh -- scripts/synth.sh $(BUILD)/synth
	$(PYTHON) tests/release/netlist_smoke.py --json $(BUILD)/synth/tcs_top.json --build $(BUILD)/netlist

four-state: $(BUILD)/.dir
	$(PYTHON) tests/release/four_state.py --build $(BUILD)/four-state

release: $(BUILD)/.dir
	scripts/release.sh $(BUILD)/release
