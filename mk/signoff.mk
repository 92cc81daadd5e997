# Full sign-off: every stage from the committed files to GDS, the signoff
# command in every mode and corner, and the project's own checks. It takes
# hours, so it runs outside CI. Every part runs even when another fails.

.PHONY: signoff check-clocks-final

# Clock trees of the routed layout, with the parasitics of each corner
check-clocks-final: $(FLOW_DIR)/final.odb
	@status=0; for mode in $(CTS_MODES); do \
		CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final CHECK_MODE=$$mode SDC_FILE=constraints/isonoe_rpf_$$mode.sdc \
			$(OPENROAD) -log $(FLOW_DIR)/logs/final_clocks_$$mode.log tests/clock_tree_report.tcl \
			> $(FLOW_DIR)/logs/final_clocks_$$mode.out || status=1; \
		grep -E '^(PASS|FAIL|NOTE)' $(FLOW_DIR)/logs/final_clocks_$$mode.out || tail -n 3 $(FLOW_DIR)/logs/final_clocks_$$mode.out; \
	done; exit $$status

signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) || status=1; \
	$(MAKE) --no-print-directory check-clocks-final || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_DB=$(FLOW_DIR)/final.odb || status=1; \
	exit $$status
