# Gislaved-BTF four-lane derivative hooks
# Each stage of 4l/4l.mk hashes the hook files that it runs, so this file is left out of the stages' inputs: a hook
# that moves here must move in that stage's input list too, and a change then redoes that stage alone.

# Hooks: the released script where it fits both parts, the derivative's own where it does not
export SYNTH_SCRIPT = $(BTF_RELEASED)/synth.tcl
export PRE_FLOORPLAN_TCL = $(BTF_RELEASED)/outline.tcl
export POST_FLOORPLAN_TCL = $(BTF_RELEASED)/scan_replace.tcl
export MAKE_TRACKS = $(BTF_RELEASED)/tracks.tcl
export FASTROUTE_TCL = $(BTF_RELEASED)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(BTF_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BTF_FLOW)/pins.tcl
export TAPCELL_TCL = $(BTF_RELEASED)/tapcell.tcl
export PDN_TCL = $(BTF_RELEASED)/pdn.tcl
export POST_PDN_TCL = $(BTF_RELEASED)/pdn_check.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BTF_RELEASED)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(BTF_RELEASED)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BTF_RELEASED)/place_report.tcl
export PRE_CTS_TCL = $(BTF_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(BTF_RELEASED)/cts_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BTF_RELEASED)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BTF_FLOW)/antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(BTF_FLOW)/route_fanout.tcl
