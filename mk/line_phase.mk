# ============================================================================
# line_phase.mk
# Line transmit word phase against the PLL phase, both wrapper sets
# ============================================================================

LINE_PHASE_BUILD      := $(BUILD)/line_phase
LINE_PHASE_SIDE       := tests/unit/line_phase/line_phase_side.sv tests/unit/lanes/reference_8b10b.svh
LINE_PHASE_TB         := $(LINE_PHASE_SIDE) tests/unit/line_phase/line_phase_tb.sv
LINE_PHASE_SIDE_TB    := tests/unit/line_phase/line_phase_side_tb.sv
LINE_PHASE_SUMMARY    := tests/unit/line_phase/line_phase_summary.py
LINE_PHASE_SETS       := generic ecp5
LINE_PHASE_STEPS      := 32
LINE_PHASE_STEP_PS    := 250
LINE_PHASE_JOBS       ?= 4
LINE_PHASE_BUILD_JOBS ?= 4
LINE_PHASE_TIMEOUT    ?= 60

LINE_PHASE_RTL     := rtl/core/efifo_pkg.sv \
                      $(filter-out rtl/core/efifo_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
                      $(sort $(wildcard rtl/io/*.sv)) rtl/top/efifo_top.sv
LINE_PHASE_GENERIC := $(sort $(wildcard rtl/lib/generic/*.sv))
LINE_PHASE_ECP5    := $(sort $(wildcard rtl/lib/ecp5/*.sv)) $(sort $(wildcard tb/models/ecp5/*.sv))

LINE_PHASE_RUNS := $(foreach set,$(LINE_PHASE_SETS),\
                     $(foreach step,$(shell seq 0 $$(($(LINE_PHASE_STEPS) - 1))),\
                       $(LINE_PHASE_BUILD)/$(set)/step_$(step).status))

.PHONY: line-phase-test line-phase-build line-phase-runs line-phase-checker-test

# ----------------------------------------------------------------------------
# Testbench, both wrapper sets
# ----------------------------------------------------------------------------
# The generic models count their delays in the unit of the timescale. The
# __Slow code keeps the -O0 of OPT_SLOW, as in the top-level testbench.
LINE_PHASE_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                        --top-module line_phase_tb -o line_phase_tb --build-jobs $(LINE_PHASE_BUILD_JOBS) \
                        -Itests/unit/lanes -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

$(LINE_PHASE_BUILD)/generic/obj/line_phase_tb: $(LINE_PHASE_RTL) $(LINE_PHASE_GENERIC) $(LINE_PHASE_TB)
	@mkdir -p $(LINE_PHASE_BUILD)/generic
	$(LINE_PHASE_VERILATOR) -Mdir $(@D) $(filter %.sv,$^) >$(LINE_PHASE_BUILD)/generic/build.log 2>&1 \
	  || { tail -n 30 $(LINE_PHASE_BUILD)/generic/build.log; exit 1; }

$(LINE_PHASE_BUILD)/ecp5/obj/line_phase_tb: $(LINE_PHASE_RTL) $(LINE_PHASE_ECP5) $(LINE_PHASE_TB)
	@mkdir -p $(LINE_PHASE_BUILD)/ecp5
	$(LINE_PHASE_VERILATOR) -DLINE_PHASE_ECP5 -Mdir $(@D) $(filter %.sv,$^) >$(LINE_PHASE_BUILD)/ecp5/build.log 2>&1 \
	  || { tail -n 30 $(LINE_PHASE_BUILD)/ecp5/build.log; exit 1; }

line-phase-build: $(LINE_PHASE_SETS:%=$(LINE_PHASE_BUILD)/%/obj/line_phase_tb)

# ----------------------------------------------------------------------------
# Runs, one log and one status line per set and step
# ----------------------------------------------------------------------------
define line_phase_run
	@start=$$(date +%s%N); \
	timeout $(LINE_PHASE_TIMEOUT) $< +phase_step=$* >$(@D)/step_$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	printf '%d %d.%02d\n' $$status $$((elapsed / 100)) $$((elapsed % 100)) >$@
endef

$(LINE_PHASE_BUILD)/generic/step_%.status: $(LINE_PHASE_BUILD)/generic/obj/line_phase_tb
	$(line_phase_run)

$(LINE_PHASE_BUILD)/ecp5/step_%.status: $(LINE_PHASE_BUILD)/ecp5/obj/line_phase_tb
	$(line_phase_run)

line-phase-runs: $(LINE_PHASE_RUNS)

# ----------------------------------------------------------------------------
# Result table
# ----------------------------------------------------------------------------
# Old logs and status files are removed first, so a run that did not happen
# leaves nothing that could pass. The sub-make builds both sets in parallel
# and then runs every step.
line-phase-test:
	@rm -f $(LINE_PHASE_RUNS) $(LINE_PHASE_RUNS:.status=.log)
	$(MAKE) --no-print-directory -j $(LINE_PHASE_JOBS) line-phase-runs
	python3 $(LINE_PHASE_SUMMARY) $(LINE_PHASE_BUILD) --sets $(LINE_PHASE_SETS) --steps $(LINE_PHASE_STEPS) \
	  --step-ps $(LINE_PHASE_STEP_PS) --table $(LINE_PHASE_BUILD)/summary.txt

# ----------------------------------------------------------------------------
# Planted streams and planted runs
# ----------------------------------------------------------------------------
# The side check must pass two good streams and report eight planted ones
# with the named group and reason. The table must pass one good run and fail
# a time-out, a crash, a run without a verdict, the verdict of another step
# and a run that left no status.
LINE_PHASE_JUDGE := $(LINE_PHASE_BUILD)/judge/planted

$(LINE_PHASE_BUILD)/side/obj/line_phase_side_tb: $(LINE_PHASE_SIDE) $(LINE_PHASE_SIDE_TB)
	@mkdir -p $(LINE_PHASE_BUILD)/side
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module line_phase_side_tb \
	  -o line_phase_side_tb -Itests/unit/lanes -Mdir $(@D) $(filter %.sv,$^) \
	  >$(LINE_PHASE_BUILD)/side/build.log 2>&1 || { tail -n 30 $(LINE_PHASE_BUILD)/side/build.log; exit 1; }

line-phase-checker-test: $(LINE_PHASE_BUILD)/side/obj/line_phase_side_tb $(LINE_PHASE_SUMMARY)
	$< | tee $(LINE_PHASE_BUILD)/side/run.log
	grep -Eq '^line-phase checker: 10 of 10 cases as expected$$' $(LINE_PHASE_BUILD)/side/run.log
	rm -rf $(LINE_PHASE_JUDGE)
	mkdir -p $(LINE_PHASE_JUDGE)
	@verdict='trim 0 ps: PASS, host 8/8 pass, line 8/8 pass'; \
	echo "line-phase planted step 0 $$verdict" >$(LINE_PHASE_JUDGE)/step_0.log; echo '0 0.05' >$(LINE_PHASE_JUDGE)/step_0.status; \
	echo "line-phase planted step 1 $$verdict" >$(LINE_PHASE_JUDGE)/step_1.log; echo '124 300.00' >$(LINE_PHASE_JUDGE)/step_1.status; \
	echo 'Segmentation fault' >$(LINE_PHASE_JUDGE)/step_2.log; echo '139 0.02' >$(LINE_PHASE_JUDGE)/step_2.status; \
	echo 'host lane 0: pass' >$(LINE_PHASE_JUDGE)/step_3.log; echo '0 0.05' >$(LINE_PHASE_JUDGE)/step_3.status; \
	echo "line-phase planted step 5 $$verdict" >$(LINE_PHASE_JUDGE)/step_4.log; echo '0 0.05' >$(LINE_PHASE_JUDGE)/step_4.status; \
	echo "line-phase planted step 5 $$verdict" >$(LINE_PHASE_JUDGE)/step_5.log
	! python3 $(LINE_PHASE_SUMMARY) $(dir $(LINE_PHASE_JUDGE)) --sets planted --steps 6 --step-ps 250 \
	  --table $(LINE_PHASE_JUDGE).txt >$(LINE_PHASE_JUDGE).log
	grep -Eq '^line-phase: 1 of 6 runs pass$$' $(LINE_PHASE_JUDGE).log
	@echo "line-phase judge: $$(grep -c '^planted step' $(LINE_PHASE_JUDGE).log) planted runs fail, the good run passes"
