# ============================================================================
# trace.mk
# Trace unit lint, unit test and out-of-context timing
# ============================================================================

TRACE_BUILD := $(BUILD)/trace

TRACE_RTL := rtl/core/config_sync.sv \
             rtl/core/trace_fifo.sv \
             rtl/core/trace_ring_writer.sv \
             rtl/core/trace_recorder.sv \
             rtl/core/trace_packer.sv \
             rtl/core/trace_control.sv \
             rtl/core/trace_unit.sv
TRACE_SOURCES := rtl/core/efifo_pkg.sv \
                 rtl/lib/generic/lib_sync.sv \
                 rtl/lib/generic/lib_reset_sync.sv \
                 rtl/lib/generic/lib_ram_dp.sv \
                 $(TRACE_RTL)
TRACE_TB    := tests/unit/trace/trace_tb.sv tests/unit/trace/trace_reference.svh
TRACE_SEEDS ?= 1 2 3

# Planted faults, each a file and one sed substitution that must match once:
# the deleted column recorded as the sent one, a single column coded as a
# pair, lane lock loss never recorded, an arm in reset not refused, the
# overrun record naming the wrong column, a command taken while the echo
# differs from the sequence, the sequence cleared by the bus reset, and the
# bus side of the SDRAM status copy cleared by the bus reset.
TRACE_FAULTS := swapped_records single_as_pair no_lock_lost accepted_in_reset overrun_column \
                echo_ignored sequence_bus_reset sdram_copy_bus_reset
