# EQUIVALENCE
EQUIV := eqcheck
EQUIV_WALL_S := 3600
EQUIV_THREADS := 4
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(foreach word,$(1),'$(word)'))]

# The scan outputs are taken off the reference and off a copy of the netlist,
# and scan_en is held at 0, so that the functional mode is compared. eqcheck
# refuses a path through a symbolic link and inputs in its working folder, so
# it runs in the real folder with its inputs in in/. An x in the reference
# (findings x, undriven, full_case, parallel_case) lets any value pass. With
# two clocks the control rule is off, so glitches and crossings are left to the
# sign-off crossing check. Only exit 0 passes: 2 is no answer, which can hide a
# real fault.
# $(call equivalence,TOP,NETLIST,STAGES,FOLDER,CLOCKS,BLACK BOXES,PARAMETERS,RTL FILES)
equivalence = test -f "$(2)" || { echo "EQUIV FAIL: no netlist '$(2)'"; exit 1; }; \
	test -d $(3) || { echo "EQUIV FAIL: no synthesis stages in $(3)"; exit 1; }; \
	rm -rf $(4) && mkdir -p $(4)/in \
	&& { $(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
		$(foreach parameter,$(7),-G $(parameter)) --remove-port scan_out --findings $(4)/in/ref.findings \
		-o $(4)/in/ref.v $(8) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; false; }; } \
	&& perl -0pe 's/\A(module\s+\S+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se; \
		s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(2) > $(4)/in/net.v \
	&& cp -r $(3) $(4)/in/stages \
	&& golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/in/ref.findings && echo dont_care || echo free) \
	&& { echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: '$(1)'"; \
		echo "verilog_design2_top: '$(1)'"; \
		echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
		echo "mode: replace"; \
		echo "golden_x: $$golden_x"; \
		echo "coarse_cells: true"; \
		echo "clock: $(call equiv_list,$(5))"; \
		$(if $(word 2,$(5)),echo "control_rule: off";) \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/stages']"; \
		echo "budget_wall_s: $(EQUIV_WALL_S)"; \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "report_json: 'report.json'"; } > $(4)/job.yaml \
	&& (cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > run.log 2>&1); \
	status=$$?; grep -h 'Verdict' $(4)/run.log 2>/dev/null | cut -c1-400; \
	test $$status -eq 0 && echo "EQUIV PASS: $(1) $(2)" || { echo "EQUIV FAIL: $(1) $(2), exit $$status"; false; }

# FOUR-STATE SIMULATION
SIM := poppy
SIM_THREADS := 4
# $(call simulate,BENCH TOP,FILES AND PLUSARGS,LOG)
simulate = $(SIM) sim --top $(1) --threads $(SIM_THREADS) $(2) > $(3) 2>&1 || (tail -20 $(3); false)
