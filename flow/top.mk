# TOP LAYOUT
TOP_FLOW := flow/top
LANE_VIEWS := $(LANE_DIR)/views
LANE_CLOCK_VIEWS := $(LANE_VIEWS)
LANE_LATENCY := $(TOP_DIR)/lane_latency/trc_lane_latency.txt
POWER_TOML := signoff/trc_top.toml
export TOP_DIR LANE_VIEWS LANE_CLOCK_VIEWS LANE_LATENCY NUM_LANES

.PHONY: lane-latency floorplan-top place-top trunk-top groute-top route-top final-top gds-top ir-top \
	picture-top check-floorplan-top early-top-placed eco-top views-top

lane-latency: $(LANE_LATENCY)
floorplan-top: $(TOP_DIR)/3_scan.odb
place-top: $(TOP_DIR)/4_place.odb
trunk-top: $(TOP_DIR)/5_trunk.odb
groute-top: $(TOP_DIR)/6_1_groute.odb
route-top: $(TOP_DIR)/6_route.odb
final-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds
ir-top: $(TOP_DIR)/ir_drop.log
views-top: $(TOP_DIR)/views/trc_top.lef

$(LANE_LATENCY): $(LANE_DIR)/6_final.odb constraints/trc_lane.sdc $(TOP_FLOW)/lane_views.tcl $(TOP_FLOW)/libraries.tcl
	mkdir -p $(dir $@)
	LANE_STAGE=6_final LANE_VIEWS=$(dir $@) CORNER=SS \
		$(call layout,$(TOP_FLOW)/lane_views.tcl,$(dir $@)latency.log)
	LANE_STAGE=6_final LANE_VIEWS=$(dir $@) CORNER=FF \
		$(call layout,$(TOP_FLOW)/lane_views.tcl,$(dir $@)latency_ff.log)
	grep '^VIEWS' $(dir $@)latency.log $(dir $@)latency_ff.log

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(LANE_VIEWS)/trc_lane.lef constraints/trc_top.sdc \
		$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/scan_gates.tcl $(TOP_FLOW)/libraries.tcl
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)
	grep -E '^(FLOORPLAN (lanes|die|south)|PORTS)' $(TOP_DIR)/1_floorplan.log

$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/grid.tcl
	POWER_TOML=$(POWER_TOML) $(call layout,$(TOP_FLOW)/grid.tcl,$(TOP_DIR)/2_grid.log)
	grep '^GRID' $(TOP_DIR)/2_grid.log

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_grid.odb flow/common/scan_swap.tcl
	LEVEL_DIR=$(TOP_DIR) $(call layout,flow/common/scan_swap.tcl,$(TOP_DIR)/3_scan.log)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_scan.odb constraints/trc_top.sdc \
		$(TOP_FLOW)/place.tcl $(TOP_FLOW)/anchors.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/scan_gates.tcl \
		$(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/libraries.tcl
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/4_place.log)
	grep -E '^(PLACE|SCAN|worst slack|tns)' $(TOP_DIR)/4_place.log

# The trunk's taps are balanced to the lane budget, which the specification holds.
TOP_TIMING := constraints/trc_top.sdc $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/clock_report.tcl \
	$(TOP_FLOW)/trunk_layers.tcl $(TOP_FLOW)/trunk_legs.tcl flow/common/lane_budgets.tcl doc/specification.rst

$(TOP_DIR)/5_trunk.odb: $(TOP_DIR)/4_place.odb $(LANE_LATENCY) $(TOP_TIMING) $(TOP_FLOW)/trunk.tcl
	$(call layout,$(TOP_FLOW)/trunk.tcl,$(TOP_DIR)/5_trunk.log)
	grep '^TRUNK' $(TOP_DIR)/5_trunk.log

