# PROJECT CHECKS
include tools/equivalence.mk

CHECKS_DIR := build/checks
MACRO_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv
# The last netlist that the flow has written for a level.
last_netlist = $(lastword $(wildcard $(1)/4_place.v $(1)/5_cts.v $(1)/5_trunk.v $(1)/6_route.v $(1)/6_final.v))
LANE_NETLIST = $(call last_netlist,$(LANE_DIR))
TOP_NETLIST = $(call last_netlist,$(TOP_DIR))

.PHONY: checks scan-shift-lane scan-shift-top xcheck equiv-lane equiv-top flat-timing figures

checks: scan-shift-lane scan-shift-top xcheck equiv-lane equiv-top flat-timing figures

# SCAN SHIFT
scan-shift-lane:
	python3 scripts/scan_shift_sim.py --netlist "$(LANE_NETLIST)" --chains $(LANE_DIR)/scan_chains.txt \
		--work $(CHECKS_DIR)/scan_lane $(foreach model,$(MACRO_MODELS),--model $(model))

# The lanes stand as stubs here: their own chains are flushed by scan-shift-lane.
scan-shift-top:
	python3 scripts/scan_shift_sim.py --netlist "$(TOP_NETLIST)" --chains $(TOP_DIR)/scan_chains.txt \
		--block trc_lane "$(LANE_NETLIST)" $(LANE_DIR)/scan_chains.txt \
		--work $(CHECKS_DIR)/scan_top $(foreach model,$(MACRO_MODELS),--model $(model))

# UNKNOWNS AFTER RESET
# XCHECK_ARGS takes plusargs, such as +core_reset_cycles=0.
XCHECK_ARGS :=
xcheck:
	mkdir -p $(CHECKS_DIR)
	$(call simulate,xcheck_tb,$(TOP_RTL) $(sort $(wildcard tb/models/*.sv)) tests/xcheck/xcheck_tb.sv $(XCHECK_ARGS),$(CHECKS_DIR)/xcheck.log)
	grep '^XCHECK' $(CHECKS_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log

# EQUIVALENCE
# The lanes are black boxes at the top.
equiv-lane:
	@$(call equivalence,trc_lane,$(LANE_NETLIST),$(LANE_DIR)/stages,$(CHECKS_DIR)/equiv_lane,clk,,,$(LANE_RTL))

# The clock trunk's copies of clock gates have no partner in the RTL. Each is
# merged back into its original in a copy of the netlist, which fails where a
# copy's clock, enable or test enable differs from its original's, traced
# through buffers and compared by logic where timing repair rebuilt it.
TOP_MERGED = $(CHECKS_DIR)/equiv_top_merged.v
equiv-top:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/merge_gate_copies.py --netlist "$(TOP_NETLIST)" --synth $(TOP_DIR)/synth.v --out $(TOP_MERGED)
	@$(call equivalence,trc_top,$(TOP_MERGED),$(TOP_DIR)/stages,$(CHECKS_DIR)/equiv_top,clk hclk,trc_lane,NUM_LANES=$(NUM_LANES),$(TOP_RTL))

# FLAT TIMING
# One session a corner, on the final netlists and SPEFs of both levels.
FLAT_TOP_NETLIST = $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF = $(TOP_DIR)/6_final.spef
FLAT_LANE_NETLIST = $(LANE_DIR)/6_final.v
FLAT_LANE_SPEF = $(LANE_DIR)/6_final.spef
FLAT_RUNS := ss ff shift-ss shift-ff
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	mkdir -p $(CHECKS_DIR)
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
		FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_CORNER=$(if $(findstring ss,$*),SS,FF) \
		FLAT_MODE=$(if $(findstring shift,$*),shift,func) \
		$(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_$*.log) \
		|| (grep '^FLAT' $(CHECKS_DIR)/flat_timing_$*.log; false)
	grep '^FLAT' $(CHECKS_DIR)/flat_timing_$*.log

# FIGURES
figures:
	python3 scripts/figures.py --lane-def $(LANE_DIR)/6_final.def --top-def $(TOP_DIR)/6_final.def
