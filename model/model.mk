# -----------------------------------------------------------------------------
# model.mk    Build and run the protocol models
# -----------------------------------------------------------------------------

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS  ?= -O2 -mcx16

RUMUR ?= rumur
CC    ?= cc

# -----------------------------------------------------------------------------
# Sizes and known hazards, as constant overrides of the model sources
# -----------------------------------------------------------------------------

set_const = -e 's/^  $(1) *: [0-9]*;/  $(1) : $(2);/'

MESSAGES_BASE       :=
MESSAGES_COUNT_FULL := $(call set_const,REQUESTERS,4) $(call set_const,MAX_READERS,1)
MESSAGES_EARLY_JOB  := $(call set_const,EARLY_JOB,1)
MESSAGES_SKIP_HEAD  := $(MESSAGES_COUNT_FULL) $(call set_const,SKIP_HEAD,1)

MESSAGES_TWO_FRAMES := $(call set_const,FRAMES,2) $(call set_const,WALKERS,2)

PIPELINE_BASE       :=
PIPELINE_EARLY_WB   := -e 's/ & !matches(memory, dirty\[e\].word)//'

MODEL_PASS := messages_base messages_count_full messages_two_frames pipeline_base
MODEL_FAIL := messages_early_job messages_skip_head pipeline_early_wb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: model model-hazards

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_PASS)))

model-hazards: $(addprefix $(MODEL_BUILD)/,$(addsuffix .fail,$(MODEL_FAIL)))

$(MODEL_BUILD):
	mkdir -p $@

# Variant source, compiled verifier
define model_variant
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/lcu_$(2).m $(MAKEFILE_LIST) | $(MODEL_BUILD)
	sed -e '' $(3) $$< > $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) $(4) --output $$@.c $$<
	$(CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(eval $(call model_variant,messages_base,messages,$(MESSAGES_BASE)))
$(eval $(call model_variant,messages_count_full,messages,$(MESSAGES_COUNT_FULL)))
$(eval $(call model_variant,messages_early_job,messages,$(MESSAGES_EARLY_JOB)))
$(eval $(call model_variant,messages_skip_head,messages,$(MESSAGES_SKIP_HEAD)))
$(eval $(call model_variant,messages_two_frames,messages,$(MESSAGES_TWO_FRAMES)))
$(eval $(call model_variant,pipeline_base,pipeline,$(PIPELINE_BASE)))
$(eval $(call model_variant,pipeline_early_wb,pipeline,$(PIPELINE_EARLY_WB)))

# A variant with the correct rules must finish without error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) ./$< > $<.log 2>&1
	grep -q 'No error found' $<.log
	grep -A2 '^State Space Explored' $<.log | tail -1
	touch $@

# A hazard variant must end in a counterexample
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%
	! timeout $(MODEL_TIMEOUT) ./$< > $<.log 2>&1
	grep -q 'error trace for the error' $<.log
	grep -A2 'error trace for the error' $<.log | tail -1
	touch $@
