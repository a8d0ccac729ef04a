# ============================================================================
# Makefile : rumur runs of the resize protocol models
# ============================================================================

SHELL      := /bin/bash
BUILD      := $(abspath ..)/build/protocol
CC         := cc
CFLAGS     := -O2 -mcx16 -pthread
TIME_LIMIT := 300
THREADS    := 4

MESSAGES := resize_messages.m
PIPELINE := resize_pipeline.m

# constant overrides, applied with sed to a copy of the model
set = -e 's/^\(  $(1): *\)[0-9]*;/\1$(2);/'
OVERRUN_SIZE := $(call set,OUTSTANDING,2) $(call set,LINE_DEPTH,1) $(call set,RATES,2) \
                $(call set,RATE_MAX,1) $(call set,TAGS,3)
ENABLE_SIZE  := $(call set,TAGS,2) $(call set,LINE_DEPTH,1) $(call set,HOST,1) $(call set,LOSSY,1)
PIPELINE_ENABLE_SIZE := $(call set,HOST,2) $(call set,OUTSTANDING,1)
NO_LIVENESS  := -e '/^liveness/,$$d'

# ---------------------------------------------------------------- runs

PASS := messages messages_overrun messages_enable pipeline pipeline_late_write pipeline_enable

FAIL := messages_m1 messages_m2 messages_m3 messages_m4_order messages_m4_overrun \
        messages_m5 messages_m6 messages_m7 messages_m8 messages_m9 messages_m10 messages_m11 \
        messages_lossy \
        pipeline_m1 pipeline_m2 pipeline_m3 pipeline_m4 pipeline_m5 pipeline_m6 pipeline_m7 \
        pipeline_m8 pipeline_m9

messages:             MODEL := $(MESSAGES)
messages_overrun:     MODEL := $(MESSAGES)
messages_overrun:     EDITS := $(OVERRUN_SIZE)
messages_enable:      MODEL := $(MESSAGES)
messages_enable:      EDITS := $(ENABLE_SIZE)
pipeline:             MODEL := $(PIPELINE)
pipeline_late_write:  MODEL := $(PIPELINE)
pipeline_late_write:  EDITS := $(call set,WRITE_BACK,10) $(NO_LIVENESS)
pipeline_enable:      MODEL := $(PIPELINE)
pipeline_enable:      EDITS := $(PIPELINE_ENABLE_SIZE)

# Each mutation breaks one rule of the design and must trip the named check.
messages_m%:          MODEL := $(MESSAGES)
messages_m1:          EDITS := $(call set,MUTATION,1)
messages_m1:          EXPECT := every request answered
messages_m2:          EDITS := $(call set,MUTATION,2)
messages_m2:          EXPECT := rate at the marked frame
messages_m3:          EDITS := $(call set,MUTATION,3)
messages_m3:          EXPECT := one accepted answer per mark
messages_m3:          FLAGS := --max-errors 100
messages_m4_order:    MODEL := $(MESSAGES)
messages_m4_order:    EDITS := $(call set,MUTATION,4)
messages_m4_order:    EXPECT := answers in request order, each once
messages_m4_overrun:  MODEL := $(MESSAGES)
messages_m4_overrun:  EDITS := $(call set,MUTATION,4)
messages_m4_overrun:  EXPECT := overrun only from a far end that breaks its rule
messages_m4_overrun:  FLAGS := --max-errors 100
messages_m5:          EDITS := $(call set,MUTATION,5) $(OVERRUN_SIZE)
messages_m5:          EXPECT := answers in request order, each once
messages_m6:          EDITS := $(call set,MUTATION,6)
messages_m6:          EXPECT := accepted rate inside the allowed range
messages_m7:          EDITS := $(call set,MUTATION,7)
messages_m7:          EXPECT := liveness property "answers drain" violated
messages_m8:          EDITS := $(call set,MUTATION,8) $(ENABLE_SIZE)
messages_m8:          EXPECT := pending cleared by a disable
messages_m9:          EDITS := $(call set,MUTATION,9) $(ENABLE_SIZE)
messages_m9:          EXPECT := every request answered
messages_m10:         EDITS := $(call set,MUTATION,10) $(ENABLE_SIZE)
messages_m10:         EXPECT := nominal changes only at a mark while enabled
messages_m11:         EDITS := $(call set,MUTATION,11) $(ENABLE_SIZE)
messages_m11:         EXPECT := request of a disabled service rejected

