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
EQUIV_WALL_S  := 3600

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

# run_equivalence NETLIST DIR: proves NETLIST equal to the RTL, in DIR
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in && date +%s > $(2)/start
	$(SYNTH_TOOL) ref --top $(TOP) -G NUM_LANES=$(NUM_LANES) $(foreach lib,$(LIBERTY_SS) $(MACRO_LIBERTY),--lib $(lib)) \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	    || { tail -5 $(2)/ref.log; exit 1; }
	python3 tools/equiv_netlist.py $(1) $(EQUIV_REMOVED) > $(2)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(2)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIBERTY_SS) $(MACRO_LIBERTY))"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: $(call yaml_map,$(EQUIV_HELD),0)"; \
	  $(foreach rule,$(EQUIV_RULES),echo "$(subst :,: ,$(rule))";) \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1; status=$$?; \
	    tail -5 equiv.out; echo "equivalence: exit $$status after $$(( $$(date +%s) - $$(cat start) )) s"; exit $$status
endef
