# ============================================================================
# equiv.mk
# Equivalence proofs of the reworked engine, bit alignment and SDRAM controller
# ============================================================================

# The units were reworked for size after this revision
EQUIV_REVISION ?= 0146a5b
# The write mask of the SDRAM controller was rewritten for depth after this
# one, in the design revision. The pin registers changed after that, so the
# proof is of the committed design revision, not of the working tree.
EQUIV_SDRAM_REVISION ?= fa66847
EQUIV_SDRAM_DESIGN   ?= f82e661
EQUIV_SDRAM_SUBMODULES := rtl/lib/generic/lib_sync.sv rtl/lib/generic/lib_ram_dp.sv rtl/core/sdram_readout.sv
# The trace control write of the register block was decoded from its own
# space and value after this revision, on which the whole release ran
EQUIV_REGISTERS_REVISION   ?= 70f7325
EQUIV_REGISTERS_SUBMODULES := rtl/core/efifo_pkg.sv rtl/lib/generic/lib_sync.sv rtl/lib/generic/lib_ram_dp.sv rtl/core/event_counter.sv

.PHONY: equiv equiv-sdram equiv-registers

equiv:
	EQUIV_BUILD=$(BUILD)/equiv tests/formal/equiv/equiv.sh bit_align prove $(EQUIV_REVISION)
	EQUIV_BUILD=$(BUILD)/equiv tests/formal/equiv/equiv.sh compensation_engine prove $(EQUIV_REVISION)
	$(MAKE) --no-print-directory equiv-sdram
	$(MAKE) --no-print-directory equiv-registers

# The proof, then a planted difference in the mask, which must stay unproven
equiv-sdram:
	EQUIV_BUILD=$(BUILD)/equiv EQUIV_DESIGN_REVISION=$(EQUIV_SDRAM_DESIGN) \
	  tests/formal/equiv/equiv_struct.sh sdram_controller $(EQUIV_SDRAM_REVISION) "" \
	  -- $(EQUIV_SDRAM_SUBMODULES)
	EQUIV_BUILD=$(BUILD)/equiv EQUIV_DESIGN_REVISION=$(EQUIV_SDRAM_DESIGN) \
	  tests/formal/equiv/equiv_struct.sh sdram_controller $(EQUIV_SDRAM_REVISION) \
	  "s/uncommitted\[2:0\] > 3'(i - k)/uncommitted[2:0] >= 3'(i - k)/" -- $(EQUIV_SDRAM_SUBMODULES)

# The proof of the working register block, then a control write decoded at
# the wrong index, which must stay unproven
equiv-registers:
	EQUIV_BUILD=$(BUILD)/equiv tests/formal/equiv/equiv_struct.sh register_block $(EQUIV_REGISTERS_REVISION) "" \
	  -- $(EQUIV_REGISTERS_SUBMODULES)
	EQUIV_BUILD=$(BUILD)/equiv tests/formal/equiv/equiv_struct.sh register_block $(EQUIV_REGISTERS_REVISION) \
	  "s/trace_space \&\& index == TRACE_CONTROL/trace_space \&\& index == TRACE_STATUS/" \
	  -- $(EQUIV_REGISTERS_SUBMODULES)
