# CONTINUOUS INTEGRATION
SIGNOFF_JOBS := 8

.PHONY: ci ci-layout ci-model ci-function ci-flow ci-gate ci-gate-lane ci-gate-top ci-equiv ci-early ci-floorplan

# The function checks read the RTL, the testbench and the case files alone,
# so they run beside the layout, on six cores against its eight. The layout
# runs at the sign-off build's eight threads, at which it repeats exactly, so
# CI routes the very layout that the sign-off runs judged.
ci:
	mkdir -p build
	$(MAKE) ci-function SIGNOFF_JOBS=6 > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) ci-layout LAYOUT_THREADS=8; layout=$$?; \
	wait $$function; checks=$$?; \
	cat build/ci_function.log; \
	echo "CI layout exit $$layout, function checks exit $$checks"; \
	test $$layout -eq 0 && test $$checks -eq 0

ci-layout: ci-model ci-flow ci-gate ci-equiv ci-early ci-floorplan

ci-model:
	python3 -m pytest -q tests/model

ci-function:
	signoff run signoff/trc_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_function_lane
	signoff run signoff/trc_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_function_top

ci-flow: $(LANE_DIR)/6_final.odb views-lane final-top

# ROUTED GATE
# One session a mode on each level's final database, SDC and SPEF. A finding
# fails unless a row of signoff/pending covers its key.
GATE_MODES := func shift
# $(call route_gate,LEVEL,FOLDER,FLOW,ROUTER REPORT)
route_gate = $(foreach mode,$(GATE_MODES),GATE_LEVEL=$(1) GATE_DIR=$(2) GATE_FLOW=$(3) GATE_DRC=$(4) \
	SIGNOFF_MODE=$(mode) $(call layout,flow/gate.tcl,$(2)/gate_$(mode).log) &&) \
	python3 scripts/ci_gate.py --pending signoff/pending $(foreach mode,$(GATE_MODES),$(2)/gate_$(mode).log)

ci-gate: ci-gate-lane ci-gate-top

ci-gate-lane: $(LANE_DIR)/6_final.odb flow/gate.tcl
	$(call route_gate,trc_lane,$(LANE_DIR),$(LANE_FLOW),$(LANE_DIR)/6_eco_drc.rpt)

ci-gate-top: $(TOP_DIR)/6_final.odb flow/gate.tcl
	$(call route_gate,trc_top,$(TOP_DIR),$(TOP_FLOW),$(TOP_DIR)/$(TOP_ROUTED)_drc.rpt)

# EQUIVALENCE
ci-equiv: ci-flow
	$(MAKE) equiv-lane equiv-top

ci-early: early-lane early-top-placed

ci-floorplan: check-floorplan check-floorplan-top
