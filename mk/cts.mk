# Clock trees, timing repair and the clock tree report of isonoe_rpf

FLOW_DIR ?= $(BUILD)/flow
CTS_MODES = 400g 200g shift
CTS_TREE_SCRIPTS = flow/cts_tree.tcl flow/cts_kit.tcl flow/cts_trunk.tcl flow/cts_hang.tcl flow/cts_balance.tcl \
	flow/scan_restitch.tcl

.PHONY: cts-tree cts check-clocks check-tree report-hold

cts-tree: $(FLOW_DIR)/cts_tree.odb
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/place.odb $(FLOW_CONSTRAINTS) $(CTS_TREE_SCRIPTS) flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/cts_tree.log flow/cts_tree.tcl > $(FLOW_DIR)/logs/cts_tree.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/cts_tree.out; exit 1)

# The tree alone, in the main mode at the slow corner, to judge a change of the tree
check-tree: $(FLOW_DIR)/cts_tree.odb
	CHECK_DB=$< CHECK_MODE=400g CHECK_CORNERS="slow SS" SDC_FILE=constraints/isonoe_rpf_400g.sdc \
		$(OPENROAD) -log $(FLOW_DIR)/logs/tree_400g.log tests/clock_tree_report.tcl > $(FLOW_DIR)/logs/tree_400g.out; \
		grep -E '^(PASS|FAIL|NOTE| )' $(FLOW_DIR)/logs/tree_400g.out

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts_tree.odb $(FLOW_CONSTRAINTS) flow/cts.tcl flow/cts_kit.tcl flow/cts_timing.tcl \
		flow/sdc_read.tcl flow/check_timing_setup.tcl flow/report_cells.tcl flow/config.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/cts.log flow/cts.tcl > $(FLOW_DIR)/logs/cts.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/cts.out; exit 1)
	for corner in SS FF; do \
		TIMING_CORNER=$$corner $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/cts_timing_$$corner.log \
			flow/cts_timing.tcl > /dev/null || exit 1; \
		head -n 5 $(FLOW_DIR)/reports/cts_timing_*_$$corner.txt; \
	done

# One session for each mode, since a session holds one mode's constraints
check-clocks: $(FLOW_DIR)/cts.odb
	@status=0; for mode in $(CTS_MODES); do \
		CHECK_DB=$(FLOW_DIR)/cts.odb CHECK_MODE=$$mode SDC_FILE=constraints/isonoe_rpf_$$mode.sdc \
			$(OPENROAD) -log $(FLOW_DIR)/logs/clock_tree_$$mode.log tests/clock_tree_report.tcl \
			> $(FLOW_DIR)/logs/clock_tree_$$mode.out || status=1; \
		grep -E '^(PASS|FAIL|NOTE)' $(FLOW_DIR)/logs/clock_tree_$$mode.out || tail -n 3 $(FLOW_DIR)/logs/clock_tree_$$mode.out; \
	done; exit $$status

# Hold endpoints before repair by path class, at FF in each mode, with the
# hold buffers that the repair stage put on each class. In shift the clock
# gates' scan enable is left free, since OpenSTA passes no edge through a
# gate whose enable is held at 1.
report-hold: $(FLOW_DIR)/cts_tree.odb $(FLOW_DIR)/cts.odb
	@mkdir -p $(FLOW_DIR)/reports
	@status=0; for mode in $(CTS_MODES); do \
		gates=; [ $$mode = shift ] && gates=HOLD_GATES_OPEN=1; \
		env $$gates HOLD_DB=$(FLOW_DIR)/cts_tree.odb HOLD_REPAIRED_DB=$(FLOW_DIR)/cts.odb HOLD_MODE=$$mode \
			SDC_FILE=constraints/isonoe_rpf_$$mode.sdc $(OPENROAD) -log $(FLOW_DIR)/logs/hold_$$mode.log \
			tests/hold_classes.tcl > $(FLOW_DIR)/reports/hold_classes_$$mode.txt || status=1; \
		grep -E '^(PASS|FAIL)' $(FLOW_DIR)/reports/hold_classes_$$mode.txt; \
	done; exit $$status
