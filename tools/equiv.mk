# ----------------------------------------------------------------------------
# equiv.mk
# Equivalence proof of a netlist against the RTL
# ----------------------------------------------------------------------------

# The scan chains and their outputs are added after synthesis, so scan_en is
# held at 0 and the scan outputs are taken off both designs. The checker
# refuses inputs in its own folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
EQUIV_HELD    := scan_en
EQUIV_REMOVED := scan_out
EQUIV_CLOCKS  := clk_core clk_reg
EQUIV_WALL_S  := 1200

# Registers are paired one to one by name, as synthesis keeps them. The
# platform's flip-flops store the complement of D (next_state "!D" on IQN),
# so a pair may hold complements, which needs plain clocks and clears.
# Synthesis writes its clock gates into the hints, and the job takes them as
# the enables of their registers.
EQUIV_RULES   := registers:paired polarity:either controls:plain clock_gates:as_enables

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]
yaml_map = {$(subst |, ,$(subst $(space),$(comma)$(space),$(strip $(foreach key,$(1),$(key):|$(2)))))}

# equiv_job DIR GOLDEN COARSE HINTS: the job file of DIR, the netlist in
# DIR/in/net.v
equiv_job = { echo "input_paths:"; \
  echo "  - ['in/$(2)', 'in/boxes']"; \
  echo "  - ['in/net.v', 'in/boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: $(call yaml_list,$(LIBERTY_SS) $(MACRO_LIBERTY))"; \
  echo "golden_x: free"; \
  echo "coarse_cells: $(3)"; \
  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
  echo "control_rule: off"; \
  echo "constants: $(call yaml_map,$(EQUIV_HELD),0)"; \
  $(foreach rule,$(EQUIV_RULES),echo "$(subst :,: ,$(rule))";) \
  $(if $(4),echo "hints: ['in/$(4)']";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(1)/job.yaml

# equiv_run DIR: runs the job of DIR in its real folder and prints the verdict
equiv_run = ( cd $$(realpath $(1)) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1; status=$$?; \
    echo "equivalence, $(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"; \
    grep -m 1 'Verdict' equiv.out; exit $$status )

# run_equivalence NETLIST DIR: proves NETLIST equal to the RTL in two jobs,
# the netlist against the synthesized one (DIR/layout) and that against the
# RTL (DIR/synthesis). Both run, and both must pass. The hints of synthesis
# guide only the second, since they mislead a search between two netlists.
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/layout/in $(2)/synthesis/in
	$(SYNTH_TOOL) ref --top $(TOP) -G NUM_LANES=$(NUM_LANES) $(foreach lib,$(LIBERTY_SS) $(MACRO_LIBERTY),--lib $(lib)) \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) -o $(2)/synthesis/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	    || { tail -5 $(2)/ref.log; exit 1; }
	python3 tools/equiv_netlist.py $(SYNTH_DIR)/$(TOP).v $(EQUIV_REMOVED) > $(2)/synthesis/in/net.v
	python3 tools/equiv_netlist.py $(1) $(EQUIV_REMOVED) > $(2)/layout/in/net.v
	cp $(2)/synthesis/in/net.v $(2)/layout/in/synth.v
	for job in layout synthesis; do cp $(2)/synthesis/in/ref.v.boxes $(2)/$$job/in/boxes; done
	cp -r $(SYNTH_DIR)/hints $(2)/synthesis/in/hints
	$(call equiv_job,$(2)/layout,synth.v,false,)
	$(call equiv_job,$(2)/synthesis,ref.v,true,hints)
	status=0; $(call equiv_run,$(2)/layout) || status=1; $(call equiv_run,$(2)/synthesis) || status=1; exit $$status
endef
