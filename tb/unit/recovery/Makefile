# ----------------------------------------------------------------------------
# Makefile  -  recovery unit testbenches
# ----------------------------------------------------------------------------
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/recovery/unit
SEEDS   ?= 1 2 3
VFLAGS  := --binary --timing -O2 -Wno-fatal -Wno-TIMESCALEMOD

COMMON  := $(ROOT)/rtl/pkg/tsn_pkg.sv $(ROOT)/rtl/recovery/tsn_recovery_ram.sv
STATE   := $(ROOT)/rtl/recovery/tsn_recovery_state.sv
UNIT    := $(COMMON) $(ROOT)/rtl/recovery/tsn_recovery_lookup.sv $(STATE) \
           $(ROOT)/rtl/recovery/tsn_recovery.sv

.PHONY: lint state frames seeded

lint:
	verilator --lint-only -Wall $(ROOT)/flow/lint.vlt $(UNIT) --top-module tsn_recovery

# ============================================================================
# Builds
# ============================================================================
$(BUILD)/state/Vtb_recovery_state: $(COMMON) $(STATE) tb_recovery_state.sv
	@mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_recovery_state -Mdir $(BUILD)/state $^

$(BUILD)/frames/Vtb_recovery: $(UNIT) tb_recovery.sv
	@mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_recovery -Mdir $(BUILD)/frames $^

# The seeded copy clears the slot of RecovSeqNum with the run above it,
# the pipeline model's WIDE_CLEAR fault.
$(BUILD)/seeded/tsn_recovery_state.sv: $(STATE)
	@mkdir -p $(@D)
	sed -e "s/assign above_newest  = ~newest_mask;/assign above_newest  = ~(newest_mask >> 1);/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { rm -f $@; echo "seeded copy: edit did not apply"; exit 1; }

$(BUILD)/seeded/Vtb_recovery_state: $(COMMON) $(BUILD)/seeded/tsn_recovery_state.sv tb_recovery_state.sv
	@mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_recovery_state -Mdir $(BUILD)/seeded $^

# ============================================================================
# Runs
# ============================================================================
state: $(BUILD)/state/Vtb_recovery_state
	for seed in $(SEEDS); do $< +seed=$$seed +count=20000 || exit 1; done

frames: $(BUILD)/frames/Vtb_recovery
	for seed in $(SEEDS); do $< +seed=$$seed +frames=4000 || exit 1; done

seeded: $(BUILD)/seeded/Vtb_recovery_state
	@if $< +seed=1 +count=2000 > $(BUILD)/seeded/run.log 2>&1; then \
	  echo "FAIL: the seeded clear fault was not detected"; exit 1; fi
	@grep -m3 FAIL $(BUILD)/seeded/run.log
	@echo "PASS: seeded clear fault detected"
