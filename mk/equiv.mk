# ============================================================================
# equiv.mk
# Equivalence proofs of the reworked engine and bit alignment
# ============================================================================

# The units were reworked for size after this revision
EQUIV_REVISION ?= 0146a5b

.PHONY: equiv

equiv:
	EQUIV_BUILD=$(BUILD)/equiv tests/formal/equiv/equiv.sh bit_align prove $(EQUIV_REVISION)
	EQUIV_BUILD=$(BUILD)/equiv tests/formal/equiv/equiv.sh compensation_engine prove $(EQUIV_REVISION)
