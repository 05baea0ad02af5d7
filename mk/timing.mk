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
