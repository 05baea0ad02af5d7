# ============================================================================
# tb_capture_plants.mk
# Planted faults of the capture checks
# ============================================================================

# These names must differ from those of the plants in tb.mk, which is read
# first: a shared name replaced its value in the recipes of tb-plants
TB_CAPTURE_PLANT_BUILD  := $(BUILD)/tb_plants
TB_CAPTURE_PLANT_BINARY := $(TB_CAPTURE_PLANT_BUILD)/obj/Vtb_top

# Plant, test and the failure that the plant must cause
TB_CAPTURE_PLANTS := overrun bank flood release memory

TB_CAPTURE_PLANT_TEST_overrun := capture_overflow
TB_CAPTURE_PLANT_TEST_bank    := secded_top
TB_CAPTURE_PLANT_TEST_flood   := capture_overflow
TB_CAPTURE_PLANT_TEST_release := bus_reset_transmit
TB_CAPTURE_PLANT_TEST_memory  := capture_midtraffic

TB_CAPTURE_PLANT_FAILURE_overrun := ^ERROR .*capture 0: event record [0-9]+ reads kind 14 .*, predicted kind 1[34] 
TB_CAPTURE_PLANT_FAILURE_bank    := ^ERROR .*capture 0: event record [0-9]+ reads kind 15 port 1 lane ([0-3]) .*, predicted kind 15 port 1 lane
TB_CAPTURE_PLANT_FAILURE_flood   := ^ERROR .*marker spacing count of port 0 is [0-9]+ steps behind
TB_CAPTURE_PLANT_FAILURE_release := ^ERROR .*transmit release: 0 engine loads and 2 model columns unpaired
TB_CAPTURE_PLANT_FAILURE_memory  := ^ERROR .*capture 0: 1 words read through the pins differ from the SDRAM model.s memory, the first at address 0$$

.PHONY: tb-capture-planted

# ----------------------------------------------------------------------------
# Copy of the testbench with the plants compiled in
# ----------------------------------------------------------------------------
$(TB_CAPTURE_PLANT_BINARY): $(TB_RTL) $(TB_SHELL) tb/files.f $(TB_CPP) $(TB_HEADERS) $(MODEL_SOURCES)
	mkdir -p $(TB_CAPTURE_PLANT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --no-sched-zero-delay --inline-mult -1 \
	  --top-module tb_top -Mdir $(TB_CAPTURE_PLANT_BUILD)/obj -o Vtb_top --build-jobs 2 $(TB_DEFINES) \
	  +define+TB_CAPTURE_PLANTS \
	  -CFLAGS "-std=c++17 -O2 -DTB_CAPTURE_PLANTS -I$(abspath tb/cpp) -I$(abspath model/include) -I$(abspath tb/models/sdram)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	  $(TB_RTL) -f tb/files.f $(abspath $(TB_CPP) $(MODEL_SOURCES)) \
	  2>&1 | tee $(TB_CAPTURE_PLANT_BUILD)/build.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Runs: a plant is caught when its test fails with the expected message
# ----------------------------------------------------------------------------
$(TB_CAPTURE_PLANT_BUILD)/logs/%.status: $(TB_CAPTURE_PLANT_BINARY) $(TB_LIST)
	@mkdir -p $(@D)
	@args=$$(awk -v name=$(TB_CAPTURE_PLANT_TEST_$*) '$$1 == name {for (i = 3; i <= NF; i++) printf "%s ", $$i}' $(TB_LIST)); \
	timeout $(TB_TIMEOUT) $(TB_CAPTURE_PLANT_BINARY) +test=$(TB_CAPTURE_PLANT_TEST_$*) +capture_plant=$* $$args > $(@D)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq '$(TB_CAPTURE_PLANT_FAILURE_$*)' $(@D)/$*.log; then \
	  echo "caught  $* in $(TB_CAPTURE_PLANT_TEST_$*): $$(grep -Em1 '$(TB_CAPTURE_PLANT_FAILURE_$*)' $(@D)/$*.log | cut -c1-150)" > $@; \
	else \
	  echo "MISSED  $* in $(TB_CAPTURE_PLANT_TEST_$*): exit status $$status, no line matching the expected failure" > $@; \
	fi

tb-capture-planted: $(TB_CAPTURE_PLANTS:%=$(TB_CAPTURE_PLANT_BUILD)/logs/%.status)
	@cat $^
	@missed=$$(cat $^ | grep -c '^MISSED' || true); \
	echo "$$(( $(words $(TB_CAPTURE_PLANTS)) - missed )) caught, $$missed missed"; \
	rm -f $^; \
	test $$missed -eq 0
