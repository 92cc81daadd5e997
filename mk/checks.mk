# Own checks of what signoff does not measure, run in make signoff outside CI

FLOW_DIR ?= $(BUILD)/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_DB ?= $(FLOW_DIR)/place.odb
CHECKS_NETLIST = $(CHECKS_DIR)/netlist/isonoe_rpf.v
CHECKS_OPENROAD = openroad -exit -no_init -threads 1
export CHECKS_DIR

.PHONY: own-checks own-checks-bad check-reset-x check-mode-switch check-mode-switch-routed check-scan check-slvt \
	checks-netlist

# Every check runs, and the target fails if any of them failed
own-checks:
	@status=0; for check in check-reset-x check-mode-switch check-mode-switch-routed check-scan check-slvt; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

check-reset-x:
	tests/reset_x_check.sh

check-mode-switch:
	tests/mode_switch_check.sh

# Routed netlist at SS and FF with the clock mux path's SDF delays, from the flow folder's final files
check-mode-switch-routed:
	NUM_THREADS=3 tests/mode_switch_routed.sh $(FLOW_DIR)

# The database is copied first, because the flow may be writing it
checks-netlist:
	@mkdir -p $(CHECKS_DIR)/netlist
	@[ -f $(CHECKS_DB) ] || (echo "FAIL checks: no database $(CHECKS_DB)"; exit 1)
	cp $(CHECKS_DB) $(CHECKS_DIR)/netlist/isonoe_rpf.odb
	CHECK_DB=$(CHECKS_DIR)/netlist/isonoe_rpf.odb CHECK_NETLIST=$(CHECKS_NETLIST) $(CHECKS_OPENROAD) \
		-log $(CHECKS_DIR)/netlist/write.log tests/scan_shift_check.tcl > /dev/null \
		|| (echo "FAIL checks: no netlist written from $(CHECKS_DB)"; exit 1)

check-scan: checks-netlist
	tests/scan_shift_check.py $(CHECKS_NETLIST) --out $(CHECKS_DIR)/scan

check-slvt: checks-netlist
	tests/slvt_share.py $(CHECKS_DIR)/netlist/isonoe_rpf.odb

# Each check on its bad input from tests/cases must fail with the FAIL line named here
CHECKS_BAD = $(CHECKS_DIR)/bad

own-checks-bad: checks-netlist
	@rm -rf $(CHECKS_BAD) && mkdir -p $(CHECKS_BAD)/rtl_copy
	cp -r rtl $(CHECKS_BAD)/rtl_copy/
	patch -s -p1 -d $(CHECKS_BAD)/rtl_copy < tests/cases/reset_x_check/ret_valid_without_reset.patch
	@status=0; \
	expect() { \
		if grep -q "$$2" $(CHECKS_BAD)/$$1.out; then \
			echo "caught ($$1):"; grep "$$2" $(CHECKS_BAD)/$$1.out | head -n 3 | sed 's/^/    /'; \
		else \
			echo "NOT CAUGHT ($$1): no line matching '$$2' in $(CHECKS_BAD)/$$1.out"; status=1; \
		fi; \
	}; \
	CHECKS_DIR=$(CHECKS_BAD) tests/reset_x_check.sh $(CHECKS_BAD)/rtl_copy/rtl > $(CHECKS_BAD)/reset_x.out 2>&1; \
	expect reset_x "^FAIL reset_x .*: ret_valid unknown"; \
	[ -f $(CHECKS_DIR)/mode_switch/run.log ] || tests/mode_switch_check.sh > /dev/null; \
	awk -f tests/cases/mode_switch_check/short_pulse_and_duplicate.awk $(CHECKS_DIR)/mode_switch/run.log \
		> $(CHECKS_BAD)/mode_switch.log; \
	tests/mode_switch_check.py $(CHECKS_BAD)/mode_switch.log > $(CHECKS_BAD)/mode_switch.out 2>&1; \
	expect mode_switch "^FAIL mode_switch pulses: high phase"; \
	expect mode_switch "^FAIL mode_switch lines: .* retired twice"; \
	[ -f $(CHECKS_DIR)/mode_switch_routed/run_SS.log ] || NUM_THREADS=3 tests/mode_switch_routed.sh $(FLOW_DIR) > /dev/null; \
	awk -f tests/cases/mode_switch_check/short_pulse_and_duplicate_routed.awk $(CHECKS_DIR)/mode_switch_routed/run_SS.log \
		> $(CHECKS_BAD)/mode_switch_routed.log; \
	tests/mode_switch_check.py $(CHECKS_BAD)/mode_switch_routed.log --name mode_switch_routed_SS --open-end-ns 3000 \
		> $(CHECKS_BAD)/mode_switch_routed.out 2>&1; \
	expect mode_switch_routed "^FAIL mode_switch_routed_SS pulses: high phase"; \
	expect mode_switch_routed "^FAIL mode_switch_routed_SS lines: .* retired twice"; \
	tests/cases/scan_shift_check/break_chain.py $(CHECKS_NETLIST) $(CHECKS_BAD)/scan.v --cut --swap; \
	tests/scan_shift_check.py $(CHECKS_BAD)/scan.v --out $(CHECKS_BAD)/scan > $(CHECKS_BAD)/scan.out 2>&1; \
	expect scan "^FAIL scan: chain 3 does not reach scan_in"; \
	expect scan "^FAIL scan: .* on no chain form a loop"; \
	expect scan "^FAIL scan chain 3 .*never repeats"; \
	tests/slvt_share.py tests/cases/slvt_share/slvt_heavy.v > $(CHECKS_BAD)/slvt.out 2>&1; \
	expect slvt "^FAIL slvt: 40.0%"; \
	for case in wire_in_keepout wire_above_m7; do \
		GOOD_DB=$(FLOW_DIR)/final.odb BAD_DB=$(CHECKS_BAD)/$$case.odb $(CHECKS_OPENROAD) tests/cases/$$case.tcl > /dev/null; \
		CHECK_DB=$(CHECKS_BAD)/$$case.odb $(CHECKS_OPENROAD) tests/check_floorplan.tcl > $(CHECKS_BAD)/$$case.out 2>&1; \
	done; \
	expect wire_in_keepout "^FAIL keepout/shapes: 1 "; \
	expect wire_above_m7 "^FAIL routing/layers: 1 "; \
	mkdir -p $(CHECKS_BAD)/views; \
	tests/cases/liberty_check/scale_arc.sh $(FLOW_DIR)/views/isonoe_rpf_400g_FF_setup.lib \
		$(CHECKS_BAD)/views/isonoe_rpf_400g_FF_setup.lib; \
	tests/cases/liberty_check/late_hold_model.sh $(FLOW_DIR)/views/isonoe_rpf_400g_FF_setup.lib \
		$(CHECKS_BAD)/views/isonoe_rpf_400g_FF_hold.lib; \
	LIBERTY_CHECK_MODES=400g LIBERTY_CHECK_CORNERS=FF CHECKS_DIR=$(CHECKS_BAD) tests/liberty_check.sh $(FLOW_DIR) $(CHECKS_BAD)/views \
		> $(CHECKS_BAD)/liberty.out 2>&1; \
	expect liberty "^FAIL 400g FF output_late get_valid .*off by 1[0-9]\."; \
	expect liberty "^FAIL 400g FF output_early get_valid .*off by [0-9]*\.[0-9]*%"; \
	exit $$status
