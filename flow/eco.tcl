# ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Round 1 starts from the routed block, round 2 from round 1's database in a session of its own
# repair_timing crashed (signal 11) in the session that had run extract_parasitics, so each round reads its parasitics from a SPEF.
set origin $::env(BTF_ECO_SOURCE)
set round $::env(BTF_ECO_ROUND)
if {$round == 1} {
  read_db $origin/6_final.odb
} else {
  read_db $::env(RESULTS_DIR)/eco_round1.odb
}
read_sdc $origin/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(BTF_FLOW)/port_buffers.tcl
source $::env(BTF_FLOW)/eco_clock.tcl

# Read parasitics at each corner's RC
# The flow extracts at nominal RC, while sign-off times the slow corner with 1.12 times the capacitance and the fast one with 0.88, so the ECO reads copies scaled the same way and repairs what sign-off will see.
proc read_corner_parasitics {spef tag} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $spef]
    set copy_path $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    set copy [open $copy_path w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {!$scaled && [string match {[*]C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "eco: unexpected capacitance unit '$line' in $spef"
        }
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $copy $line
    }
    close $source
    close $copy
    if {!$scaled} {
      error "eco: no capacitance unit in $spef"
    }
    read_spef -corner $corner $copy_path
  }
}

# Stop unless every net with a load has parasitics
# A driver with no annotation at all is allowed only on a net with no load (the tree's dummy loads, unused SRAM outputs and
# unused port bits). A partly annotated driver is a net the SPEF reader could not follow, as when a net shares its name
# with an instance, and the ECO would repair it blind. Both corners read copies of one SPEF, so one report covers both.
proc require_parasitics {tag} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set unannotated 0
  set partial 0
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial $count
      if {$count > 0} {
        lappend missing "$count partly annotated drivers"
      }
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing "[get_full_name $net] (driver $name)"
      }
    } elseif {$line ne "" && ![string match "  *" $line] && $section eq ""} {
      error "eco: unexpected line in the annotation report: $line"
    }
  }
  if {$section eq ""} {
    error "eco: the annotation report has no count"
  }
  puts "eco: $tag parasitics, $unannotated drivers without any (nets with no load allowed), $partial partly"
  if {[llength $missing] > 0} {
    error "eco: $tag parasitics miss [llength $missing] nets, for example [lrange $missing 0 4]"
  }
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup WNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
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

# Repair slew, capacitance, fanout, setup and hold at both corners
proc repair_corners {round} {
  repair_design -verbose -slew_margin 5 -cap_margin 5
  repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -verbose
  report_corners "round $round, after repair"

  # Delay the hold endpoints that repair left
  # repair_timing can leave a few hold endpoints in a round, so each one with setup slack to spare gets a delay cell ahead of it.
  set delayed 0
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack] {
    set pin [$path_end pin]
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
    if {[llength $setup] == 0 || [sta::time_sta_ui [[lindex $setup 0] slack]] < 1.0} {
      puts "eco: hold at [get_full_name $pin] left, too little setup slack"
      continue
    }
    incr delayed
    if {[catch {insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold_${round}_$delayed \
      -net_name eco_hold_net_${round}_$delayed} message]} {
      puts "eco: hold at [get_full_name $pin] left, no delay cell could be inserted: $message"
      incr delayed -1
      continue
    }
    puts "eco: delay cell ahead of [get_full_name $pin]"
  }
  puts "eco: round $round, $delayed hold endpoints delayed"
}

