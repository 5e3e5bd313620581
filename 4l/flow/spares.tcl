# Spare cells of the four-lane derivative
# The set is in 4l/flow/spares.tsv, derived in the floorplan document (Spare cells). Each region's spares sit in a cluster
# at the centroid of the region's own cells, found by query, and detailed placement legalizes them around it, clear of
# the fixed slice registers and the SRAM halos. Spare flops are made before the scan stitching and the tree, so that
# they join their region's chain and get their clock from the tree like any register: D tied low, Q to the next scan
# flop only, clocked and reset in the region's domain, and free of dont_touch (it would stop the tree builder,
# ODB-0370). Spare gates are made after the stitching, with every input tied low through tie cells, outputs open and
# dont_touch set on them and their tie cells. Every spare is named spare_<region>_<kind>_<n>, so that an ECO finds
# it by query.

# Rows of the spare table, each a list of region, kind, cell and count
proc btf_spare_rows {} {
  set handle [open $::env(BTF_FLOW)/spares.tsv]
  set rows {}
  set header 0
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header} {
      if {$fields ne {region kind cell count}} {
        error "spares: unexpected header '$line' in spares.tsv"
      }
      set header 1
      continue
    }
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 3]]} {
      error "spares: line '$line' of spares.tsv is not parsed"
    }
    lappend rows $fields
  }
  close $handle
  if {[llength $rows] == 0} {
    error "spares: spares.tsv holds no spare"
  }
  return $rows
}

# Region of an instance from its name and place, or "" for none
proc btf_spare_region {name y lane_split} {
  set name [string map [list \\ "" $::env(BTF_PREFIX) ""] $name]
  foreach lane {0 1 2 3} {
    if {[string first "u_lane\[$lane\].u_core." $name] == 0} {
      return lane$lane
    }
  }
  if {[string first "u_drain." $name] == 0} {
    return [expr {$y > $lane_split ? "drain_a" : "drain_b"}]
  }
  if {[string first "u_drift." $name] == 0 || [string first "u_lane_front\[" $name] == 0} {
    return front
  }
  if {[string first "u_seq." $name] == 0} {
    return seq
  }
  if {[string first "u_axi." $name] == 0} {
    return bus
  }
  return ""
}

# Anchor, clock and reset of each region, by query on the placed block
proc btf_spare_regions {} {
  set block [ord::get_db_block]
  # The lanes' split is the top of the second-lowest SRAM row (lane 2), as the clock trunk has it
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  if {[llength $rows] != 4} {
    error "spares: [llength $rows] SRAM rows found, 4 expected"
  }
  set lane_split [lindex $rows 1 1]
  set regions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    lassign [$inst getLocation] x y
    set region [btf_spare_region [$inst getName] $y $lane_split]
    if {$region eq ""} {
      continue
    }
    dict update regions $region entry {
      if {![info exists entry]} {
        set entry [dict create count 0 sum_x 0 sum_y 0]
      }
      dict incr entry count
      dict set entry sum_x [expr {[dict get $entry sum_x] + $x}]
      dict set entry sum_y [expr {[dict get $entry sum_y] + $y}]
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset ne "NULL"} {
          dict incr entry reset,[$reset getName]
        }
      }
    }
  }
  set result {}
  dict for {region entry} $regions {
    set count [dict get $entry count]
    set best ""
    set most 0
    dict for {key value} $entry {
      if {[string match reset,* $key] && $value > $most} {
        set best [string range $key 6 end]
        set most $value
      }
    }
    if {$best eq ""} {
      error "spares: region $region has no register with a reset"
    }
    set clock [expr {$region eq "bus" ? "axi_aclk" : "clk"}]
    dict set result $region [list [expr {[dict get $entry sum_x] / $count}] [expr {[dict get $entry sum_y] / $count}] \
      $clock [$block findNet $best]]
  }
  return $result
}

# A tie-low net with room for another load in a region, made on demand, eight loads to a tie cell
proc btf_spare_tie {region anchor} {
  global btf_spare_ties btf_spare_placed
  set block [ord::get_db_block]
  if {[info exists btf_spare_ties($region)]} {
    lassign $btf_spare_ties($region) net loads
    if {$loads < 8} {
      set btf_spare_ties($region) [list $net [expr {$loads + 1}]]
      return $net
    }
  }
  set number [incr ::btf_spare_tie_count($region)]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "spare_${region}_tie_$number"]
  set net [odb::dbNet_create $block "spare_${region}_tie_${number}_lo"]
  [$tie findITerm L_LO] connect $net
  btf_spare_place $tie $region $anchor
  $tie setDoNotTouch 1
  set btf_spare_ties($region) [list $net 1]
  return $net
}

# Put a spare at the next place of its region's cluster, 12 to a row
proc btf_spare_place {inst region anchor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {[incr ::btf_spare_slot($region)] - 1}]
  lassign $anchor x y
  set core [$block getCoreArea]
  set x [expr {round($x + (($index % 12) - 6) * 6.0 * $dbu)}]
  set y [expr {round($y + (($index / 12) - 3) * 3.78 * $dbu)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Spare flops, before the stitching and the tree
proc btf_spare_flops {} {
  set block [ord::get_db_block]
  set regions [btf_spare_regions]
  set made 0
  foreach row [btf_spare_rows] {
    lassign $row region kind cell count
    if {$kind ne "dff"} {
      continue
    }
    if {![dict exists $regions $region]} {
      error "spares: region $region of spares.tsv has no cells"
    }
    lassign [dict get $regions $region] x y clock reset
    set clock_net [[$block findBTerm $clock] getNet]
    set master [[ord::get_db] findMaster $cell]
    for {set n 1} {$n <= $count} {incr n} {
      set flop [odb::dbInst_create $block $master "spare_${region}_${kind}_$n"]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm RESET_B] connect $reset
      [$flop findITerm D] connect [btf_spare_tie $region [list $x $y]]
      btf_spare_place $flop $region [list $x $y]
      incr made
    }
  }
  puts "spares: $made spare flops made"
  return $regions
}

# Spare gates, after the stitching
proc btf_spare_gates {regions} {
  set block [ord::get_db_block]
  set made 0
  foreach row [btf_spare_rows] {
    lassign $row region kind cell count
    if {$kind eq "dff"} {
      continue
    }
    lassign [dict get $regions $region] x y
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set n 1} {$n <= $count} {incr n} {
      set gate [odb::dbInst_create $block $master "spare_${region}_${kind}_$n"]
      foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect [btf_spare_tie $region [list $x $y]]
        }
      }
      btf_spare_place $gate $region [list $x $y]
      $gate setDoNotTouch 1
      incr made
    }
  }
  # Hold the tie nets once every load is on them, since a dont_touch net takes no new load
  set held 0
  foreach net [$block getNets] {
    if {[string match spare_*_tie_*_lo [$net getName]]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  global_connect
  puts "spares: $made spare gates made, $held tie nets held"
}
