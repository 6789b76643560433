# ----------------------------------------------------------------------------
# core.mk
# Core datapath unit tests in Verilator
# ----------------------------------------------------------------------------

ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD      ?= $(ROOT)/build/rtl_core/unit
THREADS    ?= 4
PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow
CELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL := $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

LANE_SOURCES := $(ROOT)/rtl/tfoe_lane.sv $(ROOT)/rtl/tfoe_complex_multiplier.sv \
                $(ROOT)/rtl/tfoe_clock_gate.sv $(CELL_MODEL)

# name: lanes, lane index, seed
LANE_TESTS := core_lane_4_0 core_lane_4_3 core_lane_2_0 core_lane_2_1

core_lane_4_0_SETTINGS := 4 0 1
core_lane_4_3_SETTINGS := 4 3 2
core_lane_2_0_SETTINGS := 2 0 6
core_lane_2_1_SETTINGS := 2 1 3

ANGLE_SOURCES := $(ROOT)/rtl/tfoe_angle_unit.sv $(ROOT)/rtl/tfoe_clock_gate.sv $(CELL_MODEL)

TOP_SOURCES := $(filter-out $(ROOT)/rtl/tfoe_clock_gate.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
               $(ROOT)/rtl/tfoe_clock_gate.sv $(wildcard $(ROOT)/tb/sram_models/*.v) $(CELL_MODEL) \
               $(CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

PORTS_TESTS := core_ports_2 core_ports_4

TESTS := $(LANE_TESTS) core_angle core_top $(PORTS_TESTS)

.PHONY: all $(TESTS)

all: $(TESTS)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(LANE_TESTS): %:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	set -- $($@_SETTINGS); \
	$(PYTHON) $(ROOT)/tests/unit/lane_vectors.py --lanes $$1 --lane $$2 --seed $$3 \
	    --out $(BUILD)/$@/vectors && \
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@/obj --top-module core_lane_tb \
	    -GNUM_LANES=$$1 -GLANE_INDEX=$$2 $(ROOT)/tests/unit/core_lane_tb.sv $(LANE_SOURCES) \
	    > $(BUILD)/$@/build.log 2>&1 || { tail -30 $(BUILD)/$@/build.log; exit 1; }
	$(BUILD)/$@/obj/Vcore_lane_tb +vectors=$(BUILD)/$@/vectors

# ----------------------------------------------------------------------------
# Angle unit
# ----------------------------------------------------------------------------

core_angle:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	$(PYTHON) $(ROOT)/tests/unit/angle_vectors.py --seed 4 --out $(BUILD)/$@/vectors
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@/obj --top-module core_angle_tb \
	    $(ROOT)/tests/unit/core_angle_tb.sv $(ANGLE_SOURCES) \
	    > $(BUILD)/$@/build.log 2>&1 || { tail -30 $(BUILD)/$@/build.log; exit 1; }
	$(BUILD)/$@/obj/Vcore_angle_tb +vectors=$(BUILD)/$@/vectors

# ----------------------------------------------------------------------------
# Corner-case users through the top
# ----------------------------------------------------------------------------

core_top:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	$(PYTHON) $(ROOT)/tests/unit/top_vectors.py --out $(BUILD)/$@/vectors
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@/obj --top-module core_top_tb \
	    $(ROOT)/tests/unit/core_top_tb.sv $(TOP_SOURCES) \
	    > $(BUILD)/$@/build.log 2>&1 || { tail -30 $(BUILD)/$@/build.log; exit 1; }
	$(BUILD)/$@/obj/Vcore_top_tb +vectors=$(BUILD)/$@/vectors

# ----------------------------------------------------------------------------
# Table hand-over after BIST, stream ports in reset, a second BIST start
# around the end of BIST and one-cycle core resets in test mode, through the top
# ----------------------------------------------------------------------------

$(PORTS_TESTS): core_ports_%:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@/obj --top-module core_ports_tb -GNUM_LANES=$* \
	    $(ROOT)/tests/unit/core_ports_tb.sv $(TOP_SOURCES) \
	    > $(BUILD)/$@/build.log 2>&1 || { tail -30 $(BUILD)/$@/build.log; exit 1; }
	$(BUILD)/$@/obj/Vcore_ports_tb
