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
LIBERTY_TT    := $(call liberty,TT)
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
include verify.mk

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

.PHONY: all synth floorplan place cts route eco final gds flow handoff equiv route-checks ci ci-flow check-floorplan pictures early layout-script clean-flow FORCE

all: flow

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
export FLOW_LIBERTY_TT    = $(LIBERTY_TT)
export FLOW_MACRO_LIBERTY = $(MACRO_LIBERTY)
export FLOW_MODES         = func:$(SDC_FUNC) shift:$(SDC_SHIFT)

LAYOUT_COMMON = flow/libraries.tcl flow/settings.tcl flow/settings.mk $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
                $(LIBERTY_SS) $(LIBERTY_FF) $(MACRO_LIBERTY)

FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macro_placement.tcl \
                   pins/place_pins.tcl pins/tfoe_pins.csv flow/taps.tcl flow/power_grid.tcl flow/scan_swap.tcl

PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
               flow/scan_enable_tree.tcl

CTS_INPUTS   = $(FLOW_DIR)/3_place.odb $(LAYOUT_COMMON) flow/cts.tcl
ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl
ECO_INPUTS   = $(FLOW_DIR)/5_route.odb $(LAYOUT_COMMON) flow/eco.tcl
FINAL_INPUTS = $(FLOW_DIR)/6_eco.odb $(LAYOUT_COMMON) flow/final.tcl flow/final_report.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/6_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
flow: $(FLOW_DIR)/final.gds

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

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/5_route.odb FORCE
	$(call stage_key,$(ECO_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.key
	$(call layout_stage,eco,flow/eco.tcl,$(FLOW_DIR)/5_route.odb)

# The key has a name of its own, since the stage removes final.* first.
$(FLOW_DIR)/finish.key: $(FLOW_DIR)/6_eco.odb FORCE
	$(call stage_key,$(FINAL_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.key
	$(call layout_stage,final,flow/final.tcl,$(FLOW_DIR)/6_eco.odb)

# ----------------------------------------------------------------------------
# Base layout and metal-only patch
# ----------------------------------------------------------------------------

# A metal-only change starts from the signed-off layout of commit
# BASE_COMMIT and changes it by metal alone to the RTL of this commit. The
# base is built again from that commit's files, in a tree of its own, and
# the build stops unless its placement and routing have the digests of the
# signed-off base (flow/base_digest.txt). The patched layout has a folder of
# its own, apart from the layout of the stages above.
BASE_COMMIT := $(shell sed -n 's/^commit *//p' flow/base_digest.txt)
BASE_TREE   := $(BUILD)/base
BASE_FLOW   := $(BASE_TREE)/build/flow/lanes$(NUM_LANES)
base_make    = MAKEFLAGS= $(MAKE) --no-print-directory -C $(BASE_TREE) THREADS=$(THREADS)

.PHONY: base base-equiv base-early base-floorplan patch

# The base's own files come from its commit, so the commit and the tools'
# versions are the key.
$(BUILD)/base.key: FORCE
	$(call stage_key,flow/base_digest.py,$(BASE_COMMIT) $(SYNTH_TOOL_VERSION) $(LAYOUT_TOOL_VERSION))

# git archive needs the commit in the clone's history.
$(BASE_FLOW)/final.gds: $(BUILD)/base.key
	@rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE)
	@echo "base: commit $(BASE_COMMIT) in $(BASE_TREE)"
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	@$(base_make) gds

base: $(BASE_FLOW)/final.gds
	@python3 flow/base_digest.py $(BASE_FLOW)/final.def --expect flow/base_digest.txt

base-equiv: base
	@$(base_make) equiv

base-early: base
	@$(base_make) early

base-floorplan: base
	@$(base_make) check-floorplan

# The patch: the cones of PATCH_REGISTERS in the synthesized netlist, mapped
# onto the spare types, placed on free spares, rewired and routed among the
# held wires of every other net.
PATCH_FLOW   := $(BUILD)/patch/lanes$(NUM_LANES)
PATCH_DIR    := $(PATCH_FLOW)/work
PATCH_CELLS  := $(foreach c,INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 BUFx2 BUFx4f,$(c)_ASAP7_75t_R)
PATCH_INPUTS  = $(SYNTH_DIR)/$(TOP).v $(BASE_FLOW)/final.def $(LAYOUT_COMMON) flow/patch_derive.py tools/patch_synth.tcl \
                flow/patch_common.tcl flow/patch.tcl flow/patch_hold.tcl flow/patch_route.tcl flow/patch_splice.py \
                flow/patch_final.tcl flow/final_report.tcl

# With no register named, no change is pending, and the base is not built.
ifeq ($(strip $(PATCH_REGISTERS)),)
patch:
	@echo "patch: PATCH_REGISTERS names no register, so no change is pending"; exit 1
else
patch: $(PATCH_FLOW)/final.odb
endif

$(PATCH_FLOW)/patch.key: $(SYNTH_DIR)/$(TOP).v base FORCE
	$(call stage_key,$(PATCH_INPUTS),$(LAYOUT_SETTINGS) $(SYNTH_SETTINGS) $(PATCH_REGISTERS) $(PATCH_CELLS) $(FLOW_PATCH_HOLD_EXTRA) $(FLOW_PATCH_SETUP_EXTRA))

$(PATCH_FLOW)/final.odb: $(PATCH_FLOW)/patch.key
	@rm -rf $(PATCH_DIR) $(PATCH_FLOW)/7_patch* $(PATCH_FLOW)/final*
	@mkdir -p $(PATCH_DIR)
	@echo "patch: cones of $(PATCH_REGISTERS), log in $(PATCH_DIR)"
	@python3 flow/patch_derive.py --base $(BASE_FLOW)/final.v --new $(SYNTH_DIR)/$(TOP).v \
	    --liberty $(LIBERTY_SS) $(MACRO_LIBERTY) --registers $(PATCH_REGISTERS) --out $(PATCH_DIR) \
	    | tee $(PATCH_DIR)/derive.log
	@$(call run_patch_synthesis,$(PATCH_DIR),$(PATCH_CELLS))
	@start=$$(date +%s); \
	FLOW_START=$(BASE_FLOW)/final.odb FLOW_PATCH_DIR=$(PATCH_DIR) FLOW_RESULT=$(PATCH_FLOW)/7_patch \
	    $(call run_layout,flow/patch.tcl,$(PATCH_FLOW)/7_patch.log); \
	FLOW_PATCH_OPEN_DEF=$(PATCH_FLOW)/7_patch_open.def FLOW_PATCH_NETS=$(PATCH_FLOW)/7_patch.nets \
	FLOW_RESULT=$(PATCH_FLOW)/7_patch_route $(call run_layout,flow/patch_route.tcl,$(PATCH_FLOW)/7_patch_route.log); \
	python3 flow/patch_splice.py $(PATCH_FLOW)/7_patch_open.def $(PATCH_FLOW)/7_patch_route.def $(PATCH_FLOW)/7_patch.nets \
	    > $(PATCH_FLOW)/7_patch.def || exit 1; \
	FLOW_PATCH_DEF=$(PATCH_FLOW)/7_patch.def FLOW_RESULT=$(PATCH_FLOW)/final \
	    $(call run_layout,flow/patch_final.tcl,$(PATCH_FLOW)/final.log); \
	FLOW_START=$(PATCH_FLOW)/final.odb FLOW_SPEF=$(PATCH_FLOW)/final_FF.spef FLOW_PATCH_MAP=$(PATCH_FLOW)/7_patch.map \
	FLOW_RESULT=$(PATCH_FLOW)/7_hold $(call run_layout,flow/patch_hold.tcl,$(PATCH_FLOW)/7_hold.log); \
	if [ -s $(PATCH_FLOW)/7_hold.nets ]; then \
	    FLOW_PATCH_OPEN_DEF=$(PATCH_FLOW)/7_hold_open.def FLOW_PATCH_NETS=$(PATCH_FLOW)/7_hold.nets \
	    FLOW_RESULT=$(PATCH_FLOW)/7_hold_route $(call run_layout,flow/patch_route.tcl,$(PATCH_FLOW)/7_hold_route.log); \
	    python3 flow/patch_splice.py $(PATCH_FLOW)/7_hold_open.def $(PATCH_FLOW)/7_hold_route.def $(PATCH_FLOW)/7_hold.nets \
	        > $(PATCH_FLOW)/7_hold.def || exit 1; \
	    FLOW_PATCH_DEF=$(PATCH_FLOW)/7_hold.def FLOW_RESULT=$(PATCH_FLOW)/final \
	        $(call run_layout,flow/patch_final.tcl,$(PATCH_FLOW)/final.log); \
	fi; \
	echo "patch: $$(( $$(date +%s) - start )) s"
	@head -2 $(PATCH_FLOW)/7_patch.rpt
	@head -3 $(PATCH_FLOW)/7_hold.rpt
	@cat $(PATCH_FLOW)/final.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The open layout viewer merges the routed DEF with the cells' layouts. The
# SRAM views have no layout and stay black boxes.
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach v,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*
GDS_INPUTS       = $(FLOW_DIR)/final.odb flow/gds_merge.py $(KLAYOUT_TECH) $(CELL_GDS)

$(FLOW_DIR)/gds.key: $(FLOW_DIR)/final.odb FORCE
	$(call stage_key,$(GDS_INPUTS),$(CELL_GDS) $(GDS_ALLOW_EMPTY))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.key
	@rm -f $@
	@echo "gds: log in $(FLOW_DIR)/final_gds.log"
	@klayout -zz -rd design=$(FLOW_DIR)/final.def -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd cells="$(CELL_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/gds_merge.py > $(FLOW_DIR)/final_gds.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The timing view of each mode at each corner is written in a session of its
# own, from constraints without the driving cell, which would count the slow
# library's port buffer into every arc. The chip times scan shift through the
# block too, so both modes have views. The constraints of each mode are written with
# both layout corners loaded, as in the layout stages, and then read back
# against the project's own on the hand-off netlist and parasitics.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_PINS    := pins/$(TOP)_pins.csv
HANDOFF_SCRIPTS := flow/handoff.tcl flow/libraries.tcl flow/settings.tcl $(LAYOUT_HOOKS)
HANDOFF_VIEWS    = $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(m)_$(c).lib)) \
                   $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).spef) \
                   $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(m).sdc) \
                   $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).gds \
                   $(HANDOFF_DIR)/$(TOP)_pins.csv
