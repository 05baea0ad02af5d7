# ============================================================================
# bridge.mk
# Bridge and register block unit test and timing
# ============================================================================

BRIDGE_BUILD := $(BUILD)/bridge

BRIDGE_SOURCES := rtl/core/efifo_pkg.sv \
                  rtl/lib/generic/lib_sync.sv \
                  rtl/lib/generic/lib_reset_sync.sv \
                  rtl/core/event_counter_source.sv \
                  rtl/core/event_counter.sv \
                  rtl/core/register_block.sv \
                  rtl/core/bridge.sv \
                  tests/unit/bridge/bus_harness.sv
BRIDGE_TB      := rtl/core/reset_control.sv tests/unit/bridge/bridge_tb.sv

# Every check of the testbench, each run once with a spoilt stimulus or a
# forced fault
BRIDGE_MUTATIONS := identification status reset_values write_read range watermark_rules \
                    unmapped trace dropped_byte bulk counters saturation coincident_clear \
                    domain_reset reset_request back_to_back siwu protocol

.PHONY: bridge-unit-test bridge-lint bridge-parse bridge-ooc

# ----------------------------------------------------------------------------
# Lint and parse
# ----------------------------------------------------------------------------
bridge-lint: $(BRIDGE_SOURCES)
	@mkdir -p $(BRIDGE_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module bus_harness $(BRIDGE_SOURCES) \
	  >$(BRIDGE_BUILD)/lint.log 2>&1 || { cat $(BRIDGE_BUILD)/lint.log; exit 1; }
	! grep -h '^%' $(BRIDGE_BUILD)/lint.log | grep -v '^%Warning-UNUSEDPARAM: rtl/core/efifo_pkg.sv:'

bridge-parse: $(BRIDGE_SOURCES)
	@mkdir -p $(BRIDGE_BUILD)
	yosys -q -l $(BRIDGE_BUILD)/parse.log -p "read_slang $(BRIDGE_SOURCES) --top bus_harness; hierarchy -check"

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------
$(BRIDGE_BUILD)/obj/bridge_tb: $(BRIDGE_SOURCES) $(BRIDGE_TB)
	@mkdir -p $(BRIDGE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
	  --top-module bridge_tb -Mdir $(BRIDGE_BUILD)/obj -o bridge_tb \
	  $(BRIDGE_SOURCES) $(BRIDGE_TB) >$(BRIDGE_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BRIDGE_BUILD)/build.log; exit 1; }

# A mutation passes when the named check reports its failure and the run
# ends without PASS.
bridge-unit-test: bridge-lint bridge-parse $(BRIDGE_BUILD)/obj/bridge_tb
	set -o pipefail; $(BRIDGE_BUILD)/obj/bridge_tb | tee $(BRIDGE_BUILD)/unit.log
	grep -qx PASS $(BRIDGE_BUILD)/unit.log
	@failed=0; \
	for name in $(BRIDGE_MUTATIONS); do \
	  $(BRIDGE_BUILD)/obj/bridge_tb +mutate=$$name >$(BRIDGE_BUILD)/mutate_$$name.log 2>&1; \
	  if grep -q "^FAIL $$name:" $(BRIDGE_BUILD)/mutate_$$name.log \
	     && ! grep -qx PASS $(BRIDGE_BUILD)/mutate_$$name.log; then \
	    echo "caught $$name: $$(grep -m 1 "^FAIL $$name:" $(BRIDGE_BUILD)/mutate_$$name.log)"; \
	  else \
	    echo "MISSED $$name"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Out-of-context timing on the device
# ----------------------------------------------------------------------------
BRIDGE_FREQUENCY ?= 80

bridge-ooc: $(BRIDGE_SOURCES)
	@mkdir -p $(BRIDGE_BUILD)/ooc
	yosys -q -l $(BRIDGE_BUILD)/ooc/synth.log \
	  -p "read_slang $(BRIDGE_SOURCES) --top bus_harness; synth_ecp5 -nowidelut -top bus_harness -json $(BRIDGE_BUILD)/ooc/bus_harness.json; stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 \
	  --freq $(BRIDGE_FREQUENCY) --json $(BRIDGE_BUILD)/ooc/bus_harness.json \
	  --report $(BRIDGE_BUILD)/ooc/timing.json -l $(BRIDGE_BUILD)/ooc/pnr.log
	python3 tests/unit/bridge/ooc_summary.py $(BRIDGE_FREQUENCY) $(BRIDGE_BUILD)/ooc/synth.log $(BRIDGE_BUILD)/ooc/pnr.log
