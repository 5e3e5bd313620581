# SRAM placement of the four-lane derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set gap $::env(BTF_SRAM_GAP)
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the SRAMs by name
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map [list \\ {} $::env(BTF_PREFIX) {}] [$inst getName]]
  if {![regexp {^u_lane\[(\d+)\]\.u_core\.u_sram_([iq])\.u_macro$} $name -> lane side]} {
    error "macros: unexpected macro $name"
  }
  dict set srams $lane $side $inst
}
set lanes [dict size $srams]
if {$lanes != 4} {
  error "macros: found SRAMs of $lanes lanes, expected 4"
}
set sram_master [[dict get $srams 0 i] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Columns at the right edge, Q outside and I inside
# The gap at the right edge carries the drain control down to channel B, because the SRAMs block Metal1 to Metal4.
set x_q [expr {$core_x0 + floor(($core_x1 - $gap - $sram_width - $core_x0) / $site) * $site}]
set x_i [expr {$core_x0 + floor(($x_q - $gap - $sram_width - $core_x0) / $site) * $site}]

# Rows from the top: lane 0 pins down, channel A, lane 1 pins up, lane 2 pins down, channel B, lane 3 pins up
# Each channel takes the pins of the lane above it and of the lane below it, so lanes 1 and 2 stand back to back,
# their top edges facing across a gap of two SRAM halos. Each SRAM's NWell reaches its top edge and its Metal2 comes
# within 0.03 um of it, so two top edges that touch break the kit's NWell space (NW.b, 0.62 um) and Metal2 space
# (M2.b, 0.21 um) all along the edge. The halos also keep the rows out of the gap.
set stack_gap [expr {2 * $::env(BTF_SRAM_HALO)}]
set channel [expr {($core_y1 - $core_y0 - $lanes * $sram_height - $stack_gap) / 2}]
set rows [dict create \
  0 [list [expr {$core_y1 - $sram_height}] R0] \
  1 [list [expr {$core_y1 - 2 * $sram_height - $channel}] MX] \
  2 [list [expr {$core_y1 - 3 * $sram_height - $channel - $stack_gap}] R0] \
  3 [list $core_y0 MX]]

dict for {lane sides} $srams {
  lassign [dict get $rows $lane] y orient
  set y [expr {round($y * 200) / 200.0}]
  foreach side {i q} x [list $x_i $x_q] {
    set inst [dict get $sides $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: lane %d %s at (%.2f, %.2f) %s" $lane $side $x $y $orient]
  }
}

# Check that the SRAMs lie inside the core and at least the stack gap apart (less 0.01 um for the grid rounding)
set min_space [expr {round(($stack_gap - 0.01) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    set space_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set space_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    if {max($space_x, $space_y) < $min_space} {
      error [format "macros: [$inst getName] lies %.3f um from another SRAM, %.3f um needed" \
        [expr {max($space_x, $space_y) / double($dbu)}] $stack_gap]
    }
  }
  lappend boxes $box
}

# Keep logic out of the gaps at the ends of each pin edge
# The placer otherwise fills the gaps beside the SRAMs, and the channel mouths overflow in global routing.
set keepout $::env(BTF_PIN_END_KEEPOUT)
set blockages 0
dict for {lane sides} $srams {
  lassign [dict get $rows $lane] y orient
  if {$orient eq "R0"} {
    set y_low [expr {$y - $keepout}]
    set y_high [expr {$y + $sram_height}]
  } else {
    set y_low $y
    set y_high [expr {$y + $sram_height + $keepout}]
  }
  foreach side {i q} {
    set box [[dict get $sides $side] getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    foreach {left right} [list [expr {$x0 - $keepout}] $x0 $x1 [expr {min($x1 + $keepout, $core_x1)}]] {
      create_blockage -region [list $left $y_low $right $y_high] -soft
      incr blockages
    }
  }
}
puts "macros: $blockages soft blockages at the SRAM pin-edge ends"