# A mark lost on a service that is never configured again locks its resize.
messages_lossy:       MODEL := $(MESSAGES)
messages_lossy:       EDITS := $(call set,TAGS,2) $(call set,LINE_DEPTH,1) $(call set,LOSSY,2)
messages_lossy:       EXPECT := liveness property "resize possible" violated

pipeline_m%:          MODEL := $(PIPELINE)
pipeline_m1:          EDITS := $(call set,MUTATION,1)
pipeline_m1:          EXPECT := staging register overwritten
pipeline_m2:          EDITS := $(call set,MUTATION,2) $(call set,WRITE_BACK,10)
pipeline_m2:          EXPECT := search reads a written answer
pipeline_m3:          EDITS := $(call set,MUTATION,3)
pipeline_m3:          EXPECT := pending rate at the mark
pipeline_m4:          EDITS := $(call set,MUTATION,4)
pipeline_m4:          EXPECT := one adjustment memory access per edge
pipeline_m5:          EDITS := $(call set,MUTATION,5)
pipeline_m5:          EXPECT := answer data and order
pipeline_m6:          EDITS := $(call set,MUTATION,6)
pipeline_m6:          EXPECT := every answer sent
pipeline_m7:          EDITS := $(call set,MUTATION,7)
pipeline_m7:          EXPECT := liveness property "answers drain" violated
pipeline_m8:          EDITS := $(call set,MUTATION,8) $(PIPELINE_ENABLE_SIZE)
pipeline_m8:          EXPECT := pending cleared by a disable
pipeline_m9:          EDITS := $(call set,MUTATION,9) $(PIPELINE_ENABLE_SIZE)
pipeline_m9:          EXPECT := pending cleared by a disable

# ---------------------------------------------------------------- recipes

.PHONY: all clean $(PASS) $(FAIL)

all: $(PASS) $(FAIL)
	@echo "resize models: $(words $(PASS)) runs passed, $(words $(FAIL)) expected failures caught"

# Generate, compile and run one verifier; the exit code and log stay in BUILD.
define verify
	@mkdir -p $(BUILD)
	@command -v rumur >/dev/null || { echo "$@: rumur not found"; exit 1; }
	sed -e '' $(EDITS) $(MODEL) > $(BUILD)/$@.m
	rumur --quiet --threads $(THREADS) $(FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	  echo $$status > $(BUILD)/$@.rc
endef

$(PASS):
	$(verify)
	@grep -q 'No error found' $(BUILD)/$@.log && [ "$$(cat $(BUILD)/$@.rc)" = 0 ] \
	  && ! grep -q '^\s*0 states' $(BUILD)/$@.log || \
	  { echo "$@: FAILED (exit $$(cat $(BUILD)/$@.rc), see $(BUILD)/$@.log)"; exit 1; }
	@echo "$@: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log)"

# A run that must fail passes only when the verifier stops with the expected error.
$(FAIL):
	$(verify)
	@[ "$$(cat $(BUILD)/$@.rc)" = 1 ] && grep -qF '$(EXPECT)' $(BUILD)/$@.log || \
	  { echo "$@: expected '$(EXPECT)', exit $$(cat $(BUILD)/$@.rc), see $(BUILD)/$@.log"; exit 1; }
	@echo "$@: caught, $(EXPECT)"

clean:
	rm -rf $(BUILD)
