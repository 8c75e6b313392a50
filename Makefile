include tools/tools.mk

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
NUM_LANES := 6

LANE_DIR := build/trc_lane
TOP_DIR := build/trc_top
LANE_FLOW := flow/lane
export LANE_DIR NUM_LANES

.PHONY: synth-lane synth-top floorplan-lane place-lane cts-lane route-lane eco-lane final-lane views-lane pictures-lane early-lane early-top \
	check-floorplan clean-lane clean-top FORCE

# SYNTHESIS
synth-lane: $(LANE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(LANE_DIR)/synth.v: $(LANE_RTL) constraints/trc_lane.sdc $(SYNTH_SCRIPT)
	mkdir -p $(LANE_DIR)
	$(call synthesize,trc_lane,constraints/trc_lane.sdc,$(LANE_DIR),$(LANE_RTL))
	grep -E '^(cells|registers|area)' $(LANE_DIR)/synth.results

# The lanes are black boxes here: the top sees them through their own views.
$(TOP_DIR)/synth.v: $(TOP_RTL) constraints/trc_top.sdc $(SYNTH_SCRIPT)
	mkdir -p $(TOP_DIR)
	$(call synthesize,trc_top,constraints/trc_top.sdc,$(TOP_DIR),blackbox=trc_lane param=NUM_LANES=$(NUM_LANES) $(TOP_RTL))
	grep -E '^(cells|registers|area)' $(TOP_DIR)/synth.results

# LANE LAYOUT
floorplan-lane: $(LANE_DIR)/3_scan.odb
place-lane: $(LANE_DIR)/4_place.odb

# The outline follows the lane count, so a new NUM_LANES redoes the floorplan.
$(LANE_DIR)/lane_count: FORCE
	mkdir -p $(LANE_DIR)
	echo $(NUM_LANES) | cmp -s - $@ || echo $(NUM_LANES) > $@

$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/synth.v $(LANE_DIR)/lane_count constraints/trc_lane.sdc \
		$(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/macros.tcl $(LANE_FLOW)/facing_pins.tcl $(LANE_FLOW)/libraries.tcl
	$(call layout,$(LANE_FLOW)/floorplan.tcl,$(LANE_DIR)/1_floorplan.log)
	grep -E '^(OUTLINE|TIES)' $(LANE_DIR)/1_floorplan.log

$(LANE_DIR)/2_grid.odb: $(LANE_DIR)/1_floorplan.odb $(LANE_FLOW)/grid.tcl
	$(call layout,$(LANE_FLOW)/grid.tcl,$(LANE_DIR)/2_grid.log)

$(LANE_DIR)/3_scan.odb: $(LANE_DIR)/2_grid.odb flow/common/scan_swap.tcl
	LEVEL_DIR=$(LANE_DIR) $(call layout,flow/common/scan_swap.tcl,$(LANE_DIR)/3_scan.log)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/3_scan.odb constraints/trc_lane.sdc \
		$(LANE_FLOW)/place.tcl $(LANE_FLOW)/port_buffers.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/facing_pins.tcl $(LANE_FLOW)/libraries.tcl
	$(call layout,$(LANE_FLOW)/place.tcl,$(LANE_DIR)/4_place.log)
	grep -E '^(PLACE|worst slack|tns)' $(LANE_DIR)/4_place.log

cts-lane: $(LANE_DIR)/5_cts.odb
route-lane: $(LANE_DIR)/6_route.odb
eco-lane: $(LANE_DIR)/6_eco.odb
final-lane: $(LANE_DIR)/6_final.gds
views-lane: $(LANE_DIR)/views/trc_lane.lef

$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/4_place.odb constraints/trc_lane.sdc \
		$(LANE_FLOW)/cts.tcl $(LANE_FLOW)/port_buffers.tcl $(LANE_FLOW)/corners.tcl $(LANE_FLOW)/clock_report.tcl \
		flow/common/lane_budgets.tcl doc/specification.rst
	$(call layout,$(LANE_FLOW)/cts.tcl,$(LANE_DIR)/5_cts.log)
	grep -E '^(CTS|CLOCK|HOLD|worst slack|tns)' $(LANE_DIR)/5_cts.log

$(LANE_DIR)/6_1_groute.odb: $(LANE_DIR)/5_cts.odb constraints/trc_lane.sdc $(LANE_FLOW)/groute.tcl $(LANE_FLOW)/port_buffers.tcl
	$(call layout,$(LANE_FLOW)/groute.tcl,$(LANE_DIR)/6_1_groute.log)
	grep -E '^(CLOCK|worst slack|tns)|overflow' $(LANE_DIR)/6_1_groute.log

$(LANE_DIR)/6_route.odb: $(LANE_DIR)/6_1_groute.odb $(LANE_FLOW)/route.tcl
	$(call layout,$(LANE_FLOW)/route.tcl,$(LANE_DIR)/6_route.log)
	grep -E '^ROUTE|violations|antenna' $(LANE_DIR)/6_route.log | tail -6

# ECO
# The router's last markers sit at line-store pins beside the macros' supply
# bars. The ECO stage routes those nets again from outside the macro edge.
$(LANE_DIR)/6_eco.odb: $(LANE_DIR)/6_route.odb constraints/trc_lane.sdc $(LANE_FLOW)/eco.tcl \
		$(LANE_FLOW)/corners.tcl $(LANE_FLOW)/clock_report.tcl flow/common/flavours.tcl
	$(call layout,$(LANE_FLOW)/eco.tcl,$(LANE_DIR)/6_eco.log)
	grep -E '^ECO (markers|run)|^ECO .* -> ' $(LANE_DIR)/6_eco.log

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/6_eco.odb constraints/trc_lane.sdc $(LANE_FLOW)/final.tcl
	$(call layout,$(LANE_FLOW)/final.tcl,$(LANE_DIR)/6_final.log)
	grep -E '^(FINAL|CLOCK|tns)' $(LANE_DIR)/6_final.log

# GDS
# The layouts of the cells are merged into the routed DEF by KLayout. The kit
# ships no layout for its fake macros, which stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.odb
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(LANE_LEFS),<lef-files>$(lef)</lef-files>)#' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(LANE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=trc_lane -rd in_def=$(LANE_DIR)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(LANE_DIR)/klayout.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LANE_DIR)/6_final_gds.log 2>&1 \
		|| (tail -20 $(LANE_DIR)/6_final_gds.log; false)

# HAND-OFF VIEWS
# Each corner's timing model and SPEF are written in a session of their own.
$(LANE_DIR)/views/trc_lane.lef: $(LANE_DIR)/6_final.odb constraints/trc_lane.sdc \
		$(LANE_FLOW)/abstract.tcl $(LANE_FLOW)/views.tcl
	mkdir -p $(LANE_DIR)/views
	VIEW_CORNER=SS $(call layout,$(LANE_FLOW)/views.tcl,$(LANE_DIR)/views/ss.log)
	VIEW_CORNER=TT $(call layout,$(LANE_FLOW)/views.tcl,$(LANE_DIR)/views/tt.log)
	VIEW_CORNER=FF $(call layout,$(LANE_FLOW)/views.tcl,$(LANE_DIR)/views/ff.log)
	$(call layout,$(LANE_FLOW)/abstract.tcl,$(LANE_DIR)/views/abstract.log)

# PICTURES
PICTURE = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(LANE_FLOW)/picture.tcl \
	> $(LANE_DIR)/picture.log 2>&1 || (tail -5 $(LANE_DIR)/picture.log; false)

pictures-lane: $(LANE_DIR)/6_final.odb
	$(call PICTURE,$(LANE_DIR)/6_final.def,doc/images/trc_lane_routed.png)

# CHECKS
check-floorplan: $(LANE_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/4_place.def \
		--chains $(LANE_DIR)/scan_chains.txt --flow $(LANE_FLOW)

early-lane: $(LANE_DIR)/4_place.odb
	signoff run signoff/trc_lane.toml -j 8 --early $(LANE_DIR)/4_place.def --out build/signoff/early_lane

early-top: $(TOP_DIR)/synth.v
	signoff run signoff/trc_top.toml -j 8 --early $(TOP_DIR)/synth.v --out build/signoff/early_top

clean-lane:
	rm -rf $(LANE_DIR)

clean-top:
	rm -rf $(TOP_DIR)
include flow/top.mk
include ci.mk
include signoff.mk
include handoff.mk
include checks.mk
