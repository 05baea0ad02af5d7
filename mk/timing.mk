# ============================================================================
# timing.mk
# Checks of the timing reports themselves
# ============================================================================

.PHONY: hold-probe
hold-probe:
	syn/hold_probe/hold_probe.sh $(BUILD)/hold_probe

.PHONY: summary-test
summary-test:
	python3 scripts/test_pnr_summary.py

# ----------------------------------------------------------------------------
# Clock domains of the synthesized netlist
# ----------------------------------------------------------------------------
.PHONY: check-domains domains-test
check-domains: $(BUILD)/synth/efifo_top.json
	python3 scripts/crossing_domains.py $(BUILD)/synth/efifo_top.json

domains-test:
	python3 scripts/test_crossing_domains.py

# ----------------------------------------------------------------------------
# Reset domains of the synthesized netlist
# ----------------------------------------------------------------------------
.PHONY: check-resets resets-test
check-resets: $(BUILD)/synth/efifo_top.json
	python3 scripts/reset_domains.py $(BUILD)/synth/efifo_top.json

resets-test:
	python3 scripts/test_reset_domains.py

# ----------------------------------------------------------------------------
# Edge clock sites of the packed netlist
# ----------------------------------------------------------------------------
.PHONY: edge-clocks-test
edge-clocks-test:
	python3 scripts/test_check_edge_clocks.py
