# ----------------------------------------------------------------------------
# Makefile  -  Murphi models of vector recovery
# ----------------------------------------------------------------------------
BUILD  ?= ../build/models
RUMUR  ?= rumur
CC     := gcc
CFLAGS := -O2 -mcx16
LIMIT  := 300
MEMORY := 8000000

CHECKS := recovery_msg recovery_pipe recovery_pipe_pairs recovery_pipe_handles recovery_pipe_time
SEEDS  := recovery_msg_early_timeout recovery_pipe_early_decide recovery_pipe_early_write \
          recovery_pipe_wide_clear recovery_pipe_no_count_wait

.PHONY: all seeded clean
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.pass)

seeded: $(SEEDS:%=$(BUILD)/%.caught)

# ============================================================================
# Model variants
# ============================================================================
# Each variant is the checked-in model with some constants changed. The
# edit must change the stated number of lines, or a variant could silently
# equal its base.
define variant
$(BUILD)/$(1).m: $(2).m
	@mkdir -p $$(@D)
	sed -e '$(3)' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = $(4) || { rm -f $$@; echo "variant $(1): edit did not apply"; exit 1; }
endef

$(eval $(call variant,recovery_msg_early_timeout,recovery_msg,s/^  EARLY_TIMEOUT : false;/  EARLY_TIMEOUT : true;/,1))
$(eval $(call variant,recovery_pipe_pairs,recovery_pipe,s/^  WORD_SLOTS : 2;/  WORD_SLOTS : 1;/;s/^  WORDS      : 2;/  WORDS      : 4;/;s/^  PAIRS      : 1;/  PAIRS      : 2;/,3))
$(eval $(call variant,recovery_pipe_handles,recovery_pipe,s/^  HANDLES    : 1;/  HANDLES    : 2;/;s/^  SEQ_MOD    : 8;/  SEQ_MOD    : 4;/;s/^  HIST       : 4;/  HIST       : 2;/;s/^  WORD_SLOTS : 2;/  WORD_SLOTS : 1;/,4))
$(eval $(call variant,recovery_pipe_time,recovery_pipe,s/^  MS_MOD     : 1;/  MS_MOD     : 2;/;s/^  TIMEOUT    : 0;/  TIMEOUT    : 1;/,2))
$(eval $(call variant,recovery_pipe_early_decide,recovery_pipe,s/^  EARLY_DECIDE  : false;/  EARLY_DECIDE  : true;/,1))
$(eval $(call variant,recovery_pipe_early_write,recovery_pipe,s/^  EARLY_WRITE   : false;/  EARLY_WRITE   : true;/,1))
$(eval $(call variant,recovery_pipe_wide_clear,recovery_pipe,s/^  WIDE_CLEAR    : false;/  WIDE_CLEAR    : true;/,1))
$(eval $(call variant,recovery_pipe_no_count_wait,recovery_pipe,s/^  NO_COUNT_WAIT : false;/  NO_COUNT_WAIT : true;/,1))

$(BUILD)/%.m: %.m
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Verifier build and run
# ============================================================================
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $< -o $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A pass needs a completed search with no error; a time-out or crash fails.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	( ulimit -v $(MEMORY); timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 ); \
	  code=$$?; grep -A2 'State Space Explored' $(BUILD)/$*.log | tr -s '\n\t' ' '; echo; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "FAIL $*: exit $$code, see $(BUILD)/$*.log"; exit 1; fi
	@echo "PASS $*" | tee $@

# A seeded fault is caught only if the search stops on an error of the model.
$(BUILD)/%.caught: $(BUILD)/%.bin
	@rm -f $@
	( ulimit -v $(MEMORY); timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 ); \
	  code=$$?; grep -m1 -E 'Assertion failed|Invariant|failed' $(BUILD)/$*.log; \
	  if [ $$code -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	    echo "FAIL $*: seeded fault not caught (exit $$code)"; exit 1; fi
	@echo "CAUGHT $*" | tee $@

clean:
	rm -rf $(BUILD)
