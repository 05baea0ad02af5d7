# ============================================================================
# port.mk
# Port unit bring-up testbench and out-of-context timing
# ============================================================================

PORT_BUILD := $(BUILD)/port

PORT_SOURCES := rtl/core/efifo_pkg.sv \
                rtl/lib/generic/lib_sync.sv \
                rtl/lib/generic/lib_reset_sync.sv \
                rtl/lib/generic/lib_ram_dp.sv \
                rtl/core/secded_encoder.sv \
                rtl/core/secded_decoder.sv \
                rtl/core/port_deskew.sv \
                rtl/core/port_elastic.sv \
                rtl/core/compensation_engine.sv \
                rtl/core/port_unit.sv

.PHONY: port-unit-test port-lint port-parse port-ooc

# ----------------------------------------------------------------------------
# Lint and parse
# ----------------------------------------------------------------------------

# The package warnings on its unused constants are left to the package lint
port-lint: $(PORT_SOURCES)
	@mkdir -p $(PORT_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module port_unit $(PORT_SOURCES) \
	  >$(PORT_BUILD)/lint.log 2>&1 || { cat $(PORT_BUILD)/lint.log; exit 1; }
	! grep -h '^%' $(PORT_BUILD)/lint.log | grep -v '^%Warning-UNUSEDPARAM: rtl/core/efifo_pkg.sv:'

port-parse: $(PORT_SOURCES)
	@mkdir -p $(PORT_BUILD)
	yosys -q -l $(PORT_BUILD)/parse.log -p "read_slang $(PORT_SOURCES) --top port_unit; hierarchy -check"

# ----------------------------------------------------------------------------
# Bring-up testbench
# ----------------------------------------------------------------------------

# Every sent column is compared with the reference model through its DPI
$(PORT_BUILD)/unit/port_unit_tb: $(PORT_SOURCES) tests/unit/port/port_unit_tb.sv tests/unit/port/port_unit_case.svh \
                                 $(BUILD)/model/libefifo_model.a
	@mkdir -p $(PORT_BUILD)/unit
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module port_unit_tb -Mdir $(PORT_BUILD)/unit/obj -Itests/unit/port \
	  -o ../port_unit_tb $(PORT_SOURCES) tests/unit/port/port_unit_tb.sv \
	  $(abspath $(BUILD)/model/libefifo_model.a) >$(PORT_BUILD)/unit/build.log

PORT_CASES := flush_after_short_transmit_reset \
              marker_after_seek_underflow \
              pll_unlock_in_traffic \
              present_during_drain \
              write_after_relock

# Receive clock slower, then faster than the transmit clock, a transmit
# reset in mid-traffic and a paused source reported lost, then the model
# check counterexamples. Every case runs even after a failing one.
port-unit-test: port-lint port-parse $(PORT_BUILD)/unit/port_unit_tb
	$(PORT_BUILD)/unit/port_unit_tb +rx_period=20000 +tx_period=19900 +seed=1 | tee $(PORT_BUILD)/unit/slow_rx.log
	grep -qx PASS $(PORT_BUILD)/unit/slow_rx.log
	$(PORT_BUILD)/unit/port_unit_tb +rx_period=19900 +tx_period=20000 +seed=2 | tee $(PORT_BUILD)/unit/fast_rx.log
	grep -qx PASS $(PORT_BUILD)/unit/fast_rx.log
	$(PORT_BUILD)/unit/port_unit_tb +rx_period=20000 +tx_period=20050 +seed=3 +tx_reset_at=12000 | tee $(PORT_BUILD)/unit/tx_reset.log
	grep -qx PASS $(PORT_BUILD)/unit/tx_reset.log
	$(PORT_BUILD)/unit/port_unit_tb +rx_period=20000 +tx_period=19950 +seed=4 +pause_at=12000 | tee $(PORT_BUILD)/unit/lost.log
	grep -qx PASS $(PORT_BUILD)/unit/lost.log
	@failed=0; \
	for name in $(PORT_CASES); do \
	  $(PORT_BUILD)/unit/port_unit_tb +case=tests/cases/murphi/$$name.case >$(PORT_BUILD)/unit/$$name.log 2>&1; \
	  if grep -qx PASS $(PORT_BUILD)/unit/$$name.log; then echo "PASS $$name"; \
	  else echo "FAIL $$name"; grep '^ERROR' $(PORT_BUILD)/unit/$$name.log | head -5; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Out-of-context synthesis, place and route
# ----------------------------------------------------------------------------

port-ooc:
	syn/ooc_port/ooc.sh $(PORT_BUILD)/ooc