HANDOFF_READBACK = $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/readback_$(m).txt)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@python3 flow/handoff_check.py --dir $(HANDOFF_DIR) --top $(TOP) --def $(FLOW_DIR)/final.def \
	    --pins $(HANDOFF_PINS) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	    > $(HANDOFF_DIR)/handoff_check.log; status=$$?; cat $(HANDOFF_DIR)/handoff_check.log; exit $$status

$(HANDOFF_DIR)/views_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	@grep -v '^set_driving_cell' $< > $@

# handoff_session CORNERS MODE SDC LOG, then the FLOW_HANDOFF_* outputs
handoff_session = FLOW_CORNERS="$(1)" FLOW_START=$(FLOW_DIR)/final.odb FLOW_MODES=$(2):$(3) \
    FLOW_SPEF=$(FLOW_DIR)/final_$(firstword $(1)).spef $(5) \
    $(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/$(4).log)

# handoff_lib_rule MODE: the timing views of one mode, a corner a session
define handoff_lib_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_%.lib: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/views_$(1).sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) timing view at $$*"
	@$$(call handoff_session,$$*,$(1),$(HANDOFF_DIR)/views_$(1).sdc,handoff_lib_$(1)_$$*, \
	    FLOW_HANDOFF_LIB=$$@ FLOW_HANDOFF_LEF= FLOW_HANDOFF_SDC=)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_lib_rule,$(mode))))

