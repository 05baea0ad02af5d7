# ============================================================================
# murphi.mk
# Murphi models of the compensation path
# ============================================================================

MURPHI_BUILD   := $(BUILD)/murphi
MURPHI_MODELS  := $(wildcard model/murphi/*.m)
MURPHI_RUNS    := column_traffic column_reset column_clock_frames column_stop_runs column_unlock_runs \
                  engine_pipeline
MURPHI_TIMEOUT := 300

# Set each named change back to the text as written, for example
# MODEL_AS_WRITTEN=FIX_MARKER_REPEAT, to see the models fail
MODEL_AS_WRITTEN ?=
murphi_written = $(foreach fix,$(MODEL_AS_WRITTEN),-e 's/^\(  $(fix) *:\).*/\1 false;/')
murphi_set     = -e 's/^\(  $(1) *:\).*/\1 $(2);/'

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------
murphi_model_column_traffic  := column_protocol
murphi_edit_column_traffic   := $(call murphi_set,FAULTS,0)

murphi_model_column_reset    := column_protocol
murphi_edit_column_reset     := $(call murphi_set,FAULT_CLOCK,false) $(call murphi_set,FAULT_UNLOCK,false) \
                                $(call murphi_set,SOURCE_SEQ_B,false)

murphi_model_column_clock_frames := column_protocol
murphi_edit_column_clock_frames  := $(call murphi_set,FAULT_RESET,false) $(call murphi_set,SOURCE_SEQ_A,false) \
                                    $(call murphi_set,SOURCE_SEQ_B,false)

murphi_model_column_stop_runs    := column_protocol
murphi_edit_column_stop_runs     := $(call murphi_set,FAULT_RESET,false) $(call murphi_set,FAULT_UNLOCK,false) \
                                    $(call murphi_set,SOURCE_SEQ_B,false) $(call murphi_set,SOURCE_FRAMES,false)

murphi_model_column_unlock_runs  := column_protocol
murphi_edit_column_unlock_runs   := $(call murphi_set,FAULT_RESET,false) $(call murphi_set,FAULT_CLOCK,false) \
                                    $(call murphi_set,SOURCE_SEQ_B,false) $(call murphi_set,SOURCE_FRAMES,false)

murphi_model_engine_pipeline := engine_pipeline
murphi_edit_engine_pipeline  := $(call murphi_set,SOURCE_SEQ_B,false) $(call murphi_set,SOURCE_SIGNAL,false)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
.PHONY: model murphi-tool $(MURPHI_RUNS:%=model-%)
model: $(MURPHI_RUNS:%=model-%)

murphi-tool:
	@command -v rumur >/dev/null || { echo "rumur is not installed: run apt-get install rumur" >&2; exit 1; }

$(MURPHI_RUNS:%=model-%): model-%: murphi-tool $(MURPHI_MODELS)
	@mkdir -p $(MURPHI_BUILD)
	sed $(murphi_edit_$*) $(murphi_written) model/murphi/$(murphi_model_$*).m > $(MURPHI_BUILD)/$*.m
	rumur --threads 2 --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m
	cc -std=c11 -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -a 'states, ' $(MURPHI_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(MURPHI_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -aq 'No error found' $(MURPHI_BUILD)/$*.log; then \
	  grep -a -m1 -A2 'Assertion failed\|Invariant\|liveness property\|deadlock' $(MURPHI_BUILD)/$*.log >&2; \
	  echo "$*: failed, see $(MURPHI_BUILD)/$*.log" >&2; exit 1; fi; \
	echo "$*: no error found"
