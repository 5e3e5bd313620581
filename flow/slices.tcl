# Bit-slice placement

# Compute a site for every sliced and drain register from the SRAM pins and drain ports
set sites $::env(OBJECTS_DIR)/slice_sites.tsv
exec openroad -python -exit $::env(BTF_SCRIPTS)/slices.py sites $::env(RESULTS_DIR)/2_floorplan.odb $sites >@ stdout 2>@ stderr

# Fix the registers at their sites
# They stay fixed through detailed placement, which otherwise shifts them by up to 19 um to make room for repair buffers.
set block [ord::get_db_block]
set file [open $sites]
gets $file
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slices: no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr count
}
close $file
puts "slices: $count registers fixed at their sites"
