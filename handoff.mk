# HAND-OFF VIEWS
# Nothing is built here: both levels, the lane's views and both GDS files
# must be made first.
HANDOFF_DIR := build/handoff
HANDOFF_LANE_DIR = $(LANE_DIR)
HANDOFF_TOP_DIR = $(TOP_DIR)
HANDOFF_LOGS = $(HANDOFF_DIR)_logs

.PHONY: handoff

# COPIED VIEWS
HANDOFF_COPIES := trc_lane.gds trc_top.gds trc_lane.lef trc_lane_ss.lib trc_lane_tt.lib trc_lane_ff.lib \
	trc_top.lef trc_top_ss.lib trc_top_tt.lib trc_top_ff.lib \
	trc_lane_synth.v trc_lane.v trc_top_synth.v trc_top.v \
	trc_lane_ss.spef trc_lane_tt.spef trc_lane_ff.spef trc_top.spef \
	trc_lane_scan_chains.txt trc_top_scan_chains.txt

from.trc_lane.gds = $(HANDOFF_LANE_DIR)/6_final.gds
about.trc_lane.gds := lane layout with the cell layouts merged; the SRAM macros are empty cells, since the kit has no layout for them
from.trc_top.gds = $(HANDOFF_TOP_DIR)/6_final.gds
about.trc_top.gds := top layout with the routed lane GDS merged into all six lane instances; the SRAM macros are empty cells
from.trc_lane.lef = $(HANDOFF_LANE_DIR)/views/trc_lane.lef
about.trc_lane.lef := lane abstract; M1 to M6 are blocked over the lane, and its pins and M6 supply straps are open to the top

from.trc_lane_ss.lib = $(HANDOFF_LANE_DIR)/views/trc_lane_ss.lib
about.trc_lane_ss.lib := lane timing model at SS, written in an SS-only session without a driving cell on the ports
from.trc_lane_tt.lib = $(HANDOFF_LANE_DIR)/views/trc_lane_tt.lib
about.trc_lane_tt.lib := lane timing model at TT, written in a TT-only session without a driving cell on the ports
from.trc_lane_ff.lib = $(HANDOFF_LANE_DIR)/views/trc_lane_ff.lib
about.trc_lane_ff.lib := lane timing model at FF, written in an FF-only session without a driving cell on the ports

from.trc_top.lef = $(HANDOFF_TOP_DIR)/views/trc_top.lef
about.trc_top.lef := top abstract; M1 to M9 are blocked over the top, and its signal pins and M8 and M9 supply straps are open to the die
from.trc_top_ss.lib = $(HANDOFF_TOP_DIR)/views/trc_top_ss.lib
about.trc_top_ss.lib := top timing model at SS, written in an SS-only session on the lanes' SS model and the routed top's parasitics, without a driving cell on the ports
from.trc_top_tt.lib = $(HANDOFF_TOP_DIR)/views/trc_top_tt.lib
about.trc_top_tt.lib := top timing model at TT, written in a TT-only session on the lanes' TT model and the routed top's parasitics, without a driving cell on the ports
from.trc_top_ff.lib = $(HANDOFF_TOP_DIR)/views/trc_top_ff.lib
about.trc_top_ff.lib := top timing model at FF, written in an FF-only session on the lanes' FF model and the routed top's parasitics, without a driving cell on the ports

from.trc_lane_synth.v = $(HANDOFF_LANE_DIR)/synth.v
about.trc_lane_synth.v := lane netlist from synthesis, before scan insertion (plain DFFHQN flops, no chains)
from.trc_lane.v = $(HANDOFF_LANE_DIR)/6_final.v
about.trc_lane.v := lane final netlist with the scan flops and stitched chains, after routing and fill; fill and tap cells left out
from.trc_top_synth.v = $(HANDOFF_TOP_DIR)/synth.v
about.trc_top_synth.v := top netlist from synthesis, before scan insertion (plain DFFHQN flops, no chains); trc_lane is a black box
from.trc_top.v = $(HANDOFF_TOP_DIR)/6_final.v
about.trc_top.v := top final netlist with the scan flops and stitched chains, after routing and fill; fill and tap cells left out; six trc_lane instances

from.trc_lane_ss.spef = $(HANDOFF_LANE_DIR)/views/trc_lane_ss.spef
about.trc_lane_ss.spef := lane parasitics, extracted in the SS view session; the one set of extraction rules of the kit gives every corner the same values
from.trc_lane_tt.spef = $(HANDOFF_LANE_DIR)/views/trc_lane_tt.spef
about.trc_lane_tt.spef := lane parasitics, extracted in the TT view session; the one set of extraction rules of the kit gives every corner the same values
from.trc_lane_ff.spef = $(HANDOFF_LANE_DIR)/views/trc_lane_ff.spef
about.trc_lane_ff.spef := lane parasitics, extracted in the FF view session; the one set of extraction rules of the kit gives every corner the same values
from.trc_top.spef = $(HANDOFF_TOP_DIR)/6_final.spef
about.trc_top.spef := top parasitics for SS, TT and FF alike, since the kit has one set of extraction rules (one corner); the nets inside the lanes are in trc_lane_*.spef

