# ----------------------------------------------------------------------------
# equiv.mk
# Equivalence proof of a netlist against the RTL
# ----------------------------------------------------------------------------

# The scan chains and their outputs are added after synthesis, so scan_en is
# held at 0 and the scan outputs are taken off both designs. The checker
# refuses inputs in its own folder and paths through links, so each job runs
# in the real folder with its inputs one folder below.
EQUIV_HELD        := scan_en
EQUIV_REMOVED     := scan_out
EQUIV_CLOCKS      := clk_core clk_reg
EQUIV_UNIT_CLOCKS := clk clk_reg
EQUIV_WALL_S      := 600

# The layout's spare cells are left out of its netlist, but for those that
# this file maps to what they stand for ('-' for none).
EQUIV_SPARES      ?= -
EQUIV_JOB_THREADS := 1

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The flat netlist is not proved against the RTL in one job, which found no
# answer in 1,200 s. A second synthesis keeps these modules with the ports
# of their text. Each unit is proved against its RTL module, the top with
# the units as boxes, and the flat netlist against the hierarchical one.
EQUIV_SYNTH_SCRIPT := tools/synth_hier.tcl
EQUIV_UNITS        := tfoe_register_file tfoe_ingest tfoe_snapshot_buffer tfoe_sequencer \
                      tfoe_phase_generator tfoe_lane tfoe_correlation_store tfoe_combiner \
                      tfoe_angle_unit tfoe_output tfoe_memory_bist

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers are paired one to one by name, as synthesis keeps them. The
# platform's flip-flops store the complement of D (next_state "!D" on IQN),
# so a pair may hold complements, which needs plain clocks and clears. Clock
# gates count as the enables of their registers.
EQUIV_RULES      := golden_x:free registers:paired polarity:either controls:plain clock_gates:as_enables

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]
yaml_map = {$(subst |, ,$(subst $(space),$(comma)$(space),$(strip $(foreach key,$(1),$(key):|$(2)))))}

# equiv_keys FILE RULES COARSE: the keys that every job of a run shares
equiv_keys = { echo "liberty_files: $(call yaml_list,$(LIBERTY_SS) $(MACRO_LIBERTY))"; \
  echo "coarse_cells: $(3)"; \
  $(foreach rule,$(2),echo "$(subst :,: ,$(rule))";) \
  echo "threads: $(EQUIV_JOB_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(1)

# equiv_job DIR GOLDEN CANDIDATE BOXES KEYS: the job of DIR on the whole
# block, its inputs in DIR/in
equiv_job = { echo "input_paths:"; \
  echo "  - ['in/$(2)'$(if $(4),$(comma) 'in/$(4)')]"; \
  echo "  - ['in/$(3)'$(if $(4),$(comma) 'in/$(4)')]"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
  echo "control_rule: off"; \
  echo "constants: $(call yaml_map,$(EQUIV_HELD),0)"; \
  cat $(5); } > $(1)/job.yaml

equiv_libraries = $(foreach lib,$(LIBERTY_SS) $(MACRO_LIBERTY),--lib $(lib))

# run_equivalence NETLIST DIR: proves NETLIST equal to the RTL in a chain of
# jobs, all of which must pass:
#   DIR/layout       NETLIST against the flat synthesized netlist
#   DIR/flat         the flat synthesized netlist against the hierarchical one
#   DIR/top          the top of the hierarchical netlist against the RTL top,
#                    with the units as boxes
#   DIR/units/UNIT   each unit against its RTL module and parameters
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/hier $(2)/layout/in $(2)/flat/in $(2)/top/in
	@echo "equivalence: hierarchical synthesis, references and jobs in $(2)"
	@$(subst $(SYNTH_SCRIPT),$(EQUIV_SYNTH_SCRIPT),SYNTH_KEEP_MODULES="$(EQUIV_UNITS)" $(call run_synthesis,$(2)/hier))

	@$(SYNTH_TOOL) ref --top $(TOP) -G NUM_LANES=$(NUM_LANES) $(equiv_libraries) \
	    $(foreach unit,$(EQUIV_UNITS),--blackbox $(unit)) --boxes-by-parameters \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) -o $(2)/top/in/ref.v $(RTL_FILES) > $(2)/top/ref.log 2>&1 \
	    || { tail -5 $(2)/top/ref.log; exit 1; }
	@cp $(2)/top/in/ref.v.boxes $(2)/top/in/boxes

	@python3 tools/equiv_netlist.py $(1) --spares $(EQUIV_SPARES) $(EQUIV_REMOVED) > $(2)/layout/in/net.v
	@python3 tools/equiv_netlist.py $(SYNTH_DIR)/$(TOP).v $(EQUIV_REMOVED) > $(2)/flat/in/net.v
	@cp $(2)/flat/in/net.v $(2)/layout/in/synth.v
	@python3 tools/equiv_netlist.py $(2)/hier/$(TOP).v --top $(TOP) $(EQUIV_REMOVED) > $(2)/flat/in/hier.v

	@$(call equiv_keys,$(2)/keys.yaml,$(EQUIV_RULES),false)
	@$(call equiv_keys,$(2)/unit_keys.yaml,$(EQUIV_RULES),true)
	@python3 tools/equiv_units.py $(2)/flat/in/hier.v $(2)/top/in/ref.v $(TOP) $(2)/units \
	    --clocks "$(EQUIV_UNIT_CLOCKS)" --held "$(EQUIV_HELD)" --keys $(2)/unit_keys.yaml > $(2)/units.txt
	@mv $(2)/units/top.v $(2)/top/in/net.v

	@for unit in $(2)/units/*/; do \
	    $(SYNTH_TOOL) ref --top $$(cat $$unit/module) $$(cat $$unit/parameters) $(equiv_libraries) \
	        -o $$unit/in/ref.v $(RTL_FILES) > $$unit/ref.log 2>&1 || { tail -5 $$unit/ref.log; exit 1; }; \
	    cp $$unit/in/ref.v.boxes $$unit/in/boxes; \
	done

	@$(call equiv_job,$(2)/layout,synth.v,net.v,,$(2)/keys.yaml)
	@$(call equiv_job,$(2)/flat,hier.v,net.v,,$(2)/keys.yaml)
	@$(call equiv_job,$(2)/top,ref.v,net.v,boxes,$(2)/unit_keys.yaml)
	@python3 tools/equiv_run.py $(EQUIV_TOOL) $(THREADS) $(2)/layout $(2)/flat $(2)/top $(2)/units/*/
