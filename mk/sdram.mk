# ============================================================================
# sdram.mk
# SDRAM controller unit test, model check and timing
# ============================================================================

SDRAM_BUILD := $(BUILD)/sdram

SDRAM_RTL := rtl/core/sdram_readout.sv rtl/core/sdram_training.sv rtl/core/sdram_controller.sv \
             rtl/core/capture_slice.sv

SDRAM_SOURCES      := rtl/lib/generic/lib_sync.sv \
                      rtl/lib/generic/lib_reset_sync.sv \
                      rtl/lib/generic/lib_ram_dp.sv \
                      $(SDRAM_RTL)
SDRAM_ECP5_SOURCES := rtl/lib/ecp5/lib_sync.sv \
                      rtl/lib/ecp5/lib_reset_sync.sv \
                      rtl/lib/ecp5/lib_ram_dp.sv \
                      $(SDRAM_RTL)

# The testbench ticks the model itself to give the read data their window
# at the pads, so it takes the DPI package without the pin shell.
SDRAM_MODEL    := tb/models/sdram/sdram_model.cc tb/models/sdram/sdram_dpi.cc
SDRAM_MODEL_SV := tb/models/sdram/sdram_model_pkg.sv
SDRAM_HEADERS  := tb/models/sdram/sdram_model.h
SDRAM_TB       := rtl/lib/generic/lib_delay_line.sv tests/unit/sdram/sdram_tb.sv
SDRAM_CELLS    := /usr/local/share/yosys/ecp5

# Tests with their plusargs. The read window moves early and late by an
# offset that no tap boundary meets exactly. -2810 and -2835 give runs of
# 57 and 56 taps, either side of the minimum, and -3985 the 10 taps of the
# fast corner.
SDRAM_TESTS := power_up stream capture_rate wrap partial readout reset_readout stall arm_order \
               reset_capture bus_reset_readout training training:-2710 training:2010 \
               training:-2810 training:-2835 training:-3010 training:-3985 training_fail training_off

# Each check of the testbench with the test that spoils it
SDRAM_SPOILS := power_up:power_up stream:efficiency stream:data stream:address \
                capture_rate:stall_bound wrap:wrap partial:masked partial:flushed \
                readout:readout readout:length reset_readout:zero_fill stall:stall \
                arm_order:arm_order reset_capture:slice_reset stream:tristate \
                training:training training_fail:training_fail training_fail:out_of_service \
                training_off:training_off training:published

.PHONY: sdram-lint sdram-parse sdram-unit-test sdram-ooc sdram-io

# ----------------------------------------------------------------------------
# Lint and parse
# ----------------------------------------------------------------------------
$(SDRAM_BUILD)/DP16KD.v: $(SDRAM_CELLS)/cells_sim.v
	@mkdir -p $(@D)
	{ echo '(* blackbox *)'; sed -n '/^module DP16KD(/,/^endmodule/p' $<; } > $@
	grep -q '^endmodule' $@

sdram-lint: $(SDRAM_SOURCES) $(SDRAM_ECP5_SOURCES) $(SDRAM_BUILD)/DP16KD.v
	@mkdir -p $(SDRAM_BUILD)
	verilator --lint-only -Wall --top-module sdram_controller $(SDRAM_SOURCES) \
	  >$(SDRAM_BUILD)/lint_generic.log 2>&1 || { cat $(SDRAM_BUILD)/lint_generic.log; exit 1; }
	verilator --lint-only -Wall --top-module sdram_controller syn/lint_cells.vlt $(SDRAM_ECP5_SOURCES) \
	  $(SDRAM_CELLS)/cells_bb.v $(SDRAM_BUILD)/DP16KD.v \
	  >$(SDRAM_BUILD)/lint_ecp5.log 2>&1 || { cat $(SDRAM_BUILD)/lint_ecp5.log; exit 1; }
	verilator --lint-only -Wall --top-module capture_slice rtl/core/capture_slice.sv \
	  >$(SDRAM_BUILD)/lint_slice.log 2>&1 || { cat $(SDRAM_BUILD)/lint_slice.log; exit 1; }
	! grep -h '^%' $(SDRAM_BUILD)/lint_generic.log $(SDRAM_BUILD)/lint_ecp5.log $(SDRAM_BUILD)/lint_slice.log

