# ============================================================================
# ci.mk
# Continuous integration target
# ============================================================================

.PHONY: ci unit-tests
ci:
	BUILD=$(BUILD) scripts/ci.sh

unit-tests: lanes-unit-test port-unit-test tx257-unit-test bridge-unit-test copies-unit-test \
            sdram-unit-test trace-unit-test summary-test hold-probe io-budget-test domains-test \
            edge-clocks-test gearing-unit-test gate-files-test ring-digests-test

.PHONY: mutation check-constraints check-flow
mutation:
	BUILD=$(BUILD) python3 scripts/mutation.py run --jobs 5

check-constraints:
	python3 scripts/check_constraints.py

check-flow:
	python3 scripts/check_flow.py
