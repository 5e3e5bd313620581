# Pin placement of the four-lane derivative

# Share the edges with the procs below, since the flow sources this file inside a proc
global unplaced die_x0 die_x1 die_y0 horizontal_pitch vertical_pitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ${name}_x0 [expr {[$box xMin] / double($dbu)}]
  set ${name}_y0 [expr {[$box yMin] / double($dbu)}]
  set ${name}_x1 [expr {[$box xMax] / double($dbu)}]
  set ${name}_y1 [expr {[$box yMax] / double($dbu)}]
}
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set horizontal_pitch 0.42
set vertical_pitch 0.48

# Find each lane's SRAM row
foreach inst [$block getInsts] {
  set name [string map [list \\ {} $::env(BTF_PREFIX) {}] [$inst getName]]
  if {[regexp {^u_lane\[(\d+)\]\.u_core\.u_sram_i\.u_macro$} $name -> lane]} {
    set box [$inst getBBox]
    set band_y0($lane) [expr {[$box yMin] / double($dbu)}]
    set band_y1($lane) [expr {[$box yMax] / double($dbu)}]
    set sram_x0 [expr {[$box xMin] / double($dbu)}]
  }
}

# Collect the signal ports
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set unplaced [string map {\\ {}} [$bterm getName]] 1
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Place one pin on the left, right or bottom edge
proc put {name edge position} {
  upvar #0 unplaced unplaced die_x0 die_x0 die_x1 die_x1 die_y0 die_y0 horizontal_pitch horizontal_pitch vertical_pitch vertical_pitch
  if {![dict exists $unplaced $name]} {
    error "pins: no port $name, or placed twice"
  }
  dict unset unplaced $name
  switch $edge {
    left {
      place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_x0 + 0.5}] [snap $position $horizontal_pitch]] -pin_size {1.0 0.2} -force_to_die_boundary
    }
    right {
      place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_x1 - 0.5}] [snap $position $horizontal_pitch]] -pin_size {1.0 0.2} -force_to_die_boundary
    }
    bottom {
      place_pin -pin_name $name -layer Metal2 -location [list [snap $position $vertical_pitch] [expr {$die_y0 + 0.5}]] -pin_size {0.2 1.0} -force_to_die_boundary
    }
  }
}

# Place the ports of a list evenly between two positions
proc spread {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    put $name $edge [expr {$from + $index * $step}]
    incr index
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc bus_width {name} {
  upvar #0 unplaced unplaced
  set width 0
  while {[dict exists $unplaced "$name\[$width\]"]} {
    incr width
  }
  return $width
}

# Clock entry at the lower-left corner
put clk left [expr {$core_y0 + 4.2}]
put rst_n left [expr {$core_y0 + 8.4}]
put axi_aclk bottom [expr {$core_x0 + 4.8}]
put axi_aresetn bottom [expr {$core_x0 + 9.6}]

# Samples and excitation at each lane's band
set lanes [array size band_y0]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [concat [bus adc_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] [bus exc_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
  spread $names left [expr {$band_y0($lane) + 20}] [expr {$band_y1($lane) - 20}]
}

# Beat controls between the two middle bands
set middle $band_y1(2)
spread {adc_valid adc_turn exc_valid} left [expr {$middle - 4.2}] [expr {$middle + 4.2}]

# Drain data in the middle of each channel, three bits per row, with the controls above channel A's bits
# The drain's output and skid registers are placed in the rows of their pins, so the pins follow the row grid.
set channels [list A $band_y0(0) $band_y1(1) 0 B $band_y0(2) $band_y1(3) 128]
foreach {channel top bottom first} $channels {
  set middle_row [expr {int((($top + $bottom) / 2 - $core_y0) / $row)}]
  set first_row [expr {$middle_row - 21}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set y [expr {$core_y0 + ($first_row + $bit / 3) * $row + $horizontal_pitch + ($bit % 3) * 3 * $horizontal_pitch}]
    put "drn_data\[[expr {$first + $bit}]\]" right $y
  }
  if {$channel eq "A"} {
    foreach name {drn_valid drn_last drn_ready} offset {44 45 46} {
      put $name right [expr {$core_y0 + ($first_row + $offset) * $row + $horizontal_pitch}]
    }
  }
}

# Scan ports at the left end of the bottom edge
set names [concat {scan_en scan_mode} [bus scan_in 0 7] [bus scan_out 0 7]]
spread $names bottom [expr {$core_x0 + 24}] [expr {$core_x0 + 24 + 4.8 * ([llength $names] - 1)}]

# Bus interface along the rest of the left region's bottom edge, channel by channel
set names {}
foreach channel {aw w b ar r} {
  foreach port [list ${channel}addr ${channel}prot ${channel}data ${channel}strb ${channel}resp ${channel}valid ${channel}ready] {
    set width [bus_width s_axi_$port]
    if {$width > 0} {
      set names [concat $names [bus s_axi_$port 0 [expr {$width - 1}]]]
    } elseif {[dict exists $unplaced s_axi_$port]} {
      lappend names s_axi_$port
    }
  }
}
set from [expr {$core_x0 + 24 + 4.8 * 19}]
set to [expr {min($from + 4.8 * ([llength $names] - 1), $sram_x0 - 40)}]
spread $names bottom $from $to

if {[dict size $unplaced] > 0} {
  error "pins: no place for [dict keys $unplaced]"
}
puts "pins: every signal port placed"
