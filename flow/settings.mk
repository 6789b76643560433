# ----------------------------------------------------------------------------
# settings.mk
# Build settings of the estimator block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

TOP        := tfoe
NUM_LANES  ?= 2
RESETS     := rst_core_n rst_reg_n

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACROS       := fakeram7_256x256 fakeram_256x128 fakeram7_256x32

# Threshold flavours of the standard cells. The first gives the flops and
# clock gates.
FLAVOURS     := R L SL

# ----------------------------------------------------------------------------
# Machine
# ----------------------------------------------------------------------------

THREADS    ?= 8

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Registers whose next state an RTL change after the base layers alters: the
# compare points of the base layout that fail against this RTL. The base is
# the layout of this RTL, so no change is pending; release 1.3 patched
# u_angle_unit.zero_correlation and u_output.rpt_data[58].
PATCH_REGISTERS :=
