# SIGN-OFF
# One sign-off run at a time, since a whole run of a level takes most of the
# machine's memory. The top takes each lane's power from the lane's run.
.PHONY: signoff signoff-lane signoff-top

# A closing build's runs add --record, which writes their figures to
# runs/signoff.csv.
SIGNOFF_FLAGS :=

signoff: signoff-lane signoff-top checks

signoff-lane: final-lane views-lane
	signoff run signoff/trc_lane.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/trc_lane

signoff-top: signoff-lane gds-top ir-top views-top
	signoff run signoff/trc_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/trc_top
