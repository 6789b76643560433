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
# latches, and every clock gate but the one it infers and the one that the RTL
# instantiates.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* \
                  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx5* ICGx6* ICGx8* ICGx4DC* \
                  ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL

# A gate's clock pin (2.06 fF) loads the tree as much as four or five flop
# clock pins (0.45 fF), so a group of fewer than eight bits keeps its
# multiplexer. A group of up to 32 bits gets one gate, which the ICGx4 drives
# without a buffer behind it.
SYNTH_CLOCK_GATE          := ICGx4_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS := 8
SYNTH_CLOCK_GATE_MAX_BITS := 32
SYNTH_EFFORT              := medium

SYNTH_SETTINGS = $(SYNTH_TOOL_VERSION) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) \
                 $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_CLOCK_GATE_MAX_BITS) $(SYNTH_EFFORT)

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
	SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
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

# The slow corner's SDF is read for its maximum delays, the fast corner's
# for its minimum ones.
SIM_SDF_DELAY_SS := max
SIM_SDF_DELAY_FF := min

# The SRAM models have no specify block, so the macros take the SDF's delays
# and checks at their pins.
SIM_SDF_MACROS = $(subst $(eval) ,$(comma),$(strip $(MACROS)))
comma := ,

# run_timed_simulation TOPS FILE_LIST LOG PLUSARGS SDF SCOPE CORNER: the same
# with the layout's delays from SDF annotated on the instance SCOPE, and the
# cells' specify blocks on. A timing-check violation turns the flop's output
# unknown, and every violation, at the macros' pins too, is listed in the
# file that timing_violation_file names.
define run_timed_simulation
	$(SIM_TOOL) sim -f $(2) $(foreach top,$(1),--top $(top)) --threads $(SIM_THREADS) \
	    -sdf $(SIM_SDF_DELAY_$(7)):$(6)=$(5) -sdf_macro $(SIM_SDF_MACROS) \
	    -tchk_xgen -tchk_report $(call timing_violation_file,$(3)) $(4) > $(3) 2>&1
endef

# timing_violations LOG: the number of violations of a timed run, for the
# shell; the list has one heading line and a line for each violation
timing_violation_file = $(basename $(1)).violations
timing_violations     = $$(( $$(wc -l < $(call timing_violation_file,$(1))) - 1 ))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Kept apart, so that a change of the proof's job does not count as a new
# input of synthesis.
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Patch synthesis
# ----------------------------------------------------------------------------

# run_patch_synthesis DIR CELLS: maps DIR/patch.v onto the library cells
# CELLS and writes DIR/patch_mapped.v
define run_patch_synthesis
	PATCH_OUT_DIR=$(1) PATCH_RTL=$(1)/patch.v PATCH_CELLS="$(2)" PATCH_LIBERTY="$(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(LIBERTY_SS))" \
	    $(SYNTH_TOOL) tools/patch_synth.tcl > $(1)/patch_synth.log 2>&1 || { grep -m 10 ERROR $(1)/patch_synth.log; exit 1; }
endef
