# TOP LAYOUT
# The lanes are read through their views. Until the routed lane exists, these
# are provisional views: placement reads those of the placed lane, with ideal
# clocks as the top has, and the trunk those of the lane with its clock tree.
TOP_FLOW := flow/top
LANE_VIEWS := $(TOP_DIR)/lane_views
LANE_CLOCK_VIEWS := $(TOP_DIR)/lane_views_cts
POWER_TOML := signoff/trc_top.toml
export TOP_DIR LANE_VIEWS LANE_CLOCK_VIEWS NUM_LANES

.PHONY: lane-views floorplan-top place-top trunk-top check-floorplan-top early-top-placed

lane-views: $(LANE_VIEWS)/trc_lane.lef $(LANE_CLOCK_VIEWS)/trc_lane.lef
floorplan-top: $(TOP_DIR)/3_scan.odb
place-top: $(TOP_DIR)/4_place.odb
trunk-top: $(TOP_DIR)/5_trunk.odb

# One session a corner, so that each view has its own corner's clock-to-output.
# $(call lane_views,STAGE,FOLDER)
lane_views = mkdir -p $(2) && for corner in FF TT SS; do \
	LANE_STAGE=$(1) LANE_VIEWS=$(2) CORNER=$$corner $(call layout,$(TOP_FLOW)/lane_views.tcl,$(2)/views_$$corner.log) || exit 1; done

$(LANE_VIEWS)/trc_lane.lef: $(LANE_DIR)/4_place.odb constraints/trc_lane.sdc \
		$(TOP_FLOW)/lane_views.tcl $(TOP_FLOW)/libraries.tcl
	$(call lane_views,4_place,$(LANE_VIEWS))

$(LANE_CLOCK_VIEWS)/trc_lane.lef: $(LANE_DIR)/5_cts.odb constraints/trc_lane.sdc \
		$(TOP_FLOW)/lane_views.tcl $(TOP_FLOW)/libraries.tcl
	$(call lane_views,5_cts,$(LANE_CLOCK_VIEWS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(LANE_VIEWS)/trc_lane.lef constraints/trc_top.sdc \
		$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/libraries.tcl
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)
	grep -E '^FLOORPLAN (lanes|die|south)' $(TOP_DIR)/1_floorplan.log

$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/grid.tcl
	POWER_TOML=$(POWER_TOML) $(call layout,$(TOP_FLOW)/grid.tcl,$(TOP_DIR)/2_grid.log)
	grep '^GRID' $(TOP_DIR)/2_grid.log

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_grid.odb $(TOP_FLOW)/scan_swap.tcl
	$(call layout,$(TOP_FLOW)/scan_swap.tcl,$(TOP_DIR)/3_scan.log)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_scan.odb constraints/trc_top.sdc \
		$(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/libraries.tcl
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/4_place.log)
	grep -E '^(PLACE|SCAN|worst slack|tns)' $(TOP_DIR)/4_place.log

$(TOP_DIR)/5_trunk.odb: $(TOP_DIR)/4_place.odb $(LANE_CLOCK_VIEWS)/trc_lane.lef $(TOP_FLOW)/trunk.tcl
	$(call layout,$(TOP_FLOW)/trunk.tcl,$(TOP_DIR)/5_trunk.log)
	grep '^TRUNK' $(TOP_DIR)/5_trunk.log

# CHECKS
check-floorplan-top: $(TOP_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --top --lanes $(NUM_LANES) --def $(TOP_DIR)/4_place.def \
		--chains $(TOP_DIR)/scan_chains.txt --flow $(TOP_FLOW) \
		--lane-lef $(LANE_VIEWS)/trc_lane.lef --power $(POWER_TOML)

early-top-placed: $(TOP_DIR)/4_place.odb
	signoff run signoff/trc_top.toml -j 8 --early $(TOP_DIR)/4_place.def --out build/signoff/early_top_placed
