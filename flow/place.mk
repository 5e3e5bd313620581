# Placement settings

export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BTF_FLOW)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(BTF_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BTF_FLOW)/place_report.tcl
