# ============================================================================
# ci.mk
# Continuous integration target
# ============================================================================

.PHONY: ci unit-tests
ci:
	BUILD=$(BUILD) scripts/ci.sh

unit-tests: lanes-unit-test port-unit-test tx257-unit-test bridge-unit-test copies-unit-test \
            sdram-unit-test trace-unit-test summary-test hold-probe io-budget-test domains-test \
            edge-clocks-test gearing-unit-test gate-files-test ring-digests-test resets-test \
            line-phase-test line-phase-checker-test relock-test

.PHONY: mutation mutation-ci mutation-faults check-constraints check-flow
mutation:
	BUILD=$(BUILD) python3 scripts/mutation.py run --jobs 5

# In CI the unit testbenches that judge planted faults are the same targets
# as those of unit-tests, on this unchanged checkout. mutation-ci needs them
# as prerequisites in the same make as the planted faults, so each runs once
# and a fault counts only if they pass; the other checks that catch a fault
# (lint, constraint and flow checks, the smoke test) are run on an unchanged
# copy by scripts/mutation.py.
MUTATION_DONE := lanes-unit-test port-unit-test tx257-unit-test bridge-unit-test \
                 sdram-unit-test trace-unit-test

mutation-faults:
	BUILD=$(BUILD) python3 scripts/mutation.py run --jobs 5 --baseline-done "$(MUTATION_DONE)"

mutation-ci: mutation-faults $(MUTATION_DONE)
	@echo "mutation: every planted fault caught; $(MUTATION_DONE) pass on the unchanged checkout"

check-constraints:
	python3 scripts/check_constraints.py

check-flow:
	python3 scripts/check_flow.py
