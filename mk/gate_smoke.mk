# ============================================================================
# gate_smoke.mk
# Smoke test of the synthesized netlist beside the RTL
# ============================================================================

GATE_BUILD   := $(BUILD)/gate
GATE_JSON    := $(BUILD)/synth/efifo_top.json
GATE_YOSYS   := $(shell yosys-config --datdir)
GATE_CELLS   := $(GATE_YOSYS)/ecp5
GATE_TIMEOUT ?= 7200
GATE_JOBS    ?= 4

# The planted fault complements the LUT4 that feeds the register in front of
# input D0 of the ODDRX2F of host lane 0, which every transmit word passes
GATE_PLANT_CELL ?= u_host_tx.g_lane[0].u_output.u_ddr
GATE_PLANT_PORT ?= D0

# This fragment is read before tb.mk, so its prerequisites are listed here
# again instead of taken from the TB_ variables.
GATE_RTL := rtl/core/efifo_pkg.sv \
            $(filter-out rtl/core/efifo_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
            $(sort $(wildcard rtl/lib/ecp5/*.sv)) \
            $(sort $(wildcard rtl/io/*.sv)) \
            $(sort $(wildcard rtl/top/*.sv))
GATE_SHELL := $(shell sed -e 's/\#.*//' -e '/^\/\//d' tb/gate/files.f 2>/dev/null)
GATE_CPP   := $(sort $(wildcard tb/cpp/*.cc)) $(sort $(wildcard model/src/*.cc)) \
              tb/models/sdram/sdram_model.cc tb/models/sdram/sdram_dpi.cc
GATE_HEADERS := $(wildcard tb/cpp/*.h) model/include/efifo_model.h model/include/efifo_capture.h \
                tb/models/sdram/sdram_model.h $(wildcard tb/sv/*.svh)
GATE_DEFINES := $(if $(shell grep -l probe_decision rtl/core/efifo_core.sv 2>/dev/null),+define+TB_DECISION_PROBE)

.PHONY: gate-smoke gate-smoke-planted gate-build gate-files-test

# Both file lists name the same models; a list without the edge clock bridge
# model must fail the check.
gate-files-test:
	python3 scripts/check_gate_files.py
	if python3 scripts/check_gate_files.py tb/files.f tests/cases/gate_files/files_without_bridge.f; \
	then echo "MISSED: a list without ECLKBRIDGECS passed"; exit 1; \
	else echo "caught: a list without ECLKBRIDGECS fails"; fi
.SECONDARY: $(GATE_BUILD)/clean/gate_cells.v $(GATE_BUILD)/planted/gate_cells.v

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------
$(GATE_BUILD)/clean/efifo_top_gate.v: $(GATE_JSON) scripts/gate_netlist.tcl
	mkdir -p $(@D)
	GATE_JSON=$(GATE_JSON) GATE_NETLIST=$@.new yosys -q -l $(@D)/netlist.log -c scripts/gate_netlist.tcl
	mv $@.new $@

$(GATE_BUILD)/planted/efifo_top_gate.v: $(GATE_JSON) scripts/gate_netlist.tcl scripts/gate_plant.py
	mkdir -p $(@D)
	python3 scripts/gate_plant.py --json $(GATE_JSON) --cell '$(GATE_PLANT_CELL)' \
	  --port $(GATE_PLANT_PORT) > $(@D)/plant.txt
	GATE_JSON=$(GATE_JSON) GATE_NETLIST=$@.new GATE_PLANT="$$(cat $(@D)/plant.txt)" \
	  yosys -q -l $(@D)/netlist.log -c scripts/gate_netlist.tcl
	grep '^planted: ' $(@D)/netlist.log
	mv $@.new $@

$(GATE_BUILD)/%/gate_cells.v: $(GATE_BUILD)/%/efifo_top_gate.v scripts/gate_cells.py
	set -o pipefail; python3 scripts/gate_cells.py --netlist $< --shared tb/models/ecp5 \
	  --library $(GATE_CELLS) --library $(GATE_YOSYS)/simcells.v --output $@ | tee $(@D)/cells.log

# ----------------------------------------------------------------------------
# Verilator binaries
# ----------------------------------------------------------------------------
# Both copies run the testbench's own ECP5 primitive models, so the RTL and
# the netlist see the same PLL, DDR, delay and RAM behaviour.
$(GATE_BUILD)/%/obj/Vtb_gate_top: $(GATE_BUILD)/%/efifo_top_gate.v $(GATE_BUILD)/%/gate_cells.v \
                                  $(GATE_RTL) $(GATE_SHELL) tb/gate/files.f $(GATE_CPP) $(GATE_HEADERS)
	set -o pipefail; /usr/bin/time -v -o $(GATE_BUILD)/$*/build.time \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --no-sched-zero-delay --inline-mult -1 \
	  --top-module tb_gate_top -Mdir $(GATE_BUILD)/$*/obj -o Vtb_gate_top \
	  --build-jobs $(GATE_JOBS) $(GATE_DEFINES) \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath tb/cpp) -I$(abspath model/include) -I$(abspath tb/models/sdram)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	  $(GATE_RTL) $(GATE_BUILD)/$*/gate_cells.v $(GATE_BUILD)/$*/efifo_top_gate.v \
	  -f tb/gate/files.f $(abspath $(GATE_CPP)) \
	  > $(GATE_BUILD)/$*/build.log 2>&1 || { tail -40 $(GATE_BUILD)/$*/build.log; exit 1; }
	grep -E 'Elapsed|Maximum resident' $(GATE_BUILD)/$*/build.time

gate-build: $(GATE_BUILD)/clean/obj/Vtb_gate_top

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A pass needs exit status 0, a test verdict with no failed check and a
# comparison line with no mismatch and no race.
define gate_run
	rm -f $(GATE_BUILD)/$(1)/smoke.log
	set -o pipefail; /usr/bin/time -v -o $(GATE_BUILD)/$(1)/smoke.time \
	  timeout $(GATE_TIMEOUT) $(GATE_BUILD)/$(1)/obj/Vtb_gate_top +test=smoke \
	  > $(GATE_BUILD)/$(1)/smoke.log 2>&1; \
	echo $$? > $(GATE_BUILD)/$(1)/smoke.status
	grep -E '^GATE|^[0-9]+ passed, [0-9]+ failed$$|^- |FAIL|%Error|Fatal' $(GATE_BUILD)/$(1)/smoke.log | head -60
	grep -E 'Elapsed|Maximum resident' $(GATE_BUILD)/$(1)/smoke.time
	python3 scripts/gate_verdict.py --log $(GATE_BUILD)/$(1)/smoke.log \
	  --status $$(cat $(GATE_BUILD)/$(1)/smoke.status) --expect $(2)
endef

gate-smoke: $(GATE_BUILD)/clean/obj/Vtb_gate_top
	$(call gate_run,clean,pass)

gate-smoke-planted: $(GATE_BUILD)/planted/obj/Vtb_gate_top
	$(call gate_run,planted,fail)
