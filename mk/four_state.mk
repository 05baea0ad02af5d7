# ============================================================================
# four_state.mk
# Four-state Icarus run of the elaborated device
# ============================================================================

FOUR_STATE       := $(BUILD)/four_state
FOUR_STATE_CELLS := /usr/local/share/yosys/ecp5
FOUR_STATE_RTL   := rtl/core/efifo_pkg.sv \
                    $(filter-out rtl/core/efifo_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
                    $(sort $(wildcard rtl/lib/ecp5/*.sv)) \
                    $(sort $(wildcard rtl/io/*.sv)) rtl/top/efifo_top.sv
FOUR_STATE_MODELS := $(sort $(wildcard tb/models/ecp5/*.sv))
FOUR_STATE_TB    := tests/four_state/four_state_tb.sv
FOUR_STATE_LIMIT ?= 1800

# Register whose reset is removed in the planted run
FOUR_STATE_PLANT ?= u_core.u_sdram.power_stable

.PHONY: four-state four-state-planted

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
$(FOUR_STATE)/DP16KD.v: $(FOUR_STATE_CELLS)/cells_sim.v
	mkdir -p $(@D)
	{ echo '(* blackbox *)'; sed -n '/^module DP16KD(/,/^endmodule/p' $<; } > $@
	grep -q '^endmodule' $@

# The read is that of the synthesis, and only generic passes follow, so every
# register keeps its reset and no state or memory is re-encoded. Parallel
# multiplexers become trees of two-way ones, because write_verilog gives
# them a casez that takes the default when a select bit is X.
$(FOUR_STATE)/elaborated.il: $(FOUR_STATE_RTL) syn/ecp5_pads.v $(FOUR_STATE)/DP16KD.v tests/four_state/bwmux_map.v
	yosys -q -l $(FOUR_STATE)/elaborate.log -p "\
	  read_slang --top efifo_top $(FOUR_STATE_RTL) $(FOUR_STATE_CELLS)/cells_bb.v syn/ecp5_pads.v $(FOUR_STATE)/DP16KD.v; \
	  hierarchy -check -top efifo_top; \
	  proc; \
	  techmap -map tests/four_state/bwmux_map.v t:\$$bwmux; \
	  pmuxtree; \
	  opt_clean; \
	  select -assert-none t:\$$bwmux t:\$$pmux t:\$$dlatch t:\$$check t:\$$print %u %u %u %u; \
	  tee -q -o $(FOUR_STATE)/cells.txt stat; \
	  write_rtlil $@"

# Block RAM parameters that the model lacks are dropped only at their
# defaults, so any other value stops the compile
FOUR_STATE_STRIP := -e '/^ *\.\([A-Z0-9]*\)MUX("\1"),$$/d' \
                    -e "/^ *\.INITVAL_[0-9A-F][0-9A-F](320'h0*),\$$/d" \
                    -e '/^ *\.INIT_DATA("STATIC"),$$/d' \
                    -e "/^ *\.WID(32'd0),\$$/d"

$(FOUR_STATE)/efifo_top.v: $(FOUR_STATE)/elaborated.il
	yosys -q -p "read_rtlil $<; write_verilog -noattr $@.new"
	sed $(FOUR_STATE_STRIP) $@.new > $@
	rm $@.new

# ----------------------------------------------------------------------------
# Planted netlist
# ----------------------------------------------------------------------------
# The asynchronous load of one register is tied inactive and the register
# becomes a plain flop, so it powers up as X
$(FOUR_STATE)/planted/efifo_top.v: $(FOUR_STATE)/elaborated.il
	mkdir -p $(@D)
	yosys -q -l $(@D)/plant.log -p "\
	  read_rtlil $<; \
	  cd efifo_top; \
	  select -assert-count 1 c:\$$driver\$$$(FOUR_STATE_PLANT) t:\$$aldff %i w:$(FOUR_STATE_PLANT) %ci1 %i; \
	  setattr -set four_state_plant 1 c:\$$driver\$$$(FOUR_STATE_PLANT); \
	  connect -port \$$driver\$$$(FOUR_STATE_PLANT) ALOAD 1'1; \
	  opt_dff -nodffe -nosdff a:four_state_plant; \
	  select -assert-count 1 a:four_state_plant t:\$$dff %i; \
	  cd; \
	  write_verilog -noattr $@.new"
	sed $(FOUR_STATE_STRIP) $@.new > $@
	rm $@.new

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
define four_state_compile
	iverilog -g2012 -s four_state_tb -o $@ $(FOUR_STATE_TB) $< $(FOUR_STATE_MODELS) \
	  > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }
endef

$(FOUR_STATE)/sim.vvp: $(FOUR_STATE)/efifo_top.v $(FOUR_STATE_TB) $(FOUR_STATE_MODELS)
	$(four_state_compile)

$(FOUR_STATE)/planted/sim.vvp: $(FOUR_STATE)/planted/efifo_top.v $(FOUR_STATE_TB) $(FOUR_STATE_MODELS)
	$(four_state_compile)

four-state: $(FOUR_STATE)/sim.vvp
	set -o pipefail; timeout $(FOUR_STATE_LIMIT) vvp -n $< | tee $(FOUR_STATE)/run.log
	grep -Eq '^four-state: 120 outputs checked .*, [1-9][0-9]* samples, 0 X/Z samples, 0 X/Z changes, end reached$$' \
	  $(FOUR_STATE)/run.log

# The run must reach its summary and fail on an unknown output
four-state-planted: $(FOUR_STATE)/planted/sim.vvp
	set -o pipefail; timeout $(FOUR_STATE_LIMIT) vvp -n $< | tee $(FOUR_STATE)/planted/run.log; \
	  status=$$?; echo "four-state-planted: exit status $$status"; test $$status -ne 0 -a $$status -ne 124
	grep -Eq '^four-state: 120 outputs checked .*, [1-9][0-9]* X/Z samples, ' $(FOUR_STATE)/planted/run.log
	grep -q '^four-state: FAIL unknown outputs' $(FOUR_STATE)/planted/run.log
