# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,TOP,SDC,OUT,WORDS AND FILES)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) sdc=$(2) out=$(3) $(4) > $(3)/synth.log 2>&1 \
	|| (tail -20 $(3)/synth.log; false)

# PLACE AND ROUTE
# Eight threads at most. The layout depends on the count, so runs pin it.
LAYOUT := laypnr
LAYOUT_THREADS := 8
# Options and commands of the router that OpenROAD lacks; every layout
# script that needs one sources this file.
export LAYOUT_HOOKS := tools/layout_hooks.tcl
# $(call layout,STAGE SCRIPT,LOG)
layout = $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| (tail -20 $(2); false)
