# Gislaved-BTF low-power implementation flow settings
# The released settings and hooks of flow/ are used unchanged, and $BTF_FLOW points there. Only the clock trunk hook is
# the implementation's own, since it sets the tree builder's cells.

export BTF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BTF_FLOW := $(BTF_ROOT)/flow
export BTF_SCRIPTS := $(BTF_ROOT)/scripts/flow
BTF_LP_FLOW := $(BTF_ROOT)/lp/flow

# Design
export DESIGN_NAME = btf
export DESIGN_NICKNAME = btf
export PLATFORM = ihp-sg13g2
BTF_RTL ?= $(BTF_ROOT)/build/lp/rtl
export VERILOG_FILES = $(sort $(wildcard $(BTF_RTL)/*.sv))
export SDC_FILE = $(BTF_ROOT)/constraints/btf_flow.sdc
export BTF_SDC = $(SDC_FILE)

# SRAM views from the PDK
BTF_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
BTF_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(BTF_SRAM_VIEWS)/lef/$(BTF_SRAM).lef
export ADDITIONAL_GDS = $(BTF_SRAM_VIEWS)/gds/$(BTF_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(BTF_SRAM_VIEWS)/lib/$(BTF_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(BTF_SRAM_VIEWS)/lib/$(BTF_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(BTF_SRAM_VIEWS)/lib/$(BTF_SRAM)_typ_1p20V_25C.lib

# Corners, slow for setup and fast for hold
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept out of mapping and repair, as released
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# Released settings by stage
include $(BTF_FLOW)/synth.mk
include $(BTF_FLOW)/floorplan.mk
include $(BTF_FLOW)/place.mk
include $(BTF_FLOW)/cts.mk
include $(BTF_FLOW)/route.mk

# Clock trunk and the tree builder's cells
export PRE_CTS_TCL = $(BTF_LP_FLOW)/clock_trunk.tcl

# Window of the balance after global routing, below the latest clk sink at slow
# Wider than the released 0.38 ns: with buf_4 leaves every sink the balance lifts is lifted to a floor that follows the
# latest sink, and those lifts put the mean arrival about 0.04 ns later at sign-off (run lp-6), where the chip allows
# 0.10 ns against revision A1. The skew at sign-off was 0.03 ns over the ECO's window, so 0.48 ns keeps it near 0.51 ns
# against the specification's 0.6 ns.
export BTF_CLOCK_WINDOW = 0.48
