# ============================================================================
# relock.mk
# Transmit pins across a transmit PLL relock, both banks
# ============================================================================

RELOCK_BUILD      := $(BUILD)/relock
RELOCK_TB         := tests/unit/relock/relock_tb.sv
RELOCK_SUMMARY    := tests/unit/relock/relock_summary.py
RELOCK_BANKS      := left right
RELOCK_BUILD_JOBS ?= 4
RELOCK_TIMEOUT    ?= 120

RELOCK_RTL := rtl/core/efifo_pkg.sv \
              $(filter-out rtl/core/efifo_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
              $(sort $(wildcard rtl/io/*.sv)) rtl/top/efifo_top.sv \
              $(sort $(wildcard rtl/lib/ecp5/*.sv)) $(sort $(wildcard tb/models/ecp5/*.sv))

RELOCK_RUNS := $(RELOCK_BANKS:%=$(RELOCK_BUILD)/%.status)

.PHONY: relock-test relock-build relock-runs

# ----------------------------------------------------------------------------
# Testbench, ECP5 wrappers
# ----------------------------------------------------------------------------
$(RELOCK_BUILD)/obj/relock_tb: $(RELOCK_RTL) $(RELOCK_TB)
	@mkdir -p $(RELOCK_BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module relock_tb -o relock_tb --build-jobs $(RELOCK_BUILD_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(@D) $(filter %.sv,$^) \
	  >$(RELOCK_BUILD)/build.log 2>&1 || { tail -n 30 $(RELOCK_BUILD)/build.log; exit 1; }

relock-build: $(RELOCK_BUILD)/obj/relock_tb

# ----------------------------------------------------------------------------
# Runs, one log and one status line per bank
# ----------------------------------------------------------------------------
$(RELOCK_BUILD)/%.status: $(RELOCK_BUILD)/obj/relock_tb
	@start=$$(date +%s%N); \
	timeout $(RELOCK_TIMEOUT) $< +bank=$* >$(@D)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	printf '%d %d.%02d\n' $$status $$((elapsed / 100)) $$((elapsed % 100)) >$@

relock-runs: $(RELOCK_RUNS)

# ----------------------------------------------------------------------------
# Result table
# ----------------------------------------------------------------------------
# Old logs and status files are removed first, so a run that did not happen
# leaves nothing that could pass.
relock-test:
	@rm -f $(RELOCK_RUNS) $(RELOCK_RUNS:.status=.log)
	$(MAKE) --no-print-directory -j 2 relock-runs
	python3 $(RELOCK_SUMMARY) $(RELOCK_BUILD) --banks $(RELOCK_BANKS) --table $(RELOCK_BUILD)/summary.txt
