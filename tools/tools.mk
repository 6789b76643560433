# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the flow, included by the Makefile
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

# A new tool version counts as a changed input of every stage that it runs.
SYNTH_TOOL_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_TOOL_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# Cells that synthesis may not use: the platform's small and pin-dense cells,
# scan flops (swapped in after the floorplan), flops without a scan twin,
# latches, and every clock gate but the one it infers.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

SYNTH_CLOCK_GATE          := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS := 4
SYNTH_EFFORT              := medium

SYNTH_SETTINGS = $(SYNTH_TOOL_VERSION) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) \
                 $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_EFFORT)

# run_synthesis OUT_DIR: writes OUT_DIR/$(TOP).v and its reports
define run_synthesis
	SYNTH_OUT_DIR=$(1) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_TOP=$(TOP) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	SYNTH_PARAMETERS="NUM_LANES=$(NUM_LANES)" \
	SYNTH_RESETS="$(RESETS)" \
	SYNTH_LIBERTY="$(LIBERTY_SS)" \
	SYNTH_MACRO_LIBERTY="$(MACRO_LIBERTY)" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { grep -m 10 ERROR $(1)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_SETTINGS = $(LAYOUT_TOOL_VERSION)

# Commands of the layout tool beyond OpenROAD's, called by the flow scripts.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export FLOW_HOOKS = $(LAYOUT_HOOKS)

# layout_command SCRIPT LOG: runs a Tcl script in the layout tool, which
# exits with 1 on the script's first error
layout_command = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# run_layout SCRIPT LOG: runs one stage script and repeats its error
run_layout = $(call layout_command,$(1),$(2)) || { grep -m 5 -B 1 "^Error" $(2); exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_THREADS ?= 4

# run_simulation TOPS FILE_LIST LOG PLUSARGS: four-state event simulation of
# the listed top modules with the cells' specify blocks off; everything that
# the run prints goes to LOG, and the exit status is the simulator's own
define run_simulation
	$(SIM_TOOL) sim -f $(2) $(foreach top,$(1),--top $(top)) -nospecify --threads $(SIM_THREADS) $(4) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The scan chains and their outputs are added after synthesis, so scan_en is
# held at 0 and the scan outputs are taken off both designs. The checker
# refuses inputs in its own folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
EQUIV_HELD    := scan_en
EQUIV_REMOVED := scan_out
EQUIV_CLOCKS  := clk_core clk_reg

# Registers that no reset reaches may start anywhere, so both designs leave
# reset together, held for the specification's ten register-port cycles and
# a few more.
EQUIV_RESETS       := rst_core_n rst_reg_n
EQUIV_RESET_CYCLES := 12
EQUIV_WALL_S  := 3600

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
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIBERTY_SS) $(MACRO_LIBERTY))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: $(call yaml_map,$(EQUIV_HELD),0)"; \
	  echo "reset: $(call yaml_map,$(EQUIV_RESETS),0)"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1; status=$$?; \
	    tail -5 equiv.out; echo "equivalence: exit $$status after $$(( $$(date +%s) - $$(cat start) )) s"; exit $$status
endef
