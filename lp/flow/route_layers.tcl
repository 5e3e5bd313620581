# Global route settings of the low-power implementation

source $::env(BTF_FLOW)/route_layers.tcl

# Free the delay cells that synthesis mapped in logic
# The floorplan holds the nets of every delay cell for the SRAM wrappers' hold delays, and the tree stage holds the
# cells instead. This netlist also has a delay cell that ABC mapped in the logic, with no name of its own, and the
# repair after global routing must be free to buffer its input net. The tree's own delay stages keep their hold.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dlygate4sd* [[$inst getMaster] getName]] && [$inst isDoNotTouch] &&
      [regexp {^_[0-9]+_$} [$inst getName]]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "route_layers: $freed delay cells of the logic freed for repair"
