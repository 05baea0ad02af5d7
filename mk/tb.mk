# ============================================================================
# tb.mk
# Top-level testbench build and test runs
# ============================================================================

TB_BUILD   := $(BUILD)/tb
TB_BINARY  := $(TB_BUILD)/obj/Vtb_top
TB_LIST    := tests/top/tests.list
TB_JOBS    ?= 8
# The limit of a short test stops a hang. The longest short tests take about
# 300 s beside the other CI steps, and with eight long runs on the machine as
# well four of them passed 600 s in a CI dry run of commit cba116e.
TB_TIMEOUT ?= 1200
TB_LONG_TIMEOUT ?= 86400

MODEL_SOURCES ?= $(sort $(wildcard model/src/*.cc))

TB_RTL := rtl/core/efifo_pkg.sv \
          $(filter-out rtl/core/efifo_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
          $(sort $(wildcard rtl/lib/ecp5/*.sv)) \
          $(sort $(wildcard rtl/io/*.sv)) \
          $(sort $(wildcard rtl/top/*.sv))
TB_SHELL := $(shell sed -e 's/\#.*//' -e '/^\/\//d' tb/files.f 2>/dev/null)
TB_CPP   := $(sort $(wildcard tb/cpp/*.cc)) tb/models/sdram/sdram_model.cc tb/models/sdram/sdram_dpi.cc
TB_HEADERS := $(wildcard tb/cpp/*.h) model/include/efifo_model.h model/include/efifo_capture.h \
              tb/models/sdram/sdram_model.h $(wildcard tb/sv/*.svh)

# The 257b tests need the decision probe of the port units, and the probe
# check needs the DP16KD model to report the reads of flipped rows
TB_DEFINES := $(if $(shell grep -l probe_decision rtl/core/efifo_core.sv 2>/dev/null),+define+TB_DECISION_PROBE) \
              +define+TB_RAM_FLIP_PROBE

TB_SHORT := $(shell awk '!/^\#/ && $$2 == "short" {print $$1}' $(TB_LIST))
TB_LONG  := $(shell awk '!/^\#/ && $$2 == "long" {print $$1}' $(TB_LIST))
TB_WHOLE := $(shell awk '!/^\#/ && $$2 == "whole" {print $$1}' $(TB_LIST))
TB_SMOKE := smoke

.PHONY: tb-build tb-smoke tb-short tb-long tb-whole tb-run-short tb-run-long tb-run-whole tb-codec-test training-off-planted

# ----------------------------------------------------------------------------
# Verilator binary
# ----------------------------------------------------------------------------
tb-build: $(TB_BINARY)

# The optimization level is given to the per-cycle code, the testbench and
# the reference model (OPT_FAST, OPT_GLOBAL), not in CFLAGS, so that the
# constructors and initial code that Verilator writes to its __Slow files
# are compiled without optimization. On commit 9c4a08c the build took 536 s
# of processor time instead of 845 s, and smoke and capture_overflow gave
# the same output with 1 to 2 % more processor time (29.2 against 28.9 s,
# 80.1 against 78.3 s). Four build jobs split the model into four parts,
# so that the short tests start sooner in CI.

$(TB_BINARY): $(TB_RTL) $(TB_SHELL) tb/files.f $(TB_CPP) $(TB_HEADERS) $(MODEL_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --no-sched-zero-delay --inline-mult -1 \
	  --top-module tb_top -Mdir $(TB_BUILD)/obj -o Vtb_top --build-jobs 4 $(TB_DEFINES) \
	  -CFLAGS "-std=c++17 -I$(abspath tb/cpp) -I$(abspath model/include) -I$(abspath tb/models/sdram)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	  $(TB_RTL) -f tb/files.f $(abspath $(TB_CPP) $(MODEL_SOURCES)) \
	  2>&1 | tee $(TB_BUILD)/build.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# 257b codec self-test, without the simulator
# ----------------------------------------------------------------------------
TB_CODEC_SOURCES := tb/test/tb_257b_test.cc tb/cpp/tb_257b.cc tb/cpp/tb_receiver_257b.cc \
                    tb/cpp/tb_words.cc tb/cpp/tb_code.cc

$(TB_BUILD)/codec/tb_257b_test: $(TB_CODEC_SOURCES) $(TB_HEADERS) $(MODEL_SOURCES)
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Itb/cpp -Imodel/include -o $@ $(TB_CODEC_SOURCES) $(MODEL_SOURCES)

tb-codec-test: $(TB_BUILD)/codec/tb_257b_test
	$<

# ----------------------------------------------------------------------------
# Test runs, one log and one status line per test
# ----------------------------------------------------------------------------
$(TB_BUILD)/logs/%.status: $(TB_BINARY) $(TB_LIST)
	@mkdir -p $(@D)
	@echo "tb: running $*"
	@args=$$(awk -v name=$* '$$1 == name {for (i = 3; i <= NF; i++) printf "%s ", $$i}' $(TB_LIST)); \
	limit=$$(awk -v name=$* '$$1 == name {print $$2}' $(TB_LIST) | grep -qxE "long|whole" \
	         && echo $(TB_LONG_TIMEOUT) || echo $(TB_TIMEOUT)); \
	start=$$(date +%s); \
	timeout $$limit $(TB_BINARY) +test=$* $$args > $(TB_BUILD)/logs/$*.log 2>&1; \
	status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $@

tb-run-short: $(TB_SHORT:%=$(TB_BUILD)/logs/%.status)
tb-run-long: $(TB_LONG:%=$(TB_BUILD)/logs/%.status)
tb-run-whole: $(TB_WHOLE:%=$(TB_BUILD)/logs/%.status)
tb-run-smoke: $(TB_BUILD)/logs/smoke.status

# ----------------------------------------------------------------------------
# Result table, one verdict per test and a count of tests
# ----------------------------------------------------------------------------
# Logs and status files of the suite are removed first, so that a test that
# did not run leaves nothing behind. A test passes only with exit status 0
# and a complete summary (scripts/run_verdict.py).
tb-smoke tb-short tb-long tb-whole: tb-%: tb-build
	@rm -f $(foreach name,$(TB_$(shell echo $* | tr a-z A-Z)),$(TB_BUILD)/logs/$(name).status $(TB_BUILD)/logs/$(name).log)
	$(MAKE) --no-print-directory -j $(TB_JOBS) tb-run-$*
	@passed=0; failed=0; results=$(TB_BUILD)/logs/results_$*.log; rm -f $$results; \
	printf '%-22s %-6s %8s %12s  %s\n' test result wall simulated verdict; \
	for name in $(TB_$(shell echo $* | tr a-z A-Z)); do \
	  log=$(TB_BUILD)/logs/$$name.log; status_file=$(TB_BUILD)/logs/$$name.status; \
	  seconds=$$(awk '{print $$2}' $$status_file 2>/dev/null); \
	  verdict=$$(python3 scripts/run_verdict.py $$status_file $$log); \
	  simulated=$$(sed -n 's/.* simulated \([0-9.]*\) us .*/\1 us/p' $$log 2>/dev/null | tail -n 1); \
	  if [ "$${verdict%% *}" = pass ]; then \
	    result=pass; passed=$$((passed + 1)); echo "PASS  $$name" >> $$results; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); echo "FAIL  $$name" >> $$results; \
	  fi; \
	  printf '%-22s %-6s %7ss %12s  %s\n' $$name $$result "$${seconds:--}" "$${simulated:-none}" "$${verdict#* }"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo "$$passed passed, $$failed failed" >> $$results; \
	python3 scripts/check_results.py tb-$* $$results --tests $(TB_$(shell echo $* | tr a-z A-Z))
	$(if $(filter long,$*),$(MAKE) --no-print-directory ring-digests)

# ----------------------------------------------------------------------------
# The parts of capture_wrap_long captured the same ring and read all of it
# ----------------------------------------------------------------------------
TB_WRAP_PARTS := $(filter capture_wrap_long_%,$(TB_LONG))
RING_CASES    := tests/cases/ring_digests

.PHONY: ring-digests ring-digests-test
ring-digests:
	python3 scripts/check_ring_digests.py $(TB_WRAP_PARTS:%=$(TB_BUILD)/logs/%.log)

# Two parts of one ring pass, and each bad case beside the first part fails
ring-digests-test:
	python3 scripts/check_ring_digests.py $(RING_CASES)/part_1.log $(RING_CASES)/part_2.log
	@for case in other_ring no_digest unparsed part_1; do \
	  if python3 scripts/check_ring_digests.py $(RING_CASES)/part_1.log $(RING_CASES)/$$case.log > /dev/null; \
	  then echo "MISSED: $$case passed"; exit 1; else echo "caught: $$case fails"; fi; \
	done

# ----------------------------------------------------------------------------
# Read training turned off, each run must fail its readout comparison
# ----------------------------------------------------------------------------
# A run counts as caught when training reads as skipped (its own check
# passes) and the capture check fails on the ring content. A time-out, a
# crash or a failure anywhere else counts as missed.
TRAINING_PLANTED := sdram_training_early sdram_training_late sdram_training_minimum

training-off-planted: $(TB_BINARY) $(TB_LIST)
	@mkdir -p $(TB_BUILD)/planted
	@caught=0; \
	for name in $(TRAINING_PLANTED); do \
	  args=$$(awk -v name=$$name '$$1 == name {for (i = 3; i <= NF; i++) printf "%s ", $$i}' $(TB_LIST)); \
	  log=$(TB_BUILD)/planted/$$name.log; \
	  timeout $(TB_TIMEOUT) $(TB_BINARY) +test=$$name $$args +sdram_training_off=1 > $$log 2>&1; \
	  status=$$?; \
	  compared=$$(grep -E '^ERROR capture .* capture [0-9]+: ' $$log | \
	              grep -Evc 'read failed|has not stopped|never seen|answered'); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $$log && \
	     grep -Eq '^training +pass ' $$log && grep -Eq '^capture +FAIL ' $$log && [ $$compared -gt 0 ]; then \
	    caught=$$((caught + 1)); echo "caught  $$name: $$compared comparison errors ($$log)"; \
	  else \
	    echo "MISSED  $$name: exit status $$status, $$compared comparison errors ($$log)"; \
	  fi; \
	done; \
	echo "$$caught of $(words $(TRAINING_PLANTED)) caught"; \
	test $$caught -eq $(words $(TRAINING_PLANTED))

# ----------------------------------------------------------------------------
# Planted faults of the testbench checks, outside CI
# ----------------------------------------------------------------------------
# Each plant edits exactly one line of a copy with its sed script in
# tests/cases/tb_plants. A C++ plant is compiled in a copy of the Verilator
# objects and linked there, an RTL plant is built whole. A target passes
# only when its test fails with an error of the named check.
TB_PLANT_BUILD := $(TB_BUILD)/plant
TB_PLANTS      := restart_in_frame insertion_after_loss secded_other_write

TB_PLANT_FILE_restart_in_frame      := tb/cpp/tb_bench.cc
TB_PLANT_TEST_restart_in_frame      := lost_clock_restart
TB_PLANT_MATCH_restart_in_frame     := ^ERROR restart
TB_PLANT_FILE_insertion_after_loss  := rtl/core/compensation_engine.sv
TB_PLANT_TEST_insertion_after_loss  := r6_lost_clock
TB_PLANT_ARGS_insertion_after_loss  := +seed=5
TB_PLANT_MATCH_insertion_after_loss := ^ERROR lost_clock .* seen ([0-9]{1,2}|[12][0-9]{2}) ns after the report, decided after it
TB_PLANT_FILE_secded_other_write    := tb/cpp/tb_checks.cc
TB_PLANT_TEST_secded_other_write    := secded_top
TB_PLANT_MATCH_secded_other_write   := ^ERROR probe_content .* port 1 column [0-9]+ written as

.PHONY: tb-plants $(TB_PLANTS:%=tb-plant-%) tb-plant-no-summary

define tb_plant_source
	rm -rf $(TB_PLANT_BUILD)/$(1)
	mkdir -p $(TB_PLANT_BUILD)/$(1)/src
	sed -f tests/cases/tb_plants/$(1).sed $(TB_PLANT_FILE_$(1)) > $(TB_PLANT_BUILD)/$(1)/src/$(notdir $(TB_PLANT_FILE_$(1)))
	test "$$(diff $(TB_PLANT_FILE_$(1)) $(TB_PLANT_BUILD)/$(1)/src/$(notdir $(TB_PLANT_FILE_$(1))) | grep -c '^<')" = 1 \
	  || { echo "plant $(1): the edit does not change exactly one line"; exit 1; }
endef

$(TB_PLANT_BUILD)/restart_in_frame/obj/Vtb_top $(TB_PLANT_BUILD)/secded_other_write/obj/Vtb_top: \
    $(TB_PLANT_BUILD)/%/obj/Vtb_top: $(TB_BINARY) tests/cases/tb_plants/%.sed
	$(call tb_plant_source,$*)
	cp -a $(TB_BUILD)/obj $(TB_PLANT_BUILD)/$*/obj
	rm -f $@
	object=$(basename $(notdir $(TB_PLANT_FILE_$*))).o; \
	sed -i "s|^$$object: .*|$$object: $(abspath $(TB_PLANT_BUILD)/$*/src/$(notdir $(TB_PLANT_FILE_$*)))|" \
	  $(TB_PLANT_BUILD)/$*/obj/Vtb_top.mk; \
	grep -q "^$$object: $(abspath $(TB_PLANT_BUILD))" $(TB_PLANT_BUILD)/$*/obj/Vtb_top.mk
	$(MAKE) --no-print-directory -C $(TB_PLANT_BUILD)/$*/obj -f Vtb_top.mk Vtb_top OPT_FAST=-O2 OPT_GLOBAL=-O2 \
	  > $(TB_PLANT_BUILD)/$*/build.log 2>&1 || { tail -n 20 $(TB_PLANT_BUILD)/$*/build.log; exit 1; }

$(TB_PLANT_BUILD)/insertion_after_loss/obj/Vtb_top: $(TB_RTL) $(TB_SHELL) tb/files.f $(TB_CPP) $(TB_HEADERS) \
    $(MODEL_SOURCES) tests/cases/tb_plants/insertion_after_loss.sed
	$(call tb_plant_source,insertion_after_loss)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --no-sched-zero-delay --inline-mult -1 \
	  --top-module tb_top -Mdir $(@D) -o Vtb_top --build-jobs 2 $(TB_DEFINES) \
	  -CFLAGS "-std=c++17 -I$(abspath tb/cpp) -I$(abspath model/include) -I$(abspath tb/models/sdram)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	  $(patsubst $(TB_PLANT_FILE_insertion_after_loss),$(TB_PLANT_BUILD)/insertion_after_loss/src/$(notdir \
	    $(TB_PLANT_FILE_insertion_after_loss)),$(TB_RTL)) -f tb/files.f $(abspath $(TB_CPP) $(MODEL_SOURCES)) \
	  > $(TB_PLANT_BUILD)/insertion_after_loss/build.log 2>&1 \
	  || { tail -n 20 $(TB_PLANT_BUILD)/insertion_after_loss/build.log; exit 1; }

$(TB_PLANTS:%=tb-plant-%): tb-plant-%: $(TB_PLANT_BUILD)/%/obj/Vtb_top
	@args=$$(awk -v name=$(TB_PLANT_TEST_$*) '$$1 == name {for (i = 3; i <= NF; i++) printf "%s ", $$i}' $(TB_LIST)); \
	timeout $(TB_TIMEOUT) $< +test=$(TB_PLANT_TEST_$*) $$args $(TB_PLANT_ARGS_$*) > $(TB_PLANT_BUILD)/$*/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '$(TB_PLANT_MATCH_$*)' $(TB_PLANT_BUILD)/$*/run.log; then \
	  echo "caught $*: $$(grep -Em 1 '$(TB_PLANT_MATCH_$*)' $(TB_PLANT_BUILD)/$*/run.log)"; \
	else \
	  echo "MISSED $*: $(TB_PLANT_TEST_$*) exit status $$status, no line matches '$(TB_PLANT_MATCH_$*)'"; exit 1; \
	fi

# A run killed before its summary must fail the judge of every suite: the
# top-level judge with the status of the kill and with status 0, the list
# check when a test has no verdict, and the model tests without their
# closing line. The smoke test is lengthened to 100 ms, so that the kill
# always comes before its summary.
tb-plant-no-summary: $(TB_BINARY) $(MODEL_TEST_BUILD)/model_test
	@dir=$(TB_PLANT_BUILD)/no_summary; rm -rf $$dir; mkdir -p $$dir; failed=0; \
	timeout -s KILL 10 $(TB_BINARY) +test=smoke +duration_us=100000 > $$dir/smoke.log 2>&1; \
	echo "$$? 10" > $$dir/smoke.status; echo "0 10" > $$dir/smoke_zero.status; \
	for status in smoke smoke_zero; do \
	  verdict=$$(python3 scripts/run_verdict.py $$dir/$$status.status $$dir/smoke.log); \
	  if [ $$? -ne 0 ] && [ "$${verdict%% *}" = FAIL ]; then echo "caught $$status: $$verdict"; \
	  else echo "MISSED $$status: $$verdict"; failed=1; fi; \
	done; \
	printf 'PASS  drift\n1 passed, 0 failed\n' > $$dir/results.log; \
	if python3 scripts/check_results.py tb-short $$dir/results.log --tests smoke drift > $$dir/check.log; then \
	  echo "MISSED check_results: a test with no verdict passed"; failed=1; \
	else echo "caught check_results: $$(grep -m 1 '^error' $$dir/check.log)"; fi; \
	$(MODEL_TEST_BUILD)/model_test > $$dir/model.log 2>&1; \
	head -n -1 $$dir/model.log > $$dir/model_cut.log; \
	if python3 scripts/check_results.py model $$dir/model_cut.log > $$dir/model_check.log; then \
	  echo "MISSED model: a results log without its closing line passed"; failed=1; \
	else echo "caught model: $$(grep -m 1 '^error' $$dir/model_check.log)"; fi; \
	exit $$failed

tb-plants: $(TB_PLANTS:%=tb-plant-%) tb-plant-no-summary
