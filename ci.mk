# CONTINUOUS INTEGRATION
# The flow runs at full size as far as each level goes, then the sign-off
# command's function checks and its early checks on the placed databases.
SIGNOFF_JOBS := 8

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan

ci: ci-model ci-function ci-flow ci-early ci-floorplan

ci-model:
	python3 -m pytest -q tests/model

ci-function:
	signoff run signoff/trc_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function_lane
	signoff run signoff/trc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function_top

ci-flow: place-lane place-top

ci-early: early-lane early-top-placed

ci-floorplan: check-floorplan check-floorplan-top
