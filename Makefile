include tools/tools.mk

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
NUM_LANES := 6

LANE_DIR := build/trc_lane
TOP_DIR := build/trc_top
LANE_FLOW := flow/lane
export LANE_DIR

.PHONY: synth-lane synth-top floorplan-lane place-lane early-lane early-top check-floorplan clean-lane clean-top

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

$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/synth.v constraints/trc_lane.sdc \
		$(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/macros.tcl $(LANE_FLOW)/libraries.tcl
	$(call layout,$(LANE_FLOW)/floorplan.tcl,$(LANE_DIR)/1_floorplan.log)

$(LANE_DIR)/2_grid.odb: $(LANE_DIR)/1_floorplan.odb $(LANE_FLOW)/grid.tcl
	$(call layout,$(LANE_FLOW)/grid.tcl,$(LANE_DIR)/2_grid.log)

$(LANE_DIR)/3_scan.odb: $(LANE_DIR)/2_grid.odb $(LANE_FLOW)/scan_swap.tcl
	$(call layout,$(LANE_FLOW)/scan_swap.tcl,$(LANE_DIR)/3_scan.log)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/3_scan.odb constraints/trc_lane.sdc \
		$(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/libraries.tcl
	$(call layout,$(LANE_FLOW)/place.tcl,$(LANE_DIR)/4_place.log)
	grep -E '^(PLACE|worst slack|tns)' $(LANE_DIR)/4_place.log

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