TRACE_FAULT_swapped_records          := rtl/core/trace_recorder.sv|s/first_record   <= input_deletion ? input_deleted : input_sent;/first_record   <= input_sent;/
TRACE_FAULT_single_as_pair           := rtl/core/trace_packer.sv|s/\(CODE_SINGLE = 2\)\(.\)d1;/\1\2d0;/
TRACE_FAULT_no_lock_lost             := rtl/core/trace_recorder.sv|s/\& ~locked_synced\[port\];/\& ~locked_previous[port];/
TRACE_FAULT_accepted_in_reset        := rtl/core/trace_control.sv|s/\(                trace_refused <= 1\)\(.\)b1;/\1\2b0;/
TRACE_FAULT_overrun_column           := rtl/core/trace_packer.sv|s/assign overrun_record = {event_column,/assign overrun_record = {event_column + 1,/
TRACE_FAULT_echo_ignored             := rtl/core/trace_control.sv|s/assign agreed    = tx_echo == sequence_count || !ready;/assign agreed    = 1;/
TRACE_FAULT_sequence_bus_reset       := rtl/core/trace_unit.sv|s/\.copy_reset_n       (bus_copy_reset_n)/.copy_reset_n       (bus_reset_n)/
TRACE_FAULT_sdram_copy_bus_reset     := rtl/core/trace_unit.sv|/u_sdram_status/,/destination_reset_n/s/(bus_copy_reset_n)/(bus_reset_n)/

.PHONY: trace-lint trace-parse trace-unit-test trace-ooc

# ----------------------------------------------------------------------------
# Lint and parse
# ----------------------------------------------------------------------------
trace-lint: $(TRACE_SOURCES)
	@mkdir -p $(TRACE_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module trace_unit $(TRACE_SOURCES) \
	  >$(TRACE_BUILD)/lint.log 2>&1 || { cat $(TRACE_BUILD)/lint.log; exit 1; }
	! grep -h '^%' $(TRACE_BUILD)/lint.log | grep -v '^%Warning-UNUSEDPARAM: rtl/core/efifo_pkg.sv:'

trace-parse: $(TRACE_SOURCES)
	@mkdir -p $(TRACE_BUILD)
	yosys -q -l $(TRACE_BUILD)/parse.log -p "read_slang $(TRACE_SOURCES) --top trace_unit; hierarchy -check"

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------
$(TRACE_BUILD)/obj/trace_tb: $(TRACE_SOURCES) $(TRACE_TB)
	@mkdir -p $(TRACE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	  -Itests/unit/trace --top-module trace_tb -Mdir $(TRACE_BUILD)/obj -o trace_tb \
	  $(TRACE_SOURCES) tests/unit/trace/trace_tb.sv >$(TRACE_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TRACE_BUILD)/build.log; exit 1; }

# Every seed must pass. Every planted fault is built into a copy of the
# sources and must make the run fail. The seeds and the faults are targets
# of their own, so that make -j runs them side by side, and each is run
# again at every call. The faults start after every seed has passed, so
# that a run that fails on a seed, as a planted fault of make mutation
# does, builds no fault copy. A fault copy runs one seed once, so it is
# compiled without optimization: on commit 9c4a08c the testbench took 88 s
# of processor time to build and 46 s to run seed 1 at -O0, against 279 s
# and 4 s at the -Os of the seed build.
TRACE_SEED_RUNS  := $(TRACE_SEEDS:%=$(TRACE_BUILD)/unit_%.status)
TRACE_FAULT_RUNS := $(TRACE_FAULTS:%=$(TRACE_BUILD)/fault_%.status)

.PHONY: trace-again
trace-again:

$(TRACE_BUILD)/unit_%.status: $(TRACE_BUILD)/obj/trace_tb trace-again
	@rm -f $@
	set -o pipefail; $(TRACE_BUILD)/obj/trace_tb +seed=$* | tee $(TRACE_BUILD)/unit_$*.log
	grep -qx PASS $(TRACE_BUILD)/unit_$*.log
	@echo pass > $@

$(TRACE_BUILD)/fault_%.status: $(TRACE_SOURCES) $(TRACE_TB) trace-again | $(TRACE_SEED_RUNS)
	@rm -f $@; \
	fault='$(TRACE_FAULT_$*)'; \
	file=$${fault%%|*}; edit=$${fault#*|}; mutant=$(TRACE_BUILD)/fault_$*; \
	rm -rf $$mutant; mkdir -p $$mutant/src; cp $(TRACE_SOURCES) $$mutant/src/; \
	if [ -z "$$fault" ]; then \
	  echo "MISSED $*: no substitution" > $@; exit 0; \
	fi; \
	sed "$$edit" $$file > $$mutant/src/$$(basename $$file); \
	if [ "$$(diff $$file $$mutant/src/$$(basename $$file) | grep -c '^<')" != 1 ]; then \
	  echo "MISSED $*: the substitution does not change exactly one line" > $@; exit 0; \
	fi; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -Itests/unit/trace --top-module trace_tb -Mdir $$mutant/obj -o trace_tb \
	  $(addprefix $$mutant/src/,$(notdir $(TRACE_SOURCES))) tests/unit/trace/trace_tb.sv \
	  >$$mutant/build.log 2>&1 || { echo "MISSED $*: build failed" > $@; exit 0; }; \
	$$mutant/obj/trace_tb +seed=1 >$$mutant/run.log 2>&1; \
	if grep -q '^FAIL ' $$mutant/run.log && ! grep -qx PASS $$mutant/run.log; then \
	  echo "caught $*: $$(grep -m 1 '^FAIL ' $$mutant/run.log)" > $@; \
	else \
	  echo "MISSED $*" > $@; \
	fi

trace-unit-test: trace-lint trace-parse $(TRACE_SEED_RUNS) $(TRACE_FAULT_RUNS)
	@cat $(TRACE_FAULT_RUNS)
	@test $$(cat $(TRACE_FAULT_RUNS) | grep -c '^caught') -eq $(words $(TRACE_FAULTS))

# ----------------------------------------------------------------------------
# Out-of-context timing on the device
# ----------------------------------------------------------------------------
# The static placer, one seed. The clock targets are set in ooc_clocks.py.
TRACE_OOC     := $(TRACE_BUILD)/ooc
TRACE_OOC_RTL := rtl/core/efifo_pkg.sv rtl/lib/ecp5/lib_sync.sv rtl/lib/ecp5/lib_reset_sync.sv \
                 rtl/lib/ecp5/lib_ram_dp.sv $(TRACE_RTL)

trace-ooc: $(TRACE_OOC_RTL) tests/unit/trace/ooc_clocks.py
	mkdir -p $(TRACE_OOC)
	{ echo '(* blackbox *)'; sed -n '/^module DP16KD(/,/^endmodule/p' $(ECP5_CELLS)/cells_sim.v; } > $(TRACE_OOC)/DP16KD.v
	grep -q '^endmodule' $(TRACE_OOC)/DP16KD.v
	yosys -q -l $(TRACE_OOC)/synth.log \
	  -p "read_slang $(TRACE_OOC)/DP16KD.v $(TRACE_OOC_RTL) --top trace_unit" \
	  -p "synth_ecp5 -nowidelut -top trace_unit -json $(TRACE_OOC)/trace_unit.json; stat"
	rm -f $(TRACE_OOC)/report.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
	  --pre-pack tests/unit/trace/ooc_clocks.py --json $(TRACE_OOC)/trace_unit.json \
	  --report $(TRACE_OOC)/report.json -l $(TRACE_OOC)/pnr.log --quiet \
	  || echo "nextpnr ended with an error, see $(TRACE_OOC)/pnr.log"
	python3 tests/unit/trace/ooc_summary.py $(TRACE_OOC)/report.json \
	  tx_clock=66.7 sdram_clock=166.7 bus_clock=80
