# ----------------------------------------------------------------------------
# periphery.mk
# Periphery unit tests in Verilator
# ----------------------------------------------------------------------------

ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD      ?= $(ROOT)/build/rtl_periphery/unit
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow
CELL_DIR     := $(FLOW_HOME)/platforms/asap7
CELL_MODEL   := $(CELL_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                $(CELL_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(CELL_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                $(CELL_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CELL_LIBERTY := $(CELL_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                $(CELL_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
                $(CELL_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                $(CELL_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
                   --x-assign unique --x-initial unique
SEED            ?= 1
RUN_FLAGS       := +verilator+rand+reset+2 +verilator+seed+$(SEED)

SRAM_MODELS := $(wildcard $(ROOT)/tb/sram_models/*.v)
SRAM_NAMES  := $(basename $(notdir $(SRAM_MODELS)))
WRAPPERS    := $(ROOT)/rtl/tfoe_sram.sv $(ROOT)/rtl/tfoe_clock_gate.sv \
               $(ROOT)/rtl/tfoe_synchronizer.sv $(ROOT)/rtl/tfoe_reset_bypass.sv \
               $(ROOT)/rtl/tfoe_reset_synchronizer.sv $(ROOT)/rtl/tfoe_revision.sv

PERIPHERY   := $(WRAPPERS) $(addprefix $(ROOT)/rtl/tfoe_,snapshot_buffer.sv ingest.sv output.sv register_file.sv memory_bist.sv)

TESTS := periphery_sram periphery_snapshot periphery_snapshot_two_lanes periphery_ingest \
         periphery_output periphery_output_two_lanes periphery_register \
         periphery_bist periphery_bist_snapshot_fault periphery_bist_correlation_fault \
         periphery_bist_table_fault

# ----------------------------------------------------------------------------
# Sources per test
# ----------------------------------------------------------------------------

periphery_sram_SOURCES := $(WRAPPERS) $(SRAM_MODELS)

periphery_snapshot_SOURCES := $(WRAPPERS) $(SRAM_MODELS) $(ROOT)/rtl/tfoe_snapshot_buffer.sv

periphery_ingest_SOURCES := $(WRAPPERS) $(ROOT)/rtl/tfoe_ingest.sv

periphery_output_SOURCES := $(WRAPPERS) $(ROOT)/rtl/tfoe_output.sv

periphery_output_two_lanes_BENCH   := periphery_output
periphery_output_two_lanes_SOURCES := $(periphery_output_SOURCES)
periphery_output_two_lanes_FLAGS   := -GNUM_LANES=2

periphery_register_SOURCES := $(WRAPPERS) $(ROOT)/rtl/tfoe_register_file.sv

periphery_bist_SOURCES := $(WRAPPERS) $(SRAM_MODELS) $(ROOT)/rtl/tfoe_snapshot_buffer.sv \
                          $(ROOT)/rtl/tfoe_memory_bist.sv

periphery_bist_snapshot_fault_BENCH      := periphery_bist
periphery_bist_snapshot_fault_SOURCES    := $(periphery_bist_SOURCES)
periphery_bist_snapshot_fault_FLAGS      := -GFAULT=1
periphery_bist_correlation_fault_BENCH   := periphery_bist
periphery_bist_correlation_fault_SOURCES := $(periphery_bist_SOURCES)
periphery_bist_correlation_fault_FLAGS   := -GFAULT=2
periphery_bist_table_fault_BENCH         := periphery_bist
periphery_bist_table_fault_SOURCES       := $(periphery_bist_SOURCES)
periphery_bist_table_fault_FLAGS         := -GFAULT=3

periphery_snapshot_two_lanes_BENCH   := periphery_snapshot
periphery_snapshot_two_lanes_SOURCES := $(periphery_snapshot_SOURCES)
periphery_snapshot_two_lanes_FLAGS   := -GNUM_LANES=2

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS): %: $(CELL_MODEL)
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@ --top-module $(or $($@_BENCH),$@)_tb \
	    $(ROOT)/tests/unit/$(or $($@_BENCH),$@)_tb.sv $($@_SOURCES) $(CELL_MODEL) $($@_FLAGS)
	$(BUILD)/$@/V$(or $($@_BENCH),$@)_tb $(RUN_FLAGS)

# ----------------------------------------------------------------------------
# Lint of the periphery modules
# ----------------------------------------------------------------------------

LINT_TOPS := tfoe_snapshot_buffer:NUM_LANES=4 tfoe_snapshot_buffer:NUM_LANES=2 tfoe_ingest tfoe_output:NUM_LANES=4 tfoe_output:NUM_LANES=2 tfoe_register_file:NUM_LANES=4 tfoe_memory_bist

.PHONY: lint

# The cell library has warnings of its own, so only lines naming rtl/ count.
# The SRAM models take plusargs in an initial block, which synthesis cannot
# read, so they stand as black boxes, and the RTL assertions are skipped.
lint: $(CELL_MODEL) $(CELL_LIBERTY)
	mkdir -p $(BUILD)/lint
	status=0; \
	for entry in $(LINT_TOPS); do \
	    top=$${entry%%:*}; parameter=; \
	    case $$entry in *:*) parameter="-G$${entry#*:}";; esac; \
	    verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --Mdir $(BUILD)/lint \
	        --top-module $$top $$parameter $(PERIPHERY) $(SRAM_MODELS) $(CELL_MODEL) \
	        > $(BUILD)/lint/$$top.log 2>&1 || status=1; \
	    if grep -E '^%(Warning|Error)' $(BUILD)/lint/$$top.log | grep -q '/rtl/'; then \
	        grep -E '^%(Warning|Error)' $(BUILD)/lint/$$top.log | grep '/rtl/'; status=1; \
	    fi; \
	    yosys -q -l $(BUILD)/lint/$$top.yosys.log -p "read_liberty -lib $(CELL_LIBERTY); \
	        read_slang --ignore-assertions $(addprefix --blackboxed-module ,$(SRAM_NAMES)) \
	        --top $$top $$parameter $(PERIPHERY) $(SRAM_MODELS); \
	        hierarchy -check -top $$top" || status=1; \
	done; \
	exit $$status