from.trc_lane_scan_chains.txt = $(HANDOFF_LANE_DIR)/scan_chains.txt
about.trc_lane_scan_chains.txt := lane scan chains, one flop a line as scan port bit and position from scan_in and instance; chains 0 to 3
from.trc_top_scan_chains.txt = $(HANDOFF_TOP_DIR)/scan_chains.txt
about.trc_top_scan_chains.txt := top scan chains, one flop a line as scan port bit and position from scan_in and instance; 24 on clk and 25 on hclk (bits 0 to 23 pass through the lanes)

# CONSTRAINTS OF EACH MODE
# Written by write_sdc from the routed level with the committed constraints,
# so the port budgets' reference pins are fixed and the sign-off helper is no
# longer sourced. Each file is then read alone in a second session, which
# fails unless every endpoint times as with the committed constraints.
HANDOFF_SDC := trc_lane_func.sdc trc_lane_shift.sdc trc_top_func.sdc trc_top_shift.sdc
about.trc_lane_func.sdc := lane constraints in functional mode (clk 714 ps, scan_en 0), propagated clocks, port budgets from the register nearest the mean clock arrival at SS and FF
about.trc_lane_shift.sdc := lane constraints in scan shift mode (clk 10 ns, scan_en 1), propagated clocks, port budgets from the register nearest the mean clock arrival at SS and FF
about.trc_top_func.sdc := top constraints in functional mode (clk 714 ps, hclk 2 ns, scan_en and test_mode 0), propagated clocks, port budgets from the register nearest the mean clock arrival at SS and FF
about.trc_top_shift.sdc := top constraints in scan shift mode (clk and hclk 10 ns, scan_en and test_mode 1), propagated clocks, port budgets from the register nearest the mean clock arrival at SS and FF

HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_SDC)
HANDOFF_INPUTS = $(sort $(foreach view,$(HANDOFF_COPIES),$(from.$(view))) \
	$(HANDOFF_LANE_DIR)/6_final.odb $(HANDOFF_LANE_DIR)/6_final.spef $(HANDOFF_TOP_DIR)/6_final.odb)

# Each file ahead of a colon must be no older than the one after it. The top
# is laid out on the lane's abstract and timing models.
LANE_VIEW_FILES := trc_lane.lef trc_lane_ss.lib trc_lane_tt.lib trc_lane_ff.lib \
	trc_lane_ss.spef trc_lane_tt.spef trc_lane_ff.spef
HANDOFF_ORDER = $(foreach view,$(LANE_VIEW_FILES),$(HANDOFF_LANE_DIR)/views/$(view):$(HANDOFF_LANE_DIR)/6_final.odb) \
	$(HANDOFF_LANE_DIR)/6_final.gds:$(HANDOFF_LANE_DIR)/6_final.odb \
	$(HANDOFF_TOP_DIR)/6_final.odb:$(HANDOFF_LANE_DIR)/views/trc_lane.lef \
	$(HANDOFF_TOP_DIR)/6_final.odb:$(HANDOFF_LANE_DIR)/views/trc_lane_ss.lib \
	$(HANDOFF_TOP_DIR)/6_final.gds:$(HANDOFF_TOP_DIR)/6_final.odb \
	$(foreach view,trc_top.lef trc_top_ss.lib trc_top_tt.lib trc_top_ff.lib,$(HANDOFF_TOP_DIR)/views/$(view):$(HANDOFF_TOP_DIR)/6_final.odb) \
	$(HANDOFF_TOP_DIR)/6_final.gds:$(HANDOFF_LANE_DIR)/6_final.gds

# $(call mode_sdc,SCRIPT,LEVEL,LEVEL DIR,MODE,LOG)
mode_sdc = MODE_LEVEL=$(2) MODE_LEVEL_DIR=$(3) MODE=$(4) MODE_SDC=$(HANDOFF_DIR)/$(2)_$(4).sdc \
	MODE_TIMING=$(HANDOFF_LOGS)/$(2)_$(4).timing LANE_VIEWS=$(HANDOFF_LANE_DIR)/views \
	$(call layout,$(1),$(HANDOFF_LOGS)/$(5))
write_mode_sdc = $(call mode_sdc,flow/common/write_mode_sdc.tcl,$(1),$(2),$(3),$(1)_$(3).log)
check_mode_sdc = $(call mode_sdc,flow/common/check_mode_sdc.tcl,$(1),$(2),$(3),$(1)_$(3)_check.log) \
	&& grep '^MODE' $(HANDOFF_LOGS)/$(1)_$(3)_check.log