$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: abstract"
	@$(call handoff_session,TT,func,$(SDC_FUNC),handoff_lef, \
	    FLOW_HANDOFF_LIB= FLOW_HANDOFF_LEF=$@ FLOW_HANDOFF_SDC=)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb constraints/$(TOP)_%.sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: $* constraints"
	@$(call handoff_session,SS FF,$*,constraints/$(TOP)_$*.sdc,handoff_sdc_$*, \
	    FLOW_HANDOFF_LIB= FLOW_HANDOFF_LEF= FLOW_HANDOFF_SDC=$@)

$(HANDOFF_DIR)/readback_%.txt: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_SS.spef \
                               flow/handoff_readback.tcl
	@echo "handoff: $* constraints read back"
	@FLOW_CORNERS="SS FF" FLOW_MODES="written:$< source:constraints/$(TOP)_$*.sdc" \
	    FLOW_HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v FLOW_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef FLOW_HANDOFF_READBACK=$@ \
	    $(call run_layout,flow/handoff_readback.tcl,$(HANDOFF_DIR)/readback_$*.log)

$(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FLOW_DIR)/final_$*.spef $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@

$(HANDOFF_DIR)/$(TOP)_pins.csv: $(HANDOFF_PINS)
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@

# Built figures of the final layout for the documents: outline, macro rows
# and channels, clock tree levels and insertion delay at each corner.
HANDOFF_FIGURE_CORNERS := SS TT FF