endef

# ----------------------------------------------------------------------------
# Units against an earlier commit
# ----------------------------------------------------------------------------

# make equiv-units-against EQUIV_AGAINST=COMMIT: each unit of the RTL of
# COMMIT, synthesized with the units kept, against the same unit of this
# checkout's RTL. Synthesis alone stands for the earlier RTL, so a FAIL can
# also be a fault of the synthesis of that RTL.
EQUIV_AGAINST        ?=
ifneq ($(EQUIV_AGAINST),)
EQUIV_AGAINST_COMMIT := $(shell git rev-parse --verify --quiet --short '$(EQUIV_AGAINST)^{commit}')
endif
EQUIV_AGAINST_DIR     = $(BUILD)/equiv_against/$(EQUIV_AGAINST_COMMIT)
EQUIV_AGAINST_SOURCE  = $(EQUIV_AGAINST_DIR)/source

# A failing unit lists every point that differs, not the checker's first 16.
EQUIV_AGAINST_LISTED := 100000

# equiv_against_list KEY: a list of the earlier design.json, as paths
equiv_against_list = $(addprefix $(EQUIV_AGAINST_SOURCE)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
    $(EQUIV_AGAINST_SOURCE)/design.json $(1)))

# These rules would otherwise take the default goal of the Makefile.
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv-units-against equiv-against-source equiv-against-synthesis

# Earlier source
equiv-against-source:
	@test -n "$(EQUIV_AGAINST)" || { echo "equiv-units-against: EQUIV_AGAINST names no commit"; exit 1; }
	@test -n "$(EQUIV_AGAINST_COMMIT)" || { echo "equiv-units-against: $(EQUIV_AGAINST) is no commit of this repository"; exit 1; }
	rm -rf $(EQUIV_AGAINST_DIR) && mkdir -p $(EQUIV_AGAINST_SOURCE) $(EQUIV_AGAINST_DIR)/hier $(EQUIV_AGAINST_DIR)/top
	@git archive --output=$(EQUIV_AGAINST_DIR)/source.tar $(EQUIV_AGAINST_COMMIT) rtl design.json
	@tar -x -f $(EQUIV_AGAINST_DIR)/source.tar -C $(EQUIV_AGAINST_SOURCE)