$(TOP_DIR)/6_1_groute.odb: $(TOP_DIR)/5_trunk.odb $(TOP_TIMING) $(TOP_FLOW)/groute.tcl
	$(call layout,$(TOP_FLOW)/groute.tcl,$(TOP_DIR)/6_1_groute.log)
	grep -E '^GROUTE|overflow' $(TOP_DIR)/6_1_groute.log

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_1_groute.odb $(TOP_FLOW)/route.tcl
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/6_route.log)
	grep -E 'violations' $(TOP_DIR)/6_route.log | tail -5

# ECO
# The lane legs are evened out again on the extracted wires of the routed top.
# The final stage takes the database that TOP_ROUTED names.
TOP_ROUTED := 6_eco
eco-top: $(TOP_DIR)/6_eco.odb

TOP_BUDGETS := $(TOP_FLOW)/port_budgets.tcl flow/common/lane_budgets.tcl constraints/trc_lane.sdc

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_route.odb $(TOP_TIMING) $(TOP_BUDGETS) $(TOP_FLOW)/eco.tcl flow/common/flavours.tcl
	$(call layout,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/6_eco.log)
	grep -E '^ECO' $(TOP_DIR)/6_eco.log

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_TIMING) $(TOP_BUDGETS) $(TOP_FLOW)/final.tcl
	TOP_ROUTED=$(TOP_ROUTED) $(call layout,$(TOP_FLOW)/final.tcl,$(TOP_DIR)/6_final.log)
	grep -E '^FINAL' $(TOP_DIR)/6_final.log

# GDS
# The routed lane's GDS stands in for every lane instance, so the top's GDS
# holds the whole engine.
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_VIEWS)/trc_lane.lef

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(LANE_DIR)/6_final.gds
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=trc_top -rd in_def=$(TOP_DIR)/6_final.def \
		-rd in_files="$(CELL_GDS) $(LANE_DIR)/6_final.gds" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(TOP_DIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
		> $(TOP_DIR)/6_final_gds.log 2>&1 || (tail -20 $(TOP_DIR)/6_final_gds.log; false)

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, on the
# lane's model of the same corner.
$(TOP_DIR)/views/trc_top.lef: $(TOP_DIR)/6_final.odb $(LANE_VIEWS)/trc_lane_ss.lib constraints/trc_top.sdc \
		$(TOP_FLOW)/views.tcl $(TOP_FLOW)/libraries.tcl
	mkdir -p $(TOP_DIR)/views
	VIEW_CORNER=TT $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_DIR)/views/tt.log)
	VIEW_CORNER=FF $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_DIR)/views/ff.log)
	VIEW_CORNER=SS $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_DIR)/views/ss.log)

# IR DROP
# The lane's power, its macros included, is measured on the routed lane first.
$(TOP_DIR)/lane_power.txt: $(LANE_DIR)/6_final.odb $(TOP_FLOW)/lane_power.tcl
	LANE_POWER=$@ $(call layout,$(TOP_FLOW)/lane_power.tcl,$(TOP_DIR)/lane_power.log)
	grep '^POWER' $(TOP_DIR)/lane_power.log

$(TOP_DIR)/ir_drop.log: $(TOP_DIR)/6_final.odb $(TOP_DIR)/lane_power.txt $(TOP_FLOW)/ir_drop.tcl
	LANE_POWER=$(TOP_DIR)/lane_power.txt $(call layout,$(TOP_FLOW)/ir_drop.tcl,$@)
	grep '^IR' $@

# PICTURE
picture-top: $(TOP_DIR)/6_final.odb
	TOP_DIR=$(TOP_DIR) LANE_VIEWS=$(LANE_VIEWS) IMAGE=doc/images/trc_top_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# CHECKS
check-floorplan-top: $(TOP_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --top --lanes $(NUM_LANES) --def $(TOP_DIR)/4_place.def \
		--chains $(TOP_DIR)/scan_chains.txt --flow $(TOP_FLOW) \
		--lane-lef $(LANE_VIEWS)/trc_lane.lef --power $(POWER_TOML)

early-top-placed: $(TOP_DIR)/4_place.odb
	signoff run signoff/trc_top.toml -j 8 --early $(TOP_DIR)/4_place.def --out build/signoff/early_top_placed
