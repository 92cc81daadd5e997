# Physical flow: synthesis, floorplan and placement of isonoe_rpf
# Every stage writes its database and log under FLOW_DIR.

FLOW_DIR ?= $(BUILD)/flow
SLOTS ?= $(shell sed -n 's/^ *parameter int SLOTS = \([0-9]*\).*/\1/p' rtl/isonoe_rpf.sv)
FLOW_SDC ?= constraints/isonoe_rpf_400g.sdc
FLOW_RTL = $(sort $(wildcard rtl/*.sv))
FLOW_CONSTRAINTS = $(FLOW_SDC) constraints/isonoe_rpf_common.sdc
FLOW_KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_256x256.lef fakeram_256x128.lef fakeregfile_64x64.lef)

OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)
FLOW_ENV = BUILD_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(FLOW_SDC) SLOTS=$(SLOTS)

.PHONY: synth floorplan place check-floorplan report-modes

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb

# The slot count is kept in the name of a stamp in the build folder, so that
# a change of SLOTS rebuilds the netlist.
$(FLOW_DIR)/slots-$(SLOTS).stamp:
	@mkdir -p $(@D)
	rm -f $(FLOW_DIR)/slots-*.stamp
	touch $@

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/slots-$(SLOTS).stamp $(FLOW_RTL) flow/synth.tcl flow/config.tcl flow/clock_gate_map.v flow/clock_mux_map.v
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" yosys -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl
	@tail -n 3 $(FLOW_DIR)/reports/synth_stat.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_CONSTRAINTS) flow/floorplan.tcl flow/floorplan_macros.tcl \
		flow/floorplan_pins.tcl flow/pdn.tcl flow/check_macros.tcl flow/sdc_read.tcl flow/config.tcl \
		flow/layout_image.py
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl > $(FLOW_DIR)/logs/floorplan.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/floorplan.out; exit 1)
	klayout -b -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/floorplan.def \
		-rd image=$(FLOW_DIR)/floorplan.png -rd lefs="$(FLOW_KIT_LEFS)"

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_CONSTRAINTS) flow/place.tcl flow/scan_swap.tcl \
		flow/scan_stitch.tcl flow/clock_domain.tcl flow/check_timing_setup.tcl flow/report_cells.tcl \
		flow/sdc_read.tcl flow/config.tcl flow/layout_image.py
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/place.log flow/place.tcl > $(FLOW_DIR)/logs/place.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/place.out; exit 1)
	klayout -b -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/place.def \
		-rd image=$(FLOW_DIR)/place.png -rd lefs="$(FLOW_KIT_LEFS)"
	@head -n 12 $(FLOW_DIR)/reports/place_timing.txt

check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DB=$(FLOW_DIR)/place.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log tests/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan.out; status=$$?; \
		grep -E '^(PASS|FAIL)' $(FLOW_DIR)/logs/check_floorplan.log; \
		[ $$status -eq 0 ] || tail -n 1 $(FLOW_DIR)/logs/check_floorplan.out; exit $$status

# Placed timing in the 200g and shift modes, one session a mode
report-modes: $(FLOW_DIR)/place.odb
	for mode in 200g shift; do \
		BUILD_DIR=$(FLOW_DIR) SDC_FILE=constraints/isonoe_rpf_$$mode.sdc $(OPENROAD) \
			-log $(FLOW_DIR)/logs/place_$$mode.log flow/report_modes.tcl > /dev/null || exit 1; \
		grep -E '^(wns|tns|worst)' $(FLOW_DIR)/logs/place_$$mode.log; \
	done