# Earlier RTL with the units kept
equiv-against-synthesis: override RTL_FILES = $(call equiv_against_list,files)
equiv-against-synthesis: override RTL_INCLUDE = $(call equiv_against_list,inc)
equiv-against-synthesis: equiv-against-source
	@test -n "$(RTL_FILES)" || { echo "equiv-units-against: no RTL files in the design.json of $(EQUIV_AGAINST)"; exit 1; }
	@echo "equiv-units-against: hierarchical synthesis of the RTL of $(EQUIV_AGAINST_COMMIT) in $(EQUIV_AGAINST_DIR)/hier"
	@$(subst $(SYNTH_SCRIPT),$(EQUIV_SYNTH_SCRIPT),SYNTH_KEEP_MODULES="$(EQUIV_UNITS)" $(call run_synthesis,$(EQUIV_AGAINST_DIR)/hier))

# Unit jobs against this checkout's RTL
equiv-units-against: equiv-against-synthesis
	@test -n "$(RTL_FILES)" || { echo "equiv-units-against: no RTL files (design.json is missing)"; exit 1; }
	@echo "equiv-units-against: references and unit jobs in $(EQUIV_AGAINST_DIR)/units"
	@$(SYNTH_TOOL) ref --top $(TOP) -G NUM_LANES=$(NUM_LANES) $(equiv_libraries) \
	    $(foreach unit,$(EQUIV_UNITS),--blackbox $(unit)) --boxes-by-parameters \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) -o $(EQUIV_AGAINST_DIR)/top/ref.v $(RTL_FILES) \
	    > $(EQUIV_AGAINST_DIR)/top/ref.log 2>&1 || { tail -5 $(EQUIV_AGAINST_DIR)/top/ref.log; exit 1; }

	@python3 tools/equiv_netlist.py $(EQUIV_AGAINST_DIR)/hier/$(TOP).v --top $(TOP) $(EQUIV_REMOVED) > $(EQUIV_AGAINST_DIR)/hier.v
	@$(call equiv_keys,$(EQUIV_AGAINST_DIR)/unit_keys.yaml,$(EQUIV_RULES),true)
	@echo "max_reported_differences: $(EQUIV_AGAINST_LISTED)" >> $(EQUIV_AGAINST_DIR)/unit_keys.yaml
	@python3 tools/equiv_units.py $(EQUIV_AGAINST_DIR)/hier.v $(EQUIV_AGAINST_DIR)/top/ref.v $(TOP) $(EQUIV_AGAINST_DIR)/units \
	    --clocks "$(EQUIV_UNIT_CLOCKS)" --held "$(EQUIV_HELD)" --keys $(EQUIV_AGAINST_DIR)/unit_keys.yaml > $(EQUIV_AGAINST_DIR)/units.txt
	@rm $(EQUIV_AGAINST_DIR)/units/top.v

	@for unit in $(EQUIV_AGAINST_DIR)/units/*/; do \
	    $(SYNTH_TOOL) ref --top $$(cat $$unit/module) $$(cat $$unit/parameters) $(equiv_libraries) \
	        -o $$unit/in/ref.v $(RTL_FILES) > $$unit/ref.log 2>&1 || { tail -5 $$unit/ref.log; exit 1; }; \
	    cp $$unit/in/ref.v.boxes $$unit/in/boxes; \
	done

	@echo "equiv-units-against: $$(ls -d $(EQUIV_AGAINST_DIR)/units/*/ | wc -l) unit jobs, log in $(EQUIV_AGAINST_DIR)/run.log"
	@python3 tools/equiv_run.py $(EQUIV_TOOL) $(THREADS) $(EQUIV_AGAINST_DIR)/units/*/ > $(EQUIV_AGAINST_DIR)/run.log 2>&1; \
	    status=$$?; \
	    python3 tools/equiv_results.py $(EQUIV_AGAINST_DIR)/run.log $(EQUIV_AGAINST_DIR)/units/*/ && exit $$status

.DEFAULT_GOAL := $(equiv_default_goal)
