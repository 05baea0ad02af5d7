# ============================================================================
# lanes.mk
# Receive and transmit lane unit test and timing
# ============================================================================

LANES_BUILD := $(BUILD)/lanes

LANES_RX_SOURCES := rtl/core/efifo_pkg.sv rtl/core/encoder_8b10b.sv \
                    rtl/core/decoder_8b10b.sv rtl/core/rx_comma_align.sv \
                    rtl/core/bit_align.sv rtl/core/word_lock.sv \
                    rtl/core/classifier.sv rtl/core/rx_block_decode.sv \
                    rtl/core/rx_block_lock.sv rtl/core/rx_lane.sv
LANES_TX_SOURCES := rtl/core/efifo_pkg.sv rtl/core/encoder_8b10b.sv rtl/core/tx_lane.sv
LANES_SOURCES    := $(LANES_RX_SOURCES) rtl/core/tx_lane.sv
LANES_TB         := tests/unit/lanes/lanes_tb.sv tests/unit/lanes/reference_8b10b.svh \
                    tests/unit/lanes/reference_257b.svh
LANES_SEEDS      ?= 1 2 3 4 5 6 7 8 9 10

DESKEW_SOURCES   := rtl/core/efifo_pkg.sv rtl/lib/generic/lib_ram_dp.sv rtl/core/secded_encoder.sv \
                    rtl/core/secded_decoder.sv rtl/core/port_deskew.sv

.PHONY: lanes-unit-test lanes-lint lanes-parse lanes-timing

# ----------------------------------------------------------------------------
# Lint and parse
# ----------------------------------------------------------------------------

# The shared package carries constants that these units do not use, so its
# own UNUSEDPARAM warnings are left to the package lint.
lanes-lint: $(LANES_SOURCES) $(DESKEW_SOURCES)
	mkdir -p $(LANES_BUILD)
	for top in rx_lane tx_lane; do \
	  verilator --lint-only -Wall -Wno-fatal --top-module $$top $(LANES_SOURCES) \
	    >$(LANES_BUILD)/lint_$$top.log 2>&1 || { cat $(LANES_BUILD)/lint_$$top.log; exit 1; }; \
	done
	verilator --lint-only -Wall -Wno-fatal --top-module port_deskew $(DESKEW_SOURCES) \
	  >$(LANES_BUILD)/lint_port_deskew.log 2>&1 || { cat $(LANES_BUILD)/lint_port_deskew.log; exit 1; }
	! grep -h '^%' $(LANES_BUILD)/lint_rx_lane.log $(LANES_BUILD)/lint_tx_lane.log \
	  $(LANES_BUILD)/lint_port_deskew.log | grep -v '^%Warning-UNUSEDPARAM: rtl/core/efifo_pkg.sv:'

lanes-parse: $(LANES_SOURCES) $(DESKEW_SOURCES)
	mkdir -p $(LANES_BUILD)
	yosys -q -l $(LANES_BUILD)/parse.log -p "read_slang $(LANES_SOURCES) --top rx_lane --top tx_lane; hierarchy -check"
	yosys -q -l $(LANES_BUILD)/parse_deskew.log -p "read_slang $(DESKEW_SOURCES) --top port_deskew; hierarchy -check"

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------

$(LANES_BUILD)/obj/lanes_tb: $(LANES_SOURCES) $(LANES_TB)
	mkdir -p $(LANES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
	  -Itests/unit/lanes --top-module lanes_tb -Mdir $(LANES_BUILD)/obj -o lanes_tb \
	  $(LANES_SOURCES) tests/unit/lanes/lanes_tb.sv

$(LANES_BUILD)/deskew/deskew_window_tb: $(DESKEW_SOURCES) tests/unit/lanes/deskew_window_tb.sv
	mkdir -p $(LANES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module deskew_window_tb -Mdir $(LANES_BUILD)/deskew -o deskew_window_tb \
	  $(DESKEW_SOURCES) tests/unit/lanes/deskew_window_tb.sv

# Each seed is a target of its own, so that make -j runs the seeds side by
# side, and each is run again at every call
LANES_SEED_RUNS := $(LANES_SEEDS:%=$(LANES_BUILD)/unit_%.status)

.PHONY: lanes-again
lanes-again:

$(LANES_BUILD)/unit_%.status: $(LANES_BUILD)/obj/lanes_tb lanes-again
	@rm -f $@
	set -o pipefail; $(LANES_BUILD)/obj/lanes_tb +seed=$* | tee $(LANES_BUILD)/unit_$*.log
	grep -qx PASS $(LANES_BUILD)/unit_$*.log
	@echo pass > $@

lanes-unit-test: lanes-lint lanes-parse $(LANES_BUILD)/deskew/deskew_window_tb $(LANES_SEED_RUNS)
	set -o pipefail; $(LANES_BUILD)/deskew/deskew_window_tb | tee $(LANES_BUILD)/deskew_window.log
	grep -qx PASS $(LANES_BUILD)/deskew_window.log

# ----------------------------------------------------------------------------
# Out-of-context timing on the device
# ----------------------------------------------------------------------------

LANES_FREQUENCY ?= 66.7

lanes-timing: $(LANES_SOURCES)
	mkdir -p $(LANES_BUILD)
	for top in rx_lane tx_lane; do \
	  yosys -q -l $(LANES_BUILD)/synth_$$top.log \
	    -p "read_slang $(LANES_SOURCES) --top $$top; synth_ecp5 -nowidelut -top $$top -json $(LANES_BUILD)/$$top.json; stat" \
	    || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 \
	    --freq $(LANES_FREQUENCY) --json $(LANES_BUILD)/$$top.json \
	    --report $(LANES_BUILD)/timing_$$top.json -l $(LANES_BUILD)/pnr_$$top.log || exit 1; \
	done
	python3 tests/unit/lanes/timing_summary.py $(LANES_FREQUENCY) \
	  $(LANES_BUILD)/synth_rx_lane.log $(LANES_BUILD)/pnr_rx_lane.log \
	  $(LANES_BUILD)/synth_tx_lane.log $(LANES_BUILD)/pnr_tx_lane.log