.PHONY: handoff-figures
handoff-figures: $(foreach c,$(HANDOFF_FIGURE_CORNERS),$(HANDOFF_DIR)/figures_$(c).rpt) $(HANDOFF_DIR)/chains.txt

$(HANDOFF_DIR)/figures_%.rpt: $(FLOW_DIR)/final.odb flow/handoff_figures.tcl
	@mkdir -p $(HANDOFF_DIR)
	@FLOW_CORNERS=$* FLOW_START=$< FLOW_MODES=func:$(SDC_FUNC) FLOW_SPEF=$(FLOW_DIR)/final_$*.spef \
	    FLOW_HANDOFF_FIGURES=$@ $(call run_layout,flow/handoff_figures.tcl,$(HANDOFF_DIR)/figures_$*.log)
	@cat $@

# Chain lengths are traced by the scan check's own script.
$(HANDOFF_DIR)/chains.txt: $(FLOW_DIR)/final.odb scripts/scan_chains.tcl
	@mkdir -p $(HANDOFF_DIR)
	@CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SCAN_CHAINS=$(SCAN_CHAIN_COUNT) CHECK_PLUSARGS=$(HANDOFF_DIR)/chains.args \
	    $(call run_layout,scripts/scan_chains.tcl,$(HANDOFF_DIR)/chains.log)
	@grep '^NOTE' $(HANDOFF_DIR)/chains.log | tee $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the flow against the RTL; CI names the routed one.
EQUIV_STAGE   ?= $(FLOW_DIR)/final.odb
EQUIV_NETLIST ?= $(basename $(EQUIV_STAGE)).v
EQUIV_DIR      = $(FLOW_DIR)/equiv_$(notdir $(basename $(EQUIV_NETLIST)))

equiv: $(EQUIV_STAGE)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)"
	@$(call run_equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR))

# The patched netlist, with the spares that the patch used mapped.
.PHONY: patch-equiv
patch-equiv: patch
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(PATCH_FLOW)/final.odb EQUIV_SPARES=$(PATCH_FLOW)/7_patch.map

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

# The patched layout with the used spares and the rerouted nets marked, whole
# and around the patch.
.PHONY: patch-pictures
patch-pictures: $(PATCH_FLOW)/patch.jpg

$(PATCH_FLOW)/patch.jpg: $(PATCH_FLOW)/final.odb flow/patch_picture.tcl
	@cat $(PATCH_FLOW)/7_patch.nets $(PATCH_FLOW)/7_hold.nets > $(PATCH_FLOW)/patch_nets.txt
	@QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(PATCH_FLOW)/final.def FLOW_PICTURE=$@ \
	    FLOW_PICTURE_ZOOM=$(PATCH_FLOW)/patch_zoom.jpg FLOW_PICTURE_MAP=$(PATCH_FLOW)/7_patch.map \
	    FLOW_PICTURE_NETS=$(PATCH_FLOW)/patch_nets.txt \
	    openroad -exit -no_splash -gui flow/patch_picture.tcl > $(PATCH_FLOW)/patch_picture.log 2>&1

