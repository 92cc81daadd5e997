# Routing, the ECO on the routed database, the final files and the hand-off views

FLOW_DIR ?= $(BUILD)/flow
VIEW_DIR = $(FLOW_DIR)/views
VIEW_MODES = 400g 200g shift
VIEW_CORNERS = SS FF TT
VIEW_CHECKS = setup hold
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach check,$(VIEW_CHECKS),\
	$(VIEW_DIR)/isonoe_rpf_$(mode)_$(corner)_$(check).lib)))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/isonoe_rpf_$(mode).sdc)
VIEW_COPIES = $(VIEW_DIR)/isonoe_rpf.gds $(VIEW_DIR)/isonoe_rpf.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/isonoe_rpf_$(corner).spef)
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(addprefix $(GDS_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

.PHONY: route eco final gds views pin-order

route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco_clock.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(VIEW_DIR)/isonoe_rpf.lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_COPIES) $(VIEW_DIR)/isonoe_rpf_pin_order.csv

# The layout is routed twice. The clock trim reads clk_core's latencies on
# the first route, and the final route starts again from an empty layout.
ROUTE_SCRIPTS = flow/route.tcl flow/route_kit.tcl flow/cts_kit.tcl flow/sdc_read.tcl flow/config.tcl

$(FLOW_DIR)/route_first.odb: $(FLOW_DIR)/cts.odb $(FLOW_CONSTRAINTS) $(ROUTE_SCRIPTS)
	@mkdir -p $(FLOW_DIR)/logs
	ROUTE_PASS=first $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/route_first.log flow/route.tcl \
		> $(FLOW_DIR)/logs/route_first.out || (tail -n 5 $(FLOW_DIR)/logs/route_first.out; exit 1)
	@head -n 4 $(FLOW_DIR)/reports/route_first.txt

$(FLOW_DIR)/clock_trim.odb: $(FLOW_DIR)/route_first.odb $(FLOW_CONSTRAINTS) flow/clock_trim.tcl flow/route_kit.tcl flow/cts_kit.tcl \
		flow/cts_trunk.tcl flow/cts_hang.tcl flow/cts_balance.tcl flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/clock_trim.log flow/clock_trim.tcl > $(FLOW_DIR)/logs/clock_trim.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/clock_trim.out; exit 1)
	@cat $(FLOW_DIR)/reports/clock_trim.txt

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/clock_trim.odb $(FLOW_CONSTRAINTS) $(ROUTE_SCRIPTS)
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/route.log flow/route.tcl > $(FLOW_DIR)/logs/route.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/route.out; exit 1)
	@grep -A 12 'Final congestion report' $(FLOW_DIR)/logs/route.log | grep -E '^(Layer|Total)'
	@head -n 4 $(FLOW_DIR)/reports/route.txt

# Five rounds on the routed database. The second starts from the first's
# routed wires and parasitics, because the first round's estimates for its
# new nets leave a few misses once they are routed. From the third on, setup
# is repaired at the slow corner alone, as sign-off times it. The fourth
# moves the cells of failing paths that detour, and the fifth repairs again.
# A round with nothing to repair writes no eco_placed.odb and routes nothing.
# The router can stop on a pin without an access point (DRT-1231). Its pin is
# then listed in eco_pins.txt, and the route runs again with the wires of
# that cell's nets destroyed, at most six times a round.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(FLOW_CONSTRAINTS) flow/eco.tcl flow/eco_gates.tcl flow/eco_route.tcl flow/route_kit.tcl \
		flow/cts_kit.tcl flow/cts_trunk.tcl flow/cts_hang.tcl flow/cts_balance.tcl flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	@fail() { rm -f $@; exit 1; }; \
	for round in 1 2 3 4 5; do \
		ECO_ROUND=$$round $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/eco_$$round.log flow/eco.tcl \
			> $(FLOW_DIR)/logs/eco_$$round.out || { tail -n 5 $(FLOW_DIR)/logs/eco_$$round.out; fail; }; \
		[ -f $(FLOW_DIR)/eco_placed.odb ] || continue; \
		rm -f $(FLOW_DIR)/eco_pins.txt; \
		routed=0; \
		for attempt in 1 2 3 4 5 6; do \
			if $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/eco_route_$$round.log flow/eco_route.tcl \
				> $(FLOW_DIR)/logs/eco_route_$${round}_$$attempt.out; then routed=1; break; fi; \
			pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(FLOW_DIR)/logs/eco_route_$$round.log); \
			[ -n "$$pins" ] || { tail -n 5 $(FLOW_DIR)/logs/eco_route_$${round}_$$attempt.out; fail; }; \
			echo "ECO round $$round, route attempt $$attempt stopped on: $$pins"; \
			echo "$$pins" >> $(FLOW_DIR)/eco_pins.txt; \
		done; \
		[ $$routed -eq 1 ] || fail; \
	done
	@cat $(FLOW_DIR)/reports/eco.txt