# Legalize the changed cells and reroute every net that the edits touched
proc reroute {before connections_before round} {
  set block [ord::get_db_block]
  set changed [changed_cells $before]
  puts "eco: round $round, [llength $changed] cells new or changed"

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
    puts "eco: round $round, no cell changed, so the routing is kept as it is"
    return
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [llength $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

  # Repair the antennas of the rerouted nets until none is left
  # Each round reroutes the repaired nets, which can break the rule on a neighbour again.
  for {set pass 1} {$pass <= 5 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  }
}

if {$round == 1} {
  # Round 1 on the flow's parasitics
  read_corner_parasitics $origin/6_final.spef flow
  require_parasitics flow
  report_corners start
  set before [cell_states]
  set connections_before [net_signatures]
  remove_fillers
  global_route -start_incremental

  # Buffer the ports that have none
  set buffered [btf_buffer_ports * sg13g2_buf_2 eco_port]
  puts "eco: [llength $buffered] ports buffered: $buffered"

  # Put diodes beside the gates that the strict antenna deck reports
  # The deck gives the gate's shape, not its net. Inside a standard cell every driven input gets a diode, and inside an SRAM every driven input pin within 3 um of the gate's column does, since the pins stand in a row along its edge.
  proc add_diode {iterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode [odb::dbInst_create $block $master $name]
    foreach diode_iterm [$diode getITerms] {
      if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
        $diode_iterm connect [$iterm getNet]
      }
    }
    lassign [$iterm getAvgXY] found x y
    set core [$block getCoreArea]
    $diode setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $diode setPlacementStatus PLACED
  }
  set dbu [$block getDbUnitsPerMicron]
  set table [open $::env(BTF_ECO_ANTENNA)]
  set diodes 0
  while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[llength [split $line \t]] != 6} {
      error "eco: unreadable antenna item '$line'"
    }
    lassign [split $line \t] category x_min y_min x_max y_max ratio
    set x [expr {round(($x_min + $x_max) / 2 * $dbu)}]
    set y [expr {round(($y_min + $y_max) / 2 * $dbu)}]
    set owner ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] &&
        ![string match *fill* [[$inst getMaster] getName]]} {
        set owner $inst
        break
      }
    }
    if {$owner eq ""} {
      error "eco: no cell holds the antenna item at ($x_min, $y_min)"
    }
    set column [expr {3 * $dbu}]
    foreach iterm [$owner getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists has_diode($net)]} {
        continue
      }
      # A net driven from a port counts as driven: the chip's driver is outside the block (run spares-1 left an
      # input of a port's first cell over the limit when only cell drivers counted)
      set driven [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
          set driven 1
        }
      }
      set pin [$iterm getBBox]
      if {!$driven || ([[$owner getMaster] isBlock] && ($x < [$pin xMin] - $column || $x > [$pin xMax] + $column))} {
        continue
      }
      set has_diode($net) 1
      incr diodes
      add_diode $iterm eco_diode_$diodes
      puts "eco: diode at [$owner getName]/[[$iterm getMTerm] getName] for $category (ratio $ratio)"
    }
  }
  close $table
  puts "eco: $diodes antenna diodes added"

  eco_balance_clock 1
  repair_corners 1
  reroute $before $connections_before 1

  # Extract the rerouted block for round 2
  # Round 1 timed its new nets without wires, so a weak buffer on a long net only shows once it is routed and extracted. The database is written first, because the router read non-orthogonal wires (DRT-1010) from one written after the extraction.
  write_db $::env(RESULTS_DIR)/eco_round1.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_round1.spef
  exit
}

# Round 2 on the parasitics extracted after round 1
read_corner_parasitics $::env(RESULTS_DIR)/eco_round1.spef extracted
require_parasitics extracted
report_corners "round 2 start"
set before [cell_states]
set connections_before [net_signatures]
global_route -start_incremental
eco_balance_clock 2
repair_corners 2
reroute $before $connections_before 2
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Report what the classes that the ECO repairs still show
# Diodes from the antenna repair count as loads.
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    puts "eco: [$net getName] has $loads loads"
    incr over
  }
}
set unbuffered 0
foreach bterm [$block getBTerms] {
  incr unbuffered [btf_port_unbuffered $bterm]
}
puts "eco: left after routing, $over nets over 8 loads and $unbuffered ports without a buffer"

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