# Any script in the environment of the layout stages, as for a report on a
# checkpoint: make layout-script SCRIPT=file.tcl
layout-script:
	@mkdir -p $(FLOW_DIR)
	@$(call layout_command,$(SCRIPT),$(FLOW_DIR)/$(notdir $(basename $(SCRIPT))).log); status=$$?; \
	    cat $(FLOW_DIR)/$(notdir $(basename $(SCRIPT))).log; exit $$status

# Early sign-off of the constraints and taps on the placed design.
early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CFG) --early $(FLOW_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The final layout in each mode: macros, supplies, routing, router markers,
# unconstrained endpoints, and slack that the pending file does not list.
# CHECK_FAULT=unrouted or supply breaks the layout on purpose.
PENDING_FILE    := signoff/pending
ROUTE_CHECK_DIR  = $(FLOW_DIR)/route_checks

route-checks: $(FLOW_DIR)/final.odb
	@mkdir -p $(ROUTE_CHECK_DIR); status=0; \
	for mode in func shift; do \
	    FLOW_START=$< FLOW_MODES=$$mode:constraints/$(TOP)_$$mode.sdc CHECK_MODE=$$mode CHECK_PENDING=$(PENDING_FILE) \
	    CHECK_RESULT=$(ROUTE_CHECK_DIR)/$$mode $(call layout_command,flow/route_checks.tcl,$(ROUTE_CHECK_DIR)/$$mode.log) \
	        || status=1; \
	    grep -E '^(pass|FAIL|fault|ROUTE CHECKS)' $(ROUTE_CHECK_DIR)/$$mode.log \
	        || { echo "route-checks: no verdict in $(ROUTE_CHECK_DIR)/$$mode.log"; status=1; }; \
	done; exit $$status

# The flow's part of CI: the layout built from this RTL to its GDS, the
# equivalence of its netlist to the RTL, early sign-off and the floorplan
# check on its placement, and the routing checks on the final layout. Every
# part runs even after a failure. The bench and model parts join through
# CI_PARTS.
CI_FLOW_PARTS := flow equiv early check-floorplan route-checks
CI_PARTS      ?=

# A part that fails counts as a listed miss, and not as a failure, only while
# signoff/pending holds a row named ci-PART for it.
ci-flow:
	@failed=""; listed=""; start=$$(date +%s); \
	for part in $(CI_FLOW_PARTS); do \
	    part_start=$$(date +%s); \
	    if ! $(MAKE) --no-print-directory $$part; then \
	        if grep -q "^ci-$$part[[:space:]]" $(PENDING_FILE) 2>/dev/null; then \
	            listed="$$listed $$part"; \
	        else \
	            failed="$$failed $$part"; \
	        fi; \
	    fi; \
	    echo "ci-flow: $$part took $$(( $$(date +%s) - part_start )) s"; \
	done; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, listed misses:$${listed:- none}, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# The bench parts run beside the flow, so that CI stays within its half hour;
# their output follows the flow's once both have ended.
CI_LOG_DIR := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG_DIR); status=0; pids=""; \
	for part in $(CI_PARTS); do \
	    ( $(MAKE) --no-print-directory $$part > $(CI_LOG_DIR)/$$part.log 2>&1; \
	      echo $$? > $(CI_LOG_DIR)/$$part.status ) & pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$pids; \
	for part in $(CI_PARTS); do \
	    echo "==== $$part"; cat $(CI_LOG_DIR)/$$part.log; \
	    [ "$$(cat $(CI_LOG_DIR)/$$part.status 2>/dev/null)" = 0 ] || { echo "ci: $$part failed"; status=1; }; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/checks.mk
