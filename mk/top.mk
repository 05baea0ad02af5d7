# ============================================================================
# top.mk
# Lint, synthesis, pack and place and route of the device
# ============================================================================

TOP_SYNTH := $(BUILD)/synth
TOP_PNR   := $(BUILD)/pnr
TOP_LINT  := $(BUILD)/lint
ECP5_CELLS := /usr/local/share/yosys/ecp5

TOP_CORE_SOURCES := rtl/core/efifo_pkg.sv \
                    $(filter-out rtl/core/efifo_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
TOP_IO_SOURCES   := $(sort $(wildcard rtl/io/*.sv)) rtl/top/efifo_top.sv
TOP_GENERIC_LIB  := $(sort $(wildcard rtl/lib/generic/*.sv))
TOP_ECP5_LIB     := $(sort $(wildcard rtl/lib/ecp5/*.sv))
TOP_LPF          := constraints/pins.lpf constraints/timing.lpf
TOP_FLOORPLAN    := syn/floorplan.py

TOP_DEVICE := --85k --package CABGA756 --speed 8
TOP_SEED   ?= 1
TOP_PLACER ?= heap

.PHONY: lint parse synth pack pnr pin-plan FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs and command changes,
# so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@set -o pipefail; { echo '$(2)'; cat $(1); } | sha256sum > $@.new.$$$$ \
	  && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# The DP16KD declaration sits among the installed simulation models, which
# neither Verilator nor slang reads whole, so it is cut out into the build.
# The lint and pack steps of CI can both make it at once, so each writes a
# copy of its own and renames it into place.
$(TOP_SYNTH)/DP16KD.v: $(ECP5_CELLS)/cells_sim.v
	mkdir -p $(@D)
	copy=$@.$$$$; { echo '(* blackbox *)'; sed -n '/^module DP16KD(/,/^endmodule/p' $<; } > $$copy \
	  && grep -q '^endmodule' $$copy && mv $$copy $@

lint: $(TOP_SYNTH)/DP16KD.v
	mkdir -p $(TOP_LINT)
	set -o pipefail; verilator --lint-only -Wall --top-module efifo_core \
	  $(TOP_CORE_SOURCES) $(TOP_GENERIC_LIB) --timing --timescale 1ps/1ps \
	  2>&1 | tee $(TOP_LINT)/core_generic.log
	set -o pipefail; verilator --lint-only -Wall --top-module efifo_top \
	  $(TOP_CORE_SOURCES) $(TOP_GENERIC_LIB) $(TOP_IO_SOURCES) --timing --timescale 1ps/1ps \
	  2>&1 | tee $(TOP_LINT)/top_generic.log
	set -o pipefail; verilator --lint-only -Wall --top-module efifo_top syn/lint_cells.vlt \
	  $(TOP_CORE_SOURCES) $(TOP_ECP5_LIB) $(TOP_IO_SOURCES) \
	  $(ECP5_CELLS)/cells_bb.v syn/ecp5_pads.v $(TOP_SYNTH)/DP16KD.v \
	  2>&1 | tee $(TOP_LINT)/top_ecp5.log

# ----------------------------------------------------------------------------
# Parse
# ----------------------------------------------------------------------------
# The timed behavioural models of the generic I/O wrappers are left to the
# simulators, so the generic parse stops at the core.
TOP_GENERIC_CORE_LIB := $(addprefix rtl/lib/generic/,lib_sync.sv lib_reset_sync.sv \
                          lib_ram_dp.sv lib_clock_gate.sv)

parse: $(TOP_SYNTH)/DP16KD.v
	mkdir -p $(TOP_LINT)
	yosys -q -l $(TOP_LINT)/parse_generic.log -p "read_slang --top efifo_core $(TOP_CORE_SOURCES) $(TOP_GENERIC_CORE_LIB); hierarchy -check -top efifo_core"
	yosys -q -l $(TOP_LINT)/parse_ecp5.log -p "read_slang --top efifo_top $(TOP_CORE_SOURCES) $(TOP_ECP5_LIB) $(TOP_IO_SOURCES) $(ECP5_CELLS)/cells_bb.v syn/ecp5_pads.v $(TOP_SYNTH)/DP16KD.v"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_SYNTH_INPUTS := $(TOP_CORE_SOURCES) $(TOP_ECP5_LIB) $(TOP_IO_SOURCES) syn/synth.tcl syn/ecp5_pads.v

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS),synth_ecp5 -nowidelut)

$(TOP_SYNTH)/efifo_top.json: $(TOP_SYNTH)/inputs.sha $(TOP_SYNTH)/DP16KD.v
	BUILD=$(BUILD) yosys -q -l $(TOP_SYNTH)/yosys.log -c syn/synth.tcl

synth: $(TOP_SYNTH)/efifo_top.json
	grep -A40 '=== efifo_top ===' $(TOP_SYNTH)/utilization.txt | grep -E 'LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD|EHXPLLL'

# ----------------------------------------------------------------------------
# Pack
# ----------------------------------------------------------------------------
$(TOP_PNR)/pack.sha: FORCE $(TOP_SYNTH)/efifo_top.json
	$(call content_stamp,$(TOP_SYNTH)/efifo_top.json $(TOP_LPF),$(TOP_DEVICE) --pack-only)

# nextpnr places the edge clock cells itself, so the packed netlist is
# compared with the BEL attributes of the RTL.
$(TOP_PNR)/pack.json: $(TOP_PNR)/pack.sha $(TOP_SYNTH)/efifo_top.json
	nextpnr-ecp5 $(TOP_DEVICE) --json $(TOP_SYNTH)/efifo_top.json \
	  $(addprefix --lpf ,$(TOP_LPF)) --pack-only \
	  --report $@ --write $(TOP_PNR)/packed.json -l $(TOP_PNR)/pack.log > /dev/null

pack: $(TOP_PNR)/pack.json
	sed -n '/Device utilisation/,/^Info: *$$/p' $(TOP_PNR)/pack.log | grep -v ' 0/'
	grep 'Promoted .* to bank' $(TOP_PNR)/pack.log
	python3 scripts/check_edge_clocks.py $(TOP_SYNTH)/efifo_top.json $(TOP_PNR)/packed.json

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
$(TOP_PNR)/route.sha: FORCE $(TOP_SYNTH)/efifo_top.json
	$(call content_stamp,$(TOP_SYNTH)/efifo_top.json $(TOP_LPF) $(TOP_FLOORPLAN),$(TOP_DEVICE) --placer $(TOP_PLACER) --seed $(TOP_SEED))

$(TOP_PNR)/efifo_top.config: $(TOP_PNR)/route.sha $(TOP_SYNTH)/efifo_top.json
	nextpnr-ecp5 $(TOP_DEVICE) --json $(TOP_SYNTH)/efifo_top.json \
	  $(addprefix --lpf ,$(TOP_LPF)) --pre-pack $(TOP_FLOORPLAN) --placer $(TOP_PLACER) --seed $(TOP_SEED) \
	  --textcfg $@.new --report $(TOP_PNR)/report.json -l $(TOP_PNR)/route.log > /dev/null
	mv $@.new $@

$(TOP_PNR)/efifo_top.bit: $(TOP_PNR)/efifo_top.config
	ecppack --compress $< $@

pnr: $(TOP_PNR)/efifo_top.bit
	grep -E 'Max frequency|Device utilisation' $(TOP_PNR)/route.log | tail -20

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
pin-plan:
	python3 scripts/pin_plan.py --lpf constraints/pins.lpf --table doc/pin_plan.inc.rst

# ----------------------------------------------------------------------------
# Planted gearing fault
# ----------------------------------------------------------------------------
# A copy of the RTL whose start-up sequencers never stop the edge clock, so
# every divider reset meets a running clock. The target passes only when the
# CLKDIVF model stops the smoke test with its error.
GEARING_PLANT := $(BUILD)/gearing_planted

.PHONY: gearing-planted
gearing-planted:
	rm -rf $(GEARING_PLANT)/rtl
	mkdir -p $(GEARING_PLANT)
	cp --parents $(TB_RTL) $(GEARING_PLANT)/
	sed -i "s/stop  <= 1'b1;/stop  <= 1'b0;/" $(GEARING_PLANT)/rtl/lib/ecp5/lib_gearing_sync.sv
	test $$(grep -c "stop  <= 1'b1;" $(GEARING_PLANT)/rtl/lib/ecp5/lib_gearing_sync.sv) -eq 0
	test $$(grep -c "stop  <= 1'b0;" $(GEARING_PLANT)/rtl/lib/ecp5/lib_gearing_sync.sv) -eq 2
	$(MAKE) --no-print-directory tb-build TB_BUILD=$(GEARING_PLANT)/tb \
	  TB_RTL="$(addprefix $(GEARING_PLANT)/,$(TB_RTL))"
	! timeout $(TB_TIMEOUT) $(GEARING_PLANT)/tb/obj/Vtb_top +test=smoke > $(GEARING_PLANT)/smoke.log 2>&1
	grep 'CLKDIVF .*the edge clock is not stopped' $(GEARING_PLANT)/smoke.log

# ----------------------------------------------------------------------------
# Divider placement trial
# ----------------------------------------------------------------------------
.PHONY: edge-clock-trial
edge-clock-trial:
	syn/edge_clock_trial/edge_clock_trial.sh $(BUILD)/edge_clock_trial
