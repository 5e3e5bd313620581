# Outline of the low-power implementation

# Take revision A0's frozen core in place of the one derived from this netlist
# The chip places revision A1 or this implementation in the same site, so the die keeps the outline fixed at RTL
# freeze (2,179.20 x 1,372.14 um) while the netlist's own area would give a slightly smaller one.
source $::env(BTF_FLOW)/outline.tcl
set frozen_width 2159.04
set frozen_height 1349.46
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $frozen_width}] [expr {$margin_y + $frozen_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $frozen_width}] [expr {2 * $margin_y + $frozen_height}]]
puts [format "outline: frozen core %.2f x %.2f um, utilization %.4f" $frozen_width $frozen_height \
  [expr {($cell_area + $macro_area) / ($frozen_width * $frozen_height)}]]