sdram-parse: $(SDRAM_SOURCES)
	@mkdir -p $(SDRAM_BUILD)
	yosys -q -l $(SDRAM_BUILD)/parse.log -p "read_slang $(SDRAM_SOURCES) --top sdram_controller --top capture_slice; hierarchy -check"

# ----------------------------------------------------------------------------
# Model self-test and testbench
# ----------------------------------------------------------------------------
$(SDRAM_BUILD)/model_test: tests/unit/sdram/model_test.cc tb/models/sdram/sdram_model.cc $(SDRAM_HEADERS)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -Itb/models/sdram -o $@ \
	  tests/unit/sdram/model_test.cc tb/models/sdram/sdram_model.cc

# Builds the testbench around the controller, slice and training sources
# given as the first, second and fourth argument into the folder given as
# the third, with the C++ optimization level of the fifth. The planted
# faults run one short test each, so they are built at -O0: on commit
# 9c4a08c a build at -O0 took 48 to 52 s of processor time against 115 to
# 123 s at -O2, and the whole test list ran 9 times slower.
SDRAM_SWAPPED := rtl/core/sdram_controller.sv rtl/core/capture_slice.sv rtl/core/sdram_training.sv

define sdram_testbench
	@mkdir -p $(3)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
	  --top-module sdram_tb -Mdir $(3) -o sdram_tb \
	  -CFLAGS "-std=c++17 $(5) -I$(abspath tb/models/sdram)" -MAKEFLAGS "OPT_FAST=$(5) OPT_GLOBAL=$(5)" \
	  $(filter-out $(SDRAM_SWAPPED),$(SDRAM_SOURCES)) $(1) $(2) $(4) \
	  $(SDRAM_MODEL_SV) $(SDRAM_TB) \
	  $(abspath $(SDRAM_MODEL)) >$(3)/build.log 2>&1 || { tail -n 30 $(3)/build.log; exit 1; }
endef

$(SDRAM_BUILD)/obj/sdram_tb: $(SDRAM_SOURCES) $(SDRAM_MODEL) $(SDRAM_MODEL_SV) $(SDRAM_HEADERS) $(SDRAM_TB)
	$(call sdram_testbench,rtl/core/sdram_controller.sv,rtl/core/capture_slice.sv,$(SDRAM_BUILD)/obj,rtl/core/sdram_training.sv,-O2)

# Planted fault: ACTIVE to WRITE or READ one clock short of tRCD
$(SDRAM_BUILD)/mutant/sdram_controller.sv: rtl/core/sdram_controller.sv
	@mkdir -p $(@D)
	sed 's/localparam int T_RCD          = 3;/localparam int T_RCD          = 2;/' $< > $@
	! cmp -s $< $@

$(SDRAM_BUILD)/mutant/obj/sdram_tb: $(SDRAM_BUILD)/mutant/sdram_controller.sv $(SDRAM_SOURCES) $(SDRAM_MODEL) \
                                    $(SDRAM_MODEL_SV) $(SDRAM_HEADERS) $(SDRAM_TB)
	$(call sdram_testbench,$(SDRAM_BUILD)/mutant/sdram_controller.sv,rtl/core/capture_slice.sv,$(SDRAM_BUILD)/mutant/obj,rtl/core/sdram_training.sv,-O0)

# Planted fault: the slice passes an arm on before the words taken ahead of it
$(SDRAM_BUILD)/slice_mutant/capture_slice.sv: rtl/core/capture_slice.sv
	@mkdir -p $(@D)
	sed 's/assign arm_send   = arm_wanted \&\& !sink_valid_next \&\& !skid_valid_next;/assign arm_send   = arm_wanted;/' $< > $@
	! cmp -s $< $@

