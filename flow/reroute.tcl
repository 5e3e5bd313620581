# Reroute after edits on a routed block
# Shared by the ECO (flow/eco.tcl) and the split of nets over the fanout limit after detailed routing
# (flow/route_fanout.tcl).

# Connections of every signal net, to find the nets that an edit touched
# Repair can swap pins or move loads without changing any cell, so cells alone do not show every touched net.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the changed cells and reroute every net that the edits touched
# The caller has started an incremental global route; stage names the log lines and the congestion report, and
# route_args are the arguments of detailed_route.
proc reroute {before connections_before round stage route_args} {
  set block [ord::get_db_block]
  set changed [changed_cells $before]
  puts "$stage: round $round, [llength $changed] cells new or changed"

  # Legalize only the new and resized cells
  foreach inst $changed {
    set is_changed($inst) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_changed($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute the nets of every changed cell
  set touched {}
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists is_touched($net)]} {
        continue
      }
      set is_touched($net) 1
      lappend touched $net
    }
  }

  # Reroute the clock trunk too
  # The router tears up trunk wires beside new cells, and a net with no new guide is left open, so every net with a non-default rule is routed afresh.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![info exists is_touched($net)]} {
      set is_touched($net) 1
      lappend touched $net
    }
  }
  dict for {name pins} [net_signatures] {
    set net [$block findNet $name]
    if {![info exists is_touched($net)] &&
      (![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins)} {
      set is_touched($net) 1
      lappend touched $net
    }
  }
  if {[llength $changed] == 0} {
    global_route -end_incremental
    puts "$stage: round $round, no cell changed, so the routing is kept as it is"
    return
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: round $round, [llength $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_$round.rpt
  detailed_route {*}$route_args

  # Repair the antennas of the rerouted nets until none is left
  # Each round reroutes the repaired nets, which can break the rule on a neighbour again.
  for {set pass 1} {$pass <= 5 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

# Nets over a fanout limit, with antenna diodes counted as loads
# Clock nets are left out: the tree builder sizes them against the same limit.
proc nets_over_fanout {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over $net
    }
  }
  return $over
}
