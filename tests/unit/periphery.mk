# ----------------------------------------------------------------------------
# periphery.mk
# Periphery unit tests in Verilator
# ----------------------------------------------------------------------------

ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD      ?= $(ROOT)/build/rtl_periphery/unit
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow
CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

SRAM_MODELS := $(wildcard $(ROOT)/tb/sram_models/*.v)
WRAPPERS    := $(ROOT)/rtl/tfoe_sram.sv $(ROOT)/rtl/tfoe_clock_gate.sv \
               $(ROOT)/rtl/tfoe_synchronizer.sv $(ROOT)/rtl/tfoe_reset_synchronizer.sv

TESTS := periphery_sram

# ----------------------------------------------------------------------------
# Sources per test
# ----------------------------------------------------------------------------

periphery_sram_SOURCES := $(WRAPPERS) $(SRAM_MODELS)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS): %: $(CELL_MODEL)
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@ --top-module $@_tb \
	    $(ROOT)/tests/unit/$@_tb.sv $($@_SOURCES) $(CELL_MODEL) $($@_FLAGS)
	$(BUILD)/$@/V$@_tb
