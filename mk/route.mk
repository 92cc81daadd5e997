# Routing, the ECO on the routed database, the final files and the hand-off views

FLOW_DIR ?= $(BUILD)/flow
VIEW_MODES = 400g 200g shift
VIEW_CORNERS = SS FF TT
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/isonoe_rpf_$(mode)_$(corner).lib))
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(addprefix $(GDS_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

.PHONY: route eco final gds views

route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(FLOW_DIR)/views/isonoe_rpf.lef $(VIEW_LIBS)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb $(FLOW_CONSTRAINTS) flow/route.tcl flow/route_kit.tcl flow/cts_kit.tcl flow/sdc_read.tcl \
		flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/route.log flow/route.tcl > $(FLOW_DIR)/logs/route.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/route.out; exit 1)
	@grep -A 12 'Final congestion report' $(FLOW_DIR)/logs/route.log | grep -E '^(Layer|Total)'
	@head -n 4 $(FLOW_DIR)/reports/route.txt

# The router can stop on a pin without an access point (DRT-1231). Its pin is
# then listed in eco_pins.txt, and the route runs again with the wires of
# that cell's nets destroyed, at most four times.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(FLOW_CONSTRAINTS) flow/eco.tcl flow/eco_route.tcl flow/route_kit.tcl flow/cts_kit.tcl \
		flow/sdc_read.tcl flow/config.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/eco.log flow/eco.tcl > $(FLOW_DIR)/logs/eco.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/eco.out; exit 1)
	rm -f $(FLOW_DIR)/eco_pins.txt
	@for attempt in 1 2 3 4; do \
		if $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/eco_route.log flow/eco_route.tcl \
			> $(FLOW_DIR)/logs/eco_route_$$attempt.out; then exit 0; fi; \
		pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(FLOW_DIR)/logs/eco_route.log); \
		[ -n "$$pins" ] || { tail -n 5 $(FLOW_DIR)/logs/eco_route_$$attempt.out; exit 1; }; \
		echo "ECO route attempt $$attempt stopped on: $$pins"; \
		echo "$$pins" >> $(FLOW_DIR)/eco_pins.txt; \
	done; exit 1
	@cat $(FLOW_DIR)/reports/eco.txt

# The final database, DEF, netlists and one SPEF a corner
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(FLOW_CONSTRAINTS) flow/finish.tcl flow/route_kit.tcl flow/cts_kit.tcl flow/sdc_read.tcl \
		flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/finish.log flow/finish.tcl > $(FLOW_DIR)/logs/finish.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/finish.out; exit 1)
	@head -n 6 $(FLOW_DIR)/reports/final.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream_gds.py
	@mkdir -p $(FLOW_DIR)/logs
	klayout -b -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds=$@ \
		-rd tech=$(GDS_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(FLOW_KIT_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
		-rd top=isonoe_rpf -rd black_boxes="fakeram7_256x256 fakeram_256x128 fakeregfile_64x64" \
		> $(FLOW_DIR)/logs/gds.log 2>&1 || (rm -f $@; tail -n 5 $(FLOW_DIR)/logs/gds.log; exit 1)
	@grep -E '^(Black boxes|Keep-out)' $(FLOW_DIR)/logs/gds.log

# Views, one session for each mode and corner
$(FLOW_DIR)/views/isonoe_rpf.lef: $(FLOW_DIR)/final.odb flow/views.tcl
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=lef $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/view_lef.log flow/views.tcl > /dev/null \
		|| (tail -n 5 $(FLOW_DIR)/logs/view_lef.log; exit 1)

$(FLOW_DIR)/views/isonoe_rpf_%.lib: $(FLOW_DIR)/final.odb $(wildcard constraints/*.sdc) flow/views.tcl flow/cts_kit.tcl \
		flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=$* $(FLOW_ENV) SDC_FILE=constraints/isonoe_rpf_$(firstword $(subst _, ,$*)).sdc \
		$(OPENROAD) -log $(FLOW_DIR)/logs/view_$*.log flow/views.tcl > /dev/null \
		|| (tail -n 5 $(FLOW_DIR)/logs/view_$*.log; exit 1)
	@echo "$@: $$(grep -c " pin(" $@) pins"
