# ============================================================================
# gate_checks.mk : scan shift and four-state netlist simulations
# ============================================================================

NETLIST ?= build/flow/results/asap7/cashmere_bwa/eco_clock/6_final.v

.PHONY: scan-shift four-state

scan-shift:
	bash scripts/scan_shift.sh $(NETLIST) build/gatesim/scan_shift

four-state:
	bash scripts/four_state.sh $(NETLIST) build/gatesim/four_state
