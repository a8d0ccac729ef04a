# ============================================================================
# layout_checks.mk : clock tree and cell-share checks of a layout
# ============================================================================

ODB         ?= build/flow/results/asap7/cashmere_bwa/eco_clock/6_final.odb
METRICS_DIR ?= build/metrics

# One OpenROAD session for each mode and corner, so that no session holds a
# second corner. Every session runs, and any failure fails the target.
# test_clk has no clock target, and with scan_en held OpenSTA passes no
# rising edge through the clock gates, so shift is not measured here.
CLOCK_RUNS  := func:ss func:ff

.PHONY: clock-check cell-shares

clock-check:
	@mkdir -p $(METRICS_DIR)
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	  mode=$${run%%:*}; \
	  corner=$${run##*:}; \
	  log=$(METRICS_DIR)/clock_check_$${mode}_$${corner}.log; \
	  ODB=$(ODB) MODE=$$mode CORNER=$$corner METRICS_DIR=$(METRICS_DIR) \
	    openroad -no_init -exit scripts/clock_check.tcl > $$log 2>&1 || status=1; \
	  awk '/^=====/ {shown = 1} shown || /^(FAIL|Error)/' $$log; \
	  grep -q '^CLOCK CHECK PASS' $$log || status=1; \
	done; \
	exit $$status

cell-shares:
	@mkdir -p $(METRICS_DIR)
	@ODB=$(ODB) openroad -no_init -exit scripts/cell_shares.tcl > $(METRICS_DIR)/cell_shares.log 2>&1; \
	status=$$?; \
	awk '/^=====/ {shown = 1} shown || /^(FAIL|Error)/' $(METRICS_DIR)/cell_shares.log; \
	grep -q '^CELL SHARES PASS' $(METRICS_DIR)/cell_shares.log && exit $$status; \
	exit 1
