# ============================================================================
# shift_cuts.mk : proof of the shift-mode hold cuts on a netlist
# ============================================================================

NETLIST       ?= build/flow/results/asap7/cashmere_bwa/eco_clock/6_final.v
SHIFT_SDC     := flow/sdc/cashmere_bwa_shift.sdc
SHIFT_CUTS    := build/shift_cuts

.PHONY: shift-cuts shift-cuts-bad

shift-cuts:
	@mkdir -p $(SHIFT_CUTS)
	@timeout 300 python3 scripts/shift_cuts.py $(NETLIST) $(SHIFT_SDC) > $(SHIFT_CUTS)/report.txt; \
	status=$$?; \
	cat $(SHIFT_CUTS)/report.txt; \
	exit $$status

# The first scan input of the netlist is rewired to the output of the
# request synchronizer's first stage. The check must then fail with status 1
# (a violation, not an unreadable input) and name that scan input.
shift-cuts-bad:
	@mkdir -p $(SHIFT_CUTS)
	@sed '0,/\.SI([^)]*)/s//.SI(\\u_cdc_bridge.u_request_sync.sync_stage1 )/' $(NETLIST) > $(SHIFT_CUTS)/bad.v
	@grep -q 'SI(\\u_cdc_bridge.u_request_sync.sync_stage1 )' $(SHIFT_CUTS)/bad.v
	@timeout 300 python3 scripts/shift_cuts.py $(SHIFT_CUTS)/bad.v $(SHIFT_SDC) > $(SHIFT_CUTS)/bad.txt; \
	status=$$?; \
	cat $(SHIFT_CUTS)/bad.txt; \
	test $$status -eq 1 && grep -q '^  reaches scan pin .*/SI$$' $(SHIFT_CUTS)/bad.txt
