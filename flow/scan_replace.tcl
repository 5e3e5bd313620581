# Scan flop replacement

set block [ord::get_db_block]

# Replace every register by its scan twin
# scan_replace must run before the power grid is built, because it fails on IHP once the grid exists.
set before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_dfrbpq_1"} {
    incr before
  }
}
# Lift dont_touch from the hold delay cells' nets meanwhile, because scan_replace skips a register on such a net
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
set_dft_config -clock_mixing no_mix
scan_replace
foreach net $held {
  $net setDoNotTouch 1
}

# Check that no plain register is left
set after 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfrbpq_1"} {
    incr after
  } elseif {[string match sg13g2_dfrbp* $master]} {
    incr plain
  }
}
puts "scan: $before registers, $after scan flops after replacement, $plain plain registers left"
if {$after != $before || $plain != 0} {
  error "scan: replacement incomplete"
}
