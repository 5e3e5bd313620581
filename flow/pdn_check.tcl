# Power grid check

# Check that every supply pin of the SRAMs and rails reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/pdn_$net.rpt
}

# Check that nothing is drawn on TopMetal2
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        error "pdn: [$net getName] has a wire on TopMetal2"
      }
    }
  }
}
puts "pdn: grid checked, nothing on TopMetal2"

# The floorplan's last step: constant inputs share their tie cells
source [file join [file dirname [info script]] ties.tcl]