handoff:
	@missing=; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "handoff: missing or empty:$$missing"; exit 1; fi
	@stale=; for pair in $(HANDOFF_ORDER); do test $${pair%%:*} -ot $${pair#*:} && stale="$$stale $${pair%%:*}"; done; \
		if [ -n "$$stale" ]; then echo "handoff: older than what it was made from:$$stale"; exit 1; fi
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/MANIFEST.csv $(HANDOFF_DIR)/MANIFEST.part $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@extra=$$(ls -A $(HANDOFF_DIR)); if [ -n "$$extra" ]; then echo "handoff: $(HANDOFF_DIR) holds other files:" $$extra; exit 1; fi
	for pair in $(foreach view,$(HANDOFF_COPIES),$(view)=$(from.$(view))); do \
		cp -p $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*} || exit 1; done

# CONTENTS
	@for level in trc_lane trc_top; do \
		for file in $$level.v $${level}_synth.v; do grep -Eq "^module $$level *\(" $(HANDOFF_DIR)/$$file || wrong="$$wrong $$file"; done; \
		for file in $(HANDOFF_DIR)/$$level*.spef; do grep -q "^\*DESIGN \"$$level\"" $$file || wrong="$$wrong $${file##*/}"; done; \
		test "$$(od -A n -t x1 -N 4 $(HANDOFF_DIR)/$$level.gds | tr -d ' ')" = 00060002 || wrong="$$wrong $$level.gds"; \
		head -1 $(HANDOFF_DIR)/$${level}_scan_chains.txt | grep -Eq '^[0-9]+ 0 [^ ]+$$' || wrong="$$wrong $${level}_scan_chains.txt"; \
	done; grep -q '^MACRO trc_lane$$' $(HANDOFF_DIR)/trc_lane.lef || wrong="$$wrong trc_lane.lef"; \
	grep -q '^MACRO trc_top$$' $(HANDOFF_DIR)/trc_top.lef || wrong="$$wrong trc_top.lef"; \
	if [ -n "$$wrong" ]; then echo "handoff: not what the name says:$$wrong"; exit 1; fi

# TIMING MODELS
	for level in trc_lane trc_top; do for model in ss:0.63 tt:0.70 ff:0.77; do corner=$${model%:*}; \
		grep -q "^library ($${level}_$$corner)" $(HANDOFF_DIR)/$${level}_$$corner.lib \
		&& grep -q "^ *nom_voltage : $${model#*:};" $(HANDOFF_DIR)/$${level}_$$corner.lib \
		|| { echo "handoff: $${level}_$$corner.lib is not the $$corner model at $${model#*:} V"; exit 1; }; done; done

# CONSTRAINTS
	$(call write_mode_sdc,trc_lane,$(HANDOFF_LANE_DIR),func)
	$(call write_mode_sdc,trc_lane,$(HANDOFF_LANE_DIR),shift)
	$(call write_mode_sdc,trc_top,$(HANDOFF_TOP_DIR),func)
	$(call write_mode_sdc,trc_top,$(HANDOFF_TOP_DIR),shift)
	$(call check_mode_sdc,trc_lane,$(HANDOFF_LANE_DIR),func)
	$(call check_mode_sdc,trc_lane,$(HANDOFF_LANE_DIR),shift)
	$(call check_mode_sdc,trc_top,$(HANDOFF_TOP_DIR),func)
	$(call check_mode_sdc,trc_top,$(HANDOFF_TOP_DIR),shift)

# MANIFEST
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view missing or empty"; exit 1; }; done
	@commit=$$(git rev-parse HEAD) || exit 1; test -z "$$(git status --porcelain)" || commit=$$commit-dirty; \
		{ echo 'file,bytes,sha256,commit,written,content'; \
		$(foreach view,$(HANDOFF_VIEWS),printf '%s,%s,%s,%s,%s,"%s"\n' $(view) \
			$$(stat -c %s $(HANDOFF_DIR)/$(view)) $$(sha256sum $(HANDOFF_DIR)/$(view) | cut -d' ' -f1) $$commit \
			$$(date -u -r $(HANDOFF_DIR)/$(view) +%Y-%m-%dT%H:%M:%SZ) '$(about.$(view))';) \
		} > $(HANDOFF_DIR)/MANIFEST.part
	@test $$(grep -Ec '^[^,]+,[0-9]+,[0-9a-f]{64},[0-9a-f]{40}(-dirty)?,[0-9T:-]+Z,".+"$$' $(HANDOFF_DIR)/MANIFEST.part) \
		-eq $(words $(HANDOFF_VIEWS)) || { echo "handoff: manifest incomplete"; exit 1; }
	mv $(HANDOFF_DIR)/MANIFEST.part $(HANDOFF_DIR)/MANIFEST.csv
	@cut -d, -f1-4 $(HANDOFF_DIR)/MANIFEST.csv