$(SDRAM_BUILD)/slice_mutant/obj/sdram_tb: $(SDRAM_BUILD)/slice_mutant/capture_slice.sv $(SDRAM_SOURCES) \
                                          $(SDRAM_MODEL) $(SDRAM_MODEL_SV) $(SDRAM_HEADERS) $(SDRAM_TB)
	$(call sdram_testbench,rtl/core/sdram_controller.sv,$(SDRAM_BUILD)/slice_mutant/capture_slice.sv,$(SDRAM_BUILD)/slice_mutant/obj,rtl/core/sdram_training.sv,-O0)

# Planted fault: the training takes the first tap of the run, not its centre
$(SDRAM_BUILD)/training_mutant/sdram_training.sv: rtl/core/sdram_training.sv
	@mkdir -p $(@D)
	sed 's/best_start + 7.((best_length - 8.d1) >> 1);/best_start;/' $< > $@
	! cmp -s $< $@

$(SDRAM_BUILD)/training_mutant/obj/sdram_tb: $(SDRAM_BUILD)/training_mutant/sdram_training.sv $(SDRAM_SOURCES) \
                                             $(SDRAM_MODEL) $(SDRAM_MODEL_SV) $(SDRAM_HEADERS) $(SDRAM_TB)
	$(call sdram_testbench,rtl/core/sdram_controller.sv,rtl/core/capture_slice.sv,$(SDRAM_BUILD)/training_mutant/obj,$(SDRAM_BUILD)/training_mutant/sdram_training.sv,-O0)

