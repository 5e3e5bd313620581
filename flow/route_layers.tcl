# Clock routing layers

# Route every clock net on Metal4 and Metal5
# The global router takes one layer range for all clock nets, so the leaves go up with the trunk. Their pins are reached by via stacks, and Metal2 and Metal3 stay with the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source $::env(BTF_FLOW)/sram_diodes.tcl
