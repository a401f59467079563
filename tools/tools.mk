# INSTALLATION
# The flow platform of the machine image, where the environment does not name it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# COMMANDS AND THREADS
# Thread counts are pinned so that runs repeat.
THREADS    := 8

SYNTH_RUN  := gatesyn tools/synth.tcl
PNR_RUN    := laypnr -exit -no_splash -threads $(THREADS)
REF_RUN    := gatesyn ref
EQUIV_RUN  := eqcheck

export FLOW_HOOKS    := $(CURDIR)/tools/hooks
export METAL_ROUTE_CHECK := $(CURDIR)/tools/metal_route_check.tcl
export SYNTH_THREADS := $(THREADS)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with copies one folder below. Scan outputs
# are removed from both sides and scan_en is held low, so the chains drop out.
# Where the reference holds an x (a read past the end of an array, say), the
# netlist may take any value there, so the job says dont_care.
EQUIV_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(B)/%/equiv.stamp: FORCE $(B)/%/global.odb
	@$(call stamp,$(B)/$*/global_equiv.v $(RTL_$*) $(B)/$*/synth/$*.v tools/tools.mk,)

$(B)/%/equiv/result.txt: $(B)/%/equiv.stamp
	rm -rf $(B)/$*/equiv && mkdir -p $(B)/$*/equiv/in
	$(eval equiv_dir := $(realpath $(B))/$*/equiv)
	$(REF_RUN) --top $* $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) \
	  $(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_SS_$*),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(equiv_dir)/in/findings.txt \
	  -o $(equiv_dir)/in/ref.v $(RTL_$*) > $(B)/$*/equiv/ref.log 2>&1
	cp $(B)/$*/global_equiv.v $(equiv_dir)/in/net.v
	cp -r $(B)/$*/synth/stages $(equiv_dir)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_SS_$*),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(equiv_dir)/in/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(equiv_dir)/job.yaml
	cd $(equiv_dir) && $(EQUIV_RUN) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -eq 0 ]; then echo "equivalent" > result.txt; \
	  else echo "equivalence failed with exit $$status, see $(equiv_dir)/run.log"; exit 1; fi
