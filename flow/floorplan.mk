# Floorplan settings

export BTF_UTILIZATION = 0.54
export BTF_ASPECT = 1.6
export BTF_CORE_MARGIN = 10.08
# Core fixed at RTL freeze (release 1.1), the chip's site of revisions A0 and A1
export BTF_FROZEN_CORE = 2159.04 1349.46
export PRE_FLOORPLAN_TCL = $(BTF_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(BTF_FLOW)/scan_replace.tcl
export MAKE_TRACKS = $(BTF_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BTF_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# Macros, keep-outs and pins
export BTF_SRAM_GAP = 20
export BTF_SRAM_HALO = 2
export BTF_PIN_END_KEEPOUT = 20
export MACRO_PLACEMENT_TCL = $(BTF_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BTF_FLOW)/pins.tcl
export TAPCELL_TCL = $(BTF_FLOW)/tapcell.tcl

# Power grid
export PDN_TCL = $(BTF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BTF_FLOW)/pdn_check.tcl

# Routing layers, signals on Metal1 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
