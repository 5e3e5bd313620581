# Synthesis settings

export SYNTH_SCRIPT = $(BTF_FLOW)/synth.tcl

# Read the RTL with slang, whose SystemVerilog support covers the RTL's functions
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS =
export YOSYS_FLAGS = -v 3 -m slang
export BTF_UNIT_MODULES = btf_lane btf_drain btf_seq btf_axi btf_drift btf_phase btf_exc btf_input btf_delay
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_MEMORY_MAX_BITS = 8192

