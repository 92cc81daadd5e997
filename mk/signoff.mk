# Full sign-off: every stage from the committed files to GDS, the signoff
# command in every mode and corner, and the project's own checks. It takes
# hours, so it runs outside CI. Every part runs even when another fails.

.PHONY: signoff check-clocks-final check-floorplan-final

# Clock trees of the routed layout, with the parasitics of each corner
check-clocks-final: $(FLOW_DIR)/final.odb
	@status=0; for mode in $(CTS_MODES); do \
		CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final CHECK_MODE=$$mode SDC_FILE=constraints/isonoe_rpf_$$mode.sdc \
			$(OPENROAD) -log $(FLOW_DIR)/logs/final_clocks_$$mode.log tests/clock_tree_report.tcl \
			> $(FLOW_DIR)/logs/final_clocks_$$mode.out || status=1; \
		grep -E '^(PASS|FAIL|NOTE)' $(FLOW_DIR)/logs/final_clocks_$$mode.out || tail -n 3 $(FLOW_DIR)/logs/final_clocks_$$mode.out; \
	done; exit $$status

# Floorplan and scan targets again on the routed database, wires included
check-floorplan-final: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_final.log tests/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan_final.out; status=$$?; \
		grep -E '^(PASS|FAIL)' $(FLOW_DIR)/logs/check_floorplan_final.log; \
		[ $$status -eq 0 ] || tail -n 1 $(FLOW_DIR)/logs/check_floorplan_final.out; exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

# The signoff command runs beside the own checks, which read only the final
# files, and its report follows theirs.
SIGNOFF_LOG = $(BUILD)/signoff_run.log

signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory check-clocks-final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	tests/liberty_check.sh $(FLOW_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(FLOW_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory own-checks-bad CHECKS_DB=$(FLOW_DIR)/final.odb || status=1; \
	wait $$signoff_job || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status
