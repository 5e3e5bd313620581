# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(BTF_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BTF_FLOW)/antennas.tcl
# Split the nets that the router's antenna diodes take over the fanout limit
export POST_DETAIL_ROUTE_TCL = $(BTF_FLOW)/route_fanout.tcl

# Plain fill cells only
# IHP's decap cells break M1.b next to some neighbours.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
