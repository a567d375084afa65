OUT ?= ../build/formal
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16 -std=c11
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := $(basename $(wildcard *.m))

# PER-MODEL RUMUR OPTIONS

host_protocol_RUMURFLAGS := --deadlock-detection stuck

# FAULT VARIANTS

FAULTS += host_protocol.plan host_protocol.no_sync host_protocol.no_epoch_check \
          host_protocol.no_answer_tag host_protocol.sync_answer_reused \
          host_protocol.epoch_wrap

host_protocol.plan_SET := VARIANT=PLAN HOST_RESTARTS=0
host_protocol.plan_EXPECT := stale request executed after a later one
host_protocol.no_sync_SET := VARIANT=NO_SYNC HOST_RESTARTS=0
host_protocol.no_sync_EXPECT := liveness property "host can finish" violated
host_protocol.no_epoch_check_SET := VARIANT=NO_EPOCH_CHECK
host_protocol.no_epoch_check_EXPECT := stale request executed after a later one
host_protocol.no_answer_tag_SET := VARIANT=NO_ANSWER_TAG
host_protocol.no_answer_tag_EXPECT := host accepted the answer of another request
host_protocol.sync_answer_reused_SET := VARIANT=SYNC_ANSWER_REUSED
host_protocol.sync_answer_reused_EXPECT := host accepted the answer of another request
host_protocol.epoch_wrap_SET := BOARD_RESETS=2
host_protocol.epoch_wrap_EXPECT := request executed twice

# Faults that do not depend on energy run with one energy to stay inside the
# time limit on one thread.
FAULTS += insert_pipeline.forward_row_only insert_pipeline.shared_touched \
          insert_pipeline.read_to_window insert_pipeline.early_count_copy \
          insert_pipeline.single_verdict insert_pipeline.verdict_too_early \
          insert_pipeline.verdict_too_late

insert_pipeline.forward_row_only_SET := VARIANT=FORWARD_ROW_ONLY ENERGIES=1
insert_pipeline.forward_row_only_EXPECT := bin count differs from the reference
insert_pipeline.shared_touched_SET := VARIANT=SHARED_TOUCHED
insert_pipeline.shared_touched_EXPECT := bin count differs from the reference
insert_pipeline.read_to_window_SET := VARIANT=READ_TO_WINDOW ENERGIES=1
insert_pipeline.read_to_window_EXPECT := bin count differs from the reference
insert_pipeline.early_count_copy_SET := VARIANT=EARLY_COUNT_COPY
insert_pipeline.early_count_copy_EXPECT := bin count differs from the reference
insert_pipeline.single_verdict_SET := VARIANT=SINGLE_VERDICT
insert_pipeline.single_verdict_EXPECT := block-RAM list differs from the reference
insert_pipeline.verdict_too_early_SET := VARIANT=VERDICT_TOO_EARLY
insert_pipeline.verdict_too_early_EXPECT := block-RAM list differs from the reference
insert_pipeline.verdict_too_late_SET := VARIANT=VERDICT_TOO_LATE ENERGIES=1
insert_pipeline.verdict_too_late_EXPECT := bin count differs from the reference

# TARGETS

.NOTPARALLEL:
.DELETE_ON_ERROR:
.PHONY: all check-faults tools clean $(MODELS:%=run-%) $(FAULTS:%=check-%)

all: $(MODELS:%=run-%)

check-faults: $(FAULTS:%=check-%)

tools:
	@for tool in $(RUMUR) $(CC) timeout awk; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)

# BUILD

$(MODELS:%=$(OUT)/%.c): $(OUT)/%.c: %.m | tools $(OUT)
	$(RUMUR) --threads $(THREADS) $($*_RUMURFLAGS) $< -o $@

$(FAULTS:%=$(OUT)/%.m): $(OUT)/%.m: $(wildcard *.m) | $(OUT)
	cp $(basename $*).m $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : [^;]*;" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

# Fault variants run on one thread so that the first violation found is
# always the same shortest trace.
$(FAULTS:%=$(OUT)/%.c): $(OUT)/%.c: $(OUT)/%.m | tools
	$(RUMUR) --threads 1 $($(basename $*)_RUMURFLAGS) $< -o $@

$(MODELS:%=$(OUT)/%) $(FAULTS:%=$(OUT)/%): $(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN

# Sets status, states, seconds and verdict for the verifier $(1).
define run_verifier
status=0; timeout $(TIME_LIMIT) $(1) > $(1).log 2>&1 || status=$$?; \
states=$$(awk '/^[ \t]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$/ {n = $$1} END {print n}' $(1).log); \
seconds=$$(awk '/^[ \t]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$/ {n = $$7; sub(/s\.$$/, "", n)} END {print n}' $(1).log); \
verdict=$$(awk 'found && NF {sub(/^[ \t]+/, ""); print; exit} \
  /error trace for the error/ {found = 1} \
  /liveness property .* violated/ {sub(/^[ \t]+/, ""); sub(/:$$/, ""); print; exit}' $(1).log); \
if [ $$status -eq 124 ]; then verdict="time-out after $(TIME_LIMIT) s"; fi; \
if [ -z "$$verdict" ]; then verdict="exit status $$status, no verdict in $(1).log"; fi
endef

$(MODELS:%=run-%): run-%: $(OUT)/%
	@$(call run_verifier,$<); \
	if [ $$status -eq 0 ] && grep -q "No error found" $<.log && [ -n "$$states" ] && [ -n "$$seconds" ]; then \
	  echo "$*: pass, $$states states, $$seconds s"; \
	else \
	  echo "$*: FAIL, $$verdict"; exit 1; \
	fi

$(FAULTS:%=check-%): check-%: $(OUT)/%
	@$(call run_verifier,$<); \
	expect='$($*_EXPECT)'; \
	if [ -z "$$expect" ]; then \
	  echo "$*: FAIL, no expected violation set"; exit 1; \
	elif [ $$status -eq 1 ] && [ -n "$$states" ] && \
	   case "$$verdict" in *"$$expect"*) true;; *) false;; esac; then \
	  echo "$*: fails as expected ($$expect), $$states states, $$seconds s"; \
	elif [ $$status -eq 0 ]; then \
	  echo "$*: FAIL, no violation found"; exit 1; \
	else \
	  echo "$*: FAIL, $$verdict"; exit 1; \
	fi
