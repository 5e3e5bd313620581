# ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set origin $::env(BTF_ECO_SOURCE)
read_db $origin/6_final.odb
read_sdc $origin/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the routed database's own parasitics for both corners
# They come from the flow's nominal extraction, which is why the repair below keeps margins.
read_spef $origin/6_final.spef

# Report the start
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco: start, %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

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

# Record every cell and net before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections_before [net_signatures]
remove_fillers
global_route -start_incremental

# Apply the named fixes
# Each row is a kind, a pin, port or instance, and a cell. A hold fix puts the cell ahead of the pin, a size fix swaps the instance's cell, a fanout fix puts the loads of the pin's net behind buffers of the cell, eight each, and a port fix puts the cell between an input port and its logic, or between an output port and its driver, and a diode fix joins the cell to a pin's net beside the pin.
set fixes [open $::env(BTF_FLOW)/eco_fixes.tsv]
set count 0
while {[gets $fixes line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] kind name cell
  incr count
  switch -- $kind {
    hold {
      set pin [get_pins $name]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    }
    size {
      replace_cell [get_cells $name] $cell
    }
    fanout {
      set driver [get_pins -quiet $name]
      if {[llength $driver] == 1} {
        set net [get_nets -of_objects $driver]
      } else {
        set net [get_nets [get_full_name [get_ports $name]]]
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set loads [lsort -command {apply {{first second} {
        lassign [[sta::sta_to_db_pin $first] getAvgXY] found x1 y1
        lassign [[sta::sta_to_db_pin $second] getAvgXY] found x2 y2
        expr {$x1 == $x2 ? $y1 - $y2 : $x1 - $x2}
      }}} $loads]
      for {set start 0} {$start < [llength $loads]} {incr start 8} {
        insert_buffer -buffer_cell $cell -load_pins [lrange $loads $start [expr {$start + 7}]] \
          -buffer_name eco_fanout_${count}_$start -net_name eco_fanout_net_${count}_$start
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port '$name'"
      }
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
          -buffer_name eco_port_$count -net_name eco_port_net_$count
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        # The driver keeps its net and its other loads; the new cell drives the port alone, from beside it.
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
          error "eco: no cell '$cell'"
        }
        set buffer [odb::dbInst_create $block $master eco_port_$count]
        # The port keeps its net's name where the two share one.
        if {[$net getName] eq $name} {
          $net rename eco_port_net_$count
          set port_net [odb::dbNet_create $block $name]
        } else {
          set port_net [odb::dbNet_create $block eco_port_net_$count]
        }
        $bterm disconnect
        $bterm connect $port_net
        foreach iterm [$buffer getITerms] {
          switch -- [[$iterm getMTerm] getSigType]/[[$iterm getMTerm] getIoType] {
            SIGNAL/INPUT { $iterm connect $net }
            SIGNAL/OUTPUT { $iterm connect $port_net }
          }
        }
        set core [$block getCoreArea]
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      } else {
        error "eco: port '$name' is neither an input nor an output"
      }
    }
    diode {
      # The diode goes beside the pin and joins the pin's net; legalization moves it to the nearest free site.
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "eco: no single pin '$name'"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set master [[ord::get_db] findMaster $cell]
      if {$net eq "NULL" || $master eq "NULL"} {
        error "eco: pin '$name' has no net, or there is no cell '$cell'"
      }
      set diode [odb::dbInst_create $block $master eco_diode_$count]
      foreach diode_iterm [$diode getITerms] {
        if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
          $diode_iterm connect $net
        }
      }
      lassign [$iterm getAvgXY] found x y
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
    default {
      error "eco: unknown fix '$kind' in eco_fixes.tsv"
    }
  }
  puts "eco: $kind $name $cell"
}
close $fixes

# Repair what the corners still show
# Sign-off times the slow corner with maximum RC and the fast one with minimum RC, while this SPEF is nominal, so setup is repaired to 0.2 ns and hold to 0.05 ns.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
if {[sta::worst_slack_scene $slow max] < 0.2 || [sta::worst_slack_scene $fast min] < 0.05} {
  repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.05 -verbose
}

# Find the new, resized and moved cells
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
set changed [changed_cells $before]
puts "eco: [llength $changed] cells new or changed"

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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Reroute the clock trunk too
# The router tears up trunk wires beside new cells, and a net with no new guide is left open, so every net with a non-default rule is routed afresh.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [info exists is_touched($net)]} {
    continue
  }
  set is_touched($net) 1
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

dict for {name pins} [net_signatures] {
  set net [$block findNet $name]
  if {[info exists is_touched($net)]} {
    continue
  }
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    set is_touched($net) 1
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {[llength $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  }
} else {
  puts "eco: no net changed, so the routing is kept as it is"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Rename nets that share a name with an instance
# The tree stage gave some delay stages and their output nets the same name, and a SPEF reader then takes a node of such a net for a pin of the instance.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# Fill and connect the supplies
# global_connect passes over dont_touch instances, and the trunk, its delay stages and the wrapper's delay cells are such, so the marks are lifted first. Nothing is repaired after this stage.
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect

# Write the ECO database for the final report and the GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
