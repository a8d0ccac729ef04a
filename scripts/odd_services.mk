# ============================================================================
# odd_services.mk : top-level bench and sweep checks at an odd SERVICES
# ============================================================================

ODD_DIR      ?= build/odd_services
ODD_SERVICES ?= 193

.PHONY: bench-odd bench-odd-bad

bench-odd:
	ODD_DIR=$(ODD_DIR) ODD_SERVICES=$(ODD_SERVICES) bash scripts/odd_services.sh check

# A checker that expects the add two edges after its announce, and a sweep
# whose pointer ignores the stall, must both be caught.
bench-odd-bad:
	ODD_DIR=$(ODD_DIR) ODD_SERVICES=$(ODD_SERVICES) bash scripts/odd_services.sh bad
