# Gislaved-BTF four-lane derivative: the released sram_diodes.tcl, unchanged
# The released hooks source their helpers from $BTF_FLOW, which is this folder in the derivative's flow.
source $::env(BTF_ROOT)/flow/sram_diodes.tcl
