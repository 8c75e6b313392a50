# SIGN-OFF
# Rebuilds every level to GDS, runs the sign-off command on the lane and then
# on the top, and then the project's own checks. One sign-off run at a time,
# since a whole run of a level takes most of the machine's memory.
.PHONY: signoff signoff-lane signoff-top

signoff: signoff-lane signoff-top checks

signoff-lane: final-lane views-lane
	signoff run signoff/trc_lane.toml -j 4 --out build/signoff/trc_lane

signoff-top: signoff-lane gds-top ir-top
	signoff run signoff/trc_top.toml -j 4 --out build/signoff/trc_top

# HAND-OFF
# The views that chip integration takes, gathered in one folder.
HANDOFF_DIR := build/handoff

.PHONY: handoff
handoff: final-lane views-lane gds-top
	mkdir -p $(HANDOFF_DIR)
	cp $(LANE_DIR)/views/trc_lane.lef $(LANE_DIR)/views/trc_lane.v $(LANE_DIR)/views/trc_lane_*.lib \
		$(LANE_DIR)/views/trc_lane_*.spef $(HANDOFF_DIR)/
	cp $(LANE_DIR)/6_final.gds $(HANDOFF_DIR)/trc_lane.gds
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/trc_top.gds
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/trc_top.v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/trc_top.spef
	cp constraints/trc_lane.sdc constraints/trc_top.sdc $(HANDOFF_DIR)/
