# Gislaved-BTF four-lane derivative flow settings
# The released settings of flow/ are included unchanged. Hooks that fit both parts are the released files; the
# derivative's own hooks (SRAM and pin placement, slices, spares, clock trunk) are in this folder, and $BTF_FLOW
# points here, where the released helpers that the hooks source stand as one-line shims.

export BTF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BTF_RELEASED := $(BTF_ROOT)/flow
export BTF_FLOW := $(BTF_ROOT)/4l/flow
export BTF_SCRIPTS := $(BTF_ROOT)/4l/scripts

# Design
export DESIGN_NAME = btf_4l
export DESIGN_NICKNAME = btf_4l
export PLATFORM = ihp-sg13g2
BTF_RTL ?= $(BTF_ROOT)/build/4l/rtl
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
include $(BTF_RELEASED)/synth.mk
include $(BTF_RELEASED)/floorplan.mk
include $(BTF_RELEASED)/place.mk
include $(BTF_RELEASED)/cts.mk
include $(BTF_RELEASED)/route.mk

# Hooks of each stage
include $(BTF_FLOW)/hooks.mk

# Core fixed at the derivative's RTL freeze (release 1.3), die 2,475.84 x 1,557.36 um
export BTF_FROZEN_CORE = 2455.68 1534.68

# The block's own prefix: the derivative's top instantiates btf as u_btf, so every name inside starts with it
export BTF_PREFIX = u_btf.
