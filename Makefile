# ----------------------------------------------------------------------------
# Makefile
# Build flow of the estimator block
# ----------------------------------------------------------------------------

include flow/settings.mk

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth/lanes$(NUM_LANES)
FLOW_DIR   := $(BUILD)/flow/lanes$(NUM_LANES)

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

SIGNOFF_DIR ?= /opt/signoff

liberty = $(foreach v,$(FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(v)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(v)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)VT_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)VT_$(1)_nldm_211120.lib.gz)

LIBERTY_SS    := $(call liberty,SS)
LIBERTY_FF    := $(call liberty,FF)
MACRO_LIBERTY := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF      := $(foreach v,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
MACRO_LEF     := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json")).get(sys.argv[1]) or []))' $(1))

ifneq ($(wildcard design.json),)
RTL_FILES   ?= $(call json_list,files)
RTL_INCLUDE ?= $(call json_list,inc)
endif

SDC_FUNC  := constraints/tfoe_func.sdc
SDC_SHIFT := constraints/tfoe_shift.sdc

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage reruns only when the key of its inputs changes: the sums of the
# files' contents and the settings that it reads. The key file is rewritten
# only then, so file dates of a fresh checkout do not count.
define stage_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route check-floorplan pictures early layout-script clean-flow FORCE

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk $(SDC_FUNC) $(MACRO_LIBERTY) $(LIBERTY_SS)

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json is missing)"; exit 1; }
	$(call stage_key,$(SYNTH_INPUTS),$(NUM_LANES) $(SYNTH_SETTINGS) $(RTL_FILES) $(RTL_INCLUDE))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.key
	@rm -f $@
	@echo "synth: $(TOP) with NUM_LANES=$(NUM_LANES), log in $(SYNTH_DIR)/synth.log"
	@$(call run_synthesis,$(SYNTH_DIR))
	@awk -f flow/cell_counts.awk $@ > $(SYNTH_DIR)/synth_counts.txt
	@cat $(SYNTH_DIR)/synth_counts.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

export FLOW_TOP           = $(TOP)
export FLOW_NUM_LANES     = $(NUM_LANES)
export FLOW_DIR
export FLOW_PLATFORM_DIR  = $(PLATFORM_DIR)
export FLOW_TECH_LEF      = $(TECH_LEF)
export FLOW_CELL_LEF      = $(CELL_LEF)
export FLOW_MACRO_LEF     = $(MACRO_LEF)
export FLOW_LIBERTY_SS    = $(LIBERTY_SS)
export FLOW_LIBERTY_FF    = $(LIBERTY_FF)
export FLOW_MACRO_LIBERTY = $(MACRO_LIBERTY)
export FLOW_SDC           = $(SDC_FUNC)

LAYOUT_COMMON = flow/libraries.tcl flow/settings.tcl flow/settings.mk $(LAYOUT_HOOKS) $(SDC_FUNC) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
                $(LIBERTY_SS) $(LIBERTY_FF) $(MACRO_LIBERTY)

FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macro_placement.tcl \
                   pins/place_pins.tcl pins/tfoe_pins.csv flow/taps.tcl flow/power_grid.tcl flow/scan_swap.tcl

PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl \
               flow/scan_enable_tree.tcl

CTS_INPUTS   = $(FLOW_DIR)/3_place.odb $(LAYOUT_COMMON) flow/cts.tcl
ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.key
	@rm -f $(basename $@).*
	@echo "floorplan: log in $(FLOW_DIR)/2_floorplan.log"
	@FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_RESULT=$(basename $@) \
	    $(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

# layout_stage NAME SCRIPT START: one stage from the checkpoint START
define layout_stage
	@rm -f $(basename $@).* $(basename $@)_*
	@echo "$(1): log in $(basename $@).log"
	@start=$$(date +%s); FLOW_START=$(3) FLOW_RESULT=$(basename $@) \
	    $(call run_layout,$(2),$(basename $@).log); \
	    echo "$(1): $$(( $$(date +%s) - start )) s"
	@cat $(basename $@).rpt
endef

$(FLOW_DIR)/place.key: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stage_key,$(PLACE_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.key
	$(call layout_stage,place,flow/place.tcl,$(FLOW_DIR)/2_floorplan.odb)

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/3_place.odb FORCE
	$(call stage_key,$(CTS_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.key
	$(call layout_stage,cts,flow/cts.tcl,$(FLOW_DIR)/3_place.odb)

$(FLOW_DIR)/route.key: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.key
	$(call layout_stage,route,flow/route.tcl,$(FLOW_DIR)/4_cts.odb)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_DEF     ?= $(FLOW_DIR)/3_place.def
CHECK_SUMMARY ?= $(FLOW_DIR)/2_floorplan.rpt
CHECK_LOG      = $(FLOW_DIR)/check_floorplan.log
export CHECK_DEF CHECK_SUMMARY

check-floorplan: $(FLOW_DIR)/3_place.odb
	@$(call layout_command,scripts/check_floorplan.tcl,$(CHECK_LOG)); status=$$?; \
	    grep -E '^(pass|FAIL|FLOORPLAN)' $(CHECK_LOG); exit $$status

pictures: $(FLOW_DIR)/2_floorplan.jpg $(FLOW_DIR)/3_place.jpg

# Pictures come from the open layout viewer, since the layout tool draws none.
$(FLOW_DIR)/%.jpg: $(FLOW_DIR)/%.odb
	@QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_DIR)/$*.def FLOW_PICTURE=$@ \
	    openroad -exit -no_splash -gui flow/picture.tcl > $(FLOW_DIR)/$*_picture.log 2>&1

# Any script in the environment of the layout stages, as for a report on a
# checkpoint: make layout-script SCRIPT=file.tcl
layout-script:
	@$(call layout_command,$(SCRIPT),$(FLOW_DIR)/$(notdir $(basename $(SCRIPT))).log); status=$$?; \
	    cat $(FLOW_DIR)/$(notdir $(basename $(SCRIPT))).log; exit $$status

# Early sign-off of the constraints and taps on the placed design.
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/3_place.def

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