# Every step runs even after a failing one. The model's planted faults must
# each be named, every test must pass, every spoilt check must fail with its
# own name, the model must report tRCD on the controller mutant, the slice
# mutant must put a word at a wrong address, and the training mutant must
# choose a tap off the centre of an early window.
sdram-unit-test: sdram-lint sdram-parse $(SDRAM_BUILD)/model_test $(SDRAM_BUILD)/obj/sdram_tb \
                 $(SDRAM_BUILD)/mutant/obj/sdram_tb $(SDRAM_BUILD)/slice_mutant/obj/sdram_tb \
                 $(SDRAM_BUILD)/training_mutant/obj/sdram_tb
	@failed=0; \
	if tests/unit/sdram/run_case.sh $(SDRAM_BUILD)/model_test.log $(SDRAM_BUILD)/model_test; \
	then ok=1; else ok=0; fi; \
	grep -E '^(caught|MISSED|FAIL)' $(SDRAM_BUILD)/model_test.log; \
	if [ $$ok -eq 1 ]; then echo "PASS model_test"; \
	else echo "FAIL model_test"; tail -n 1 $(SDRAM_BUILD)/model_test.log; failed=1; fi; \
	for run in $(SDRAM_TESTS); do \
	  name=$${run%%:*}; offset=0; log=$$name; \
	  case $$run in *:*) offset=$${run##*:}; log=$${name}_$$offset;; esac; \
	  if tests/unit/sdram/run_case.sh $(SDRAM_BUILD)/$$log.log \
	       $(SDRAM_BUILD)/obj/sdram_tb +test=$$name +read_offset_ps=$$offset; \
	  then ok=1; else ok=0; fi; \
	  grep -E '^(write|capture at|reset during|power-up|idle|read training)' $(SDRAM_BUILD)/$$log.log; \
	  if [ $$ok -eq 1 ]; then echo "PASS $$log"; \
	  else echo "FAIL $$log"; grep -E '^(FAIL|SDRAM VIOLATION|exit status)' $(SDRAM_BUILD)/$$log.log | head -5; failed=1; fi; \
	done; \
	if tests/unit/sdram/run_case.sh $(SDRAM_BUILD)/runner_planted.log tests/cases/sdram_runner/pass_then_exit_1.sh; \
	then echo "MISSED runner: a run that printed PASS and exited 1 was judged a pass"; failed=1; \
	else echo "caught runner: a run that printed PASS and exited 1 is judged a failure"; fi; \
	for pair in $(SDRAM_SPOILS); do \
	  name=$${pair%%:*}; check=$${pair##*:}; \
	  timeout 600 $(SDRAM_BUILD)/obj/sdram_tb +test=$$name +spoil=$$check +words=20000 \
	    > $(SDRAM_BUILD)/spoil_$$check.log 2>&1; \
	  if grep -q "^FAIL $$check:" $(SDRAM_BUILD)/spoil_$$check.log \
	     && ! grep -qx PASS $(SDRAM_BUILD)/spoil_$$check.log; then \
	    echo "caught $$check: $$(grep -m 1 "^FAIL $$check:" $(SDRAM_BUILD)/spoil_$$check.log)"; \
	  else echo "MISSED $$check"; failed=1; fi; \
	done; \
	timeout 600 $(SDRAM_BUILD)/mutant/obj/sdram_tb +test=stream +words=20000 > $(SDRAM_BUILD)/mutant.log 2>&1; \
	if grep -q '^SDRAM VIOLATION .*: tRCD: ' $(SDRAM_BUILD)/mutant.log && ! grep -qx PASS $(SDRAM_BUILD)/mutant.log; then \
	  echo "caught mutant: $$(grep -m 1 '^SDRAM VIOLATION' $(SDRAM_BUILD)/mutant.log)"; \
	else echo "MISSED mutant: the model did not report tRCD"; failed=1; fi; \
	timeout 600 $(SDRAM_BUILD)/slice_mutant/obj/sdram_tb +test=arm_order > $(SDRAM_BUILD)/slice_mutant.log 2>&1; \
	if grep -q '^FAIL address:' $(SDRAM_BUILD)/slice_mutant.log && ! grep -qx PASS $(SDRAM_BUILD)/slice_mutant.log; then \
	  echo "caught slice mutant: $$(grep -m 1 '^FAIL address:' $(SDRAM_BUILD)/slice_mutant.log)"; \
	else echo "MISSED slice mutant: no word at a wrong address"; failed=1; fi; \
	timeout 600 $(SDRAM_BUILD)/training_mutant/obj/sdram_tb +test=training +read_offset_ps=-2710 \
	  > $(SDRAM_BUILD)/training_mutant.log 2>&1; \
	if grep -q '^FAIL training:' $(SDRAM_BUILD)/training_mutant.log && ! grep -qx PASS $(SDRAM_BUILD)/training_mutant.log; then \
	  echo "caught training mutant: $$(grep -m 1 '^FAIL training:' $(SDRAM_BUILD)/training_mutant.log)"; \
	else echo "MISSED training mutant: the chosen tap was not checked"; failed=1; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Out-of-context timing on the device
# ----------------------------------------------------------------------------
# The SDRAM clocks aim a third above 125 MHz and the bus clock is held to
# the 80 MHz of the bridge. The units alone keep the static placer; the
# full-size release moved to the heap placer (runs/pnr_closure/record.rst).
SDRAM_OOC_SEEDS ?= 1 2

sdram-ooc: $(SDRAM_ECP5_SOURCES) $(SDRAM_BUILD)/DP16KD.v tests/unit/sdram/sdram_ooc.sdc
	@mkdir -p $(SDRAM_BUILD)/ooc
	yosys -q -l $(SDRAM_BUILD)/ooc/synth.log \
	  -p "read_slang $(SDRAM_BUILD)/DP16KD.v $(SDRAM_ECP5_SOURCES) --top sdram_controller; synth_ecp5 -nowidelut -top sdram_controller -json $(SDRAM_BUILD)/ooc/sdram_controller.json; stat"
	rm -f $(SDRAM_BUILD)/ooc/report_seed*.json
	for seed in $(SDRAM_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $$seed \
	    --sdc tests/unit/sdram/sdram_ooc.sdc --json $(SDRAM_BUILD)/ooc/sdram_controller.json \
	    --report $(SDRAM_BUILD)/ooc/report_seed$$seed.json -l $(SDRAM_BUILD)/ooc/pnr_seed$$seed.log \
	    --quiet || echo "seed $$seed failed"; \
	done
	python3 tests/unit/sdram/ooc_summary.py --synth $(SDRAM_BUILD)/ooc/synth.log \
	  --target clock=166.7 --target usb_clock=80 \
	  $(addprefix $(SDRAM_BUILD)/ooc/report_seed,$(addsuffix .json,$(SDRAM_OOC_SEEDS)))

# ----------------------------------------------------------------------------
# Pin registers in the I/O cells
# ----------------------------------------------------------------------------
# The controller is packed on the real SDRAM pins of the pin plan. Its clock
# takes a bridge site, which only the packer sees. The check reads the
# packed netlist, because the delay alone already gives a data pin its I/O
# cell. A second pack with one read register left unmarked must fail.
SDRAM_IO_SOURCES := $(SDRAM_BUILD)/DP16KD.v $(SDRAM_CELLS)/cells_bb.v syn/ecp5_pads.v $(SDRAM_ECP5_SOURCES) \
                    rtl/lib/ecp5/lib_bidir_pad.sv rtl/lib/ecp5/lib_delay_line.sv tests/unit/sdram/sdram_io_harness.sv

sdram-io: $(SDRAM_IO_SOURCES) constraints/pins.lpf tests/unit/sdram/io_registers.py
	@mkdir -p $(SDRAM_BUILD)/io
	{ grep -E '"(sdram_(cke|cs_n|ras_n|cas_n|we_n|ba|a|dq|dqm)(\[[0-9]+\])?|usb_data\[[0-9]\]|reset_n)"' constraints/pins.lpf; \
	  grep -E '"usb_clock"' constraints/pins.lpf | sed 's/"usb_clock"/"clock"/'; } > $(SDRAM_BUILD)/io/pins.lpf
	test $$(grep -c '^LOCATE' $(SDRAM_BUILD)/io/pins.lpf) -eq 66
	yosys -q -l $(SDRAM_BUILD)/io/synth.log \
	  -p "read_slang $(SDRAM_IO_SOURCES) --top sdram_io_harness; synth_ecp5 -nowidelut -top sdram_io_harness -json $(SDRAM_BUILD)/io/harness.json"
	python3 tests/unit/sdram/io_registers.py mark $(SDRAM_BUILD)/io/harness.json $(SDRAM_BUILD)/io/marked.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SDRAM_BUILD)/io/marked.json \
	  --lpf $(SDRAM_BUILD)/io/pins.lpf --pack-only --report $(SDRAM_BUILD)/io/pack.json \
	  --write $(SDRAM_BUILD)/io/packed.json -l $(SDRAM_BUILD)/io/pack.log --quiet \
	  || { grep ERROR $(SDRAM_BUILD)/io/pack.log; exit 1; }
	python3 tests/unit/sdram/io_registers.py check $(SDRAM_BUILD)/io/pack.json $(SDRAM_BUILD)/io/packed.json
	python3 tests/unit/sdram/io_registers.py mark --leave-out read_capture_TRELLIS_FF_Q_17 \
	  $(SDRAM_BUILD)/io/harness.json $(SDRAM_BUILD)/io/planted.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SDRAM_BUILD)/io/planted.json \
	  --lpf $(SDRAM_BUILD)/io/pins.lpf --pack-only --report $(SDRAM_BUILD)/io/planted_pack.json \
	  --write $(SDRAM_BUILD)/io/planted_packed.json -l $(SDRAM_BUILD)/io/planted_pack.log --quiet \
	  || { grep ERROR $(SDRAM_BUILD)/io/planted_pack.log; exit 1; }
	! python3 tests/unit/sdram/io_registers.py check $(SDRAM_BUILD)/io/planted_pack.json \
	  $(SDRAM_BUILD)/io/planted_packed.json > $(SDRAM_BUILD)/io/planted_check.log
	grep -m 1 '^FAIL' $(SDRAM_BUILD)/io/planted_check.log | sed 's/^/caught planted: /'