# Clock pin slew at TT after the repair rounds: the driver of any clock pin
# over 55 ps gets the next size, and its nets are routed again.
$(FLOW_DIR)/eco_clock.odb: $(FLOW_DIR)/eco.odb $(FLOW_CONSTRAINTS) flow/eco_clock.tcl flow/route_kit.tcl flow/cts_kit.tcl \
		flow/cts_trunk.tcl flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/eco_clock.log flow/eco_clock.tcl > $(FLOW_DIR)/logs/eco_clock.out \
		|| (rm -f $@; tail -n 5 $(FLOW_DIR)/logs/eco_clock.out; exit 1)
	@cat $(FLOW_DIR)/reports/eco_clock.txt

# The final database, DEF, netlists and one SPEF a corner
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco_clock.odb $(FLOW_CONSTRAINTS) flow/finish.tcl flow/route_kit.tcl flow/cts_kit.tcl flow/sdc_read.tcl \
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
$(VIEW_DIR)/isonoe_rpf.lef: $(FLOW_DIR)/final.odb flow/views.tcl
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=lef $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/view_lef.log flow/views.tcl > $(FLOW_DIR)/logs/view_lef.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/view_lef.out; exit 1)

# The setup and hold models of a mode and corner come from one session
$(VIEW_DIR)/isonoe_rpf_%_setup.lib $(VIEW_DIR)/isonoe_rpf_%_hold.lib: $(FLOW_DIR)/final.odb $(wildcard constraints/*.sdc) \
		flow/views.tcl flow/cts_kit.tcl flow/shift_gates.tcl flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=$* $(FLOW_ENV) SDC_FILE=constraints/isonoe_rpf_$(firstword $(subst _, ,$*)).sdc \
		$(OPENROAD) -log $(FLOW_DIR)/logs/view_$*.log flow/views.tcl > $(FLOW_DIR)/logs/view_$*.out \
		|| (rm -f $(VIEW_DIR)/isonoe_rpf_$*_setup.lib $(VIEW_DIR)/isonoe_rpf_$*_hold.lib; \
			tail -n 5 $(FLOW_DIR)/logs/view_$*.out; exit 1)
	@grep '^Hold model' $(FLOW_DIR)/logs/view_$*.out

# The constraints as read on the final layout, with the reference pins of the
# port budgets resolved, so that they stand without the signoff helpers
$(VIEW_DIR)/isonoe_rpf_%.sdc: $(FLOW_DIR)/final.odb $(wildcard constraints/*.sdc) flow/views.tcl flow/cts_kit.tcl \
		flow/sdc_read.tcl flow/config.tcl
	@mkdir -p $(FLOW_DIR)/logs
	VIEW=sdc_$* $(FLOW_ENV) SDC_FILE=constraints/isonoe_rpf_$*.sdc \
		$(OPENROAD) -log $(FLOW_DIR)/logs/view_sdc_$*.log flow/views.tcl > $(FLOW_DIR)/logs/view_sdc_$*.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/view_sdc_$*.out; exit 1)

$(VIEW_DIR)/isonoe_rpf.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/isonoe_rpf.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(VIEW_DIR)/isonoe_rpf_%.spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final_$*.spef $@

# Pin order of the wide ports. make pin-order copies it to doc/pin_order.csv,
# which is committed.
$(VIEW_DIR)/isonoe_rpf_pin_order.csv: $(FLOW_DIR)/final.odb flow/pin_order.tcl
	@mkdir -p $(FLOW_DIR)/logs $(@D)
	PIN_ORDER_DB=$< PIN_ORDER_FILE=$@ PIN_ORDER_RUN="$(if $(RUN_NAME),run $(RUN_NAME),$<)" \
		$(OPENROAD) -log $(FLOW_DIR)/logs/view_pin_order.log flow/pin_order.tcl > $(FLOW_DIR)/logs/view_pin_order.out \
		|| (tail -n 5 $(FLOW_DIR)/logs/view_pin_order.out; exit 1)

pin-order: $(VIEW_DIR)/isonoe_rpf_pin_order.csv
	cp $< doc/pin_order.csv
