# ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Round 1 starts from the routed block, each later round from the round before's database in a session of its own
# repair_timing crashed (signal 11) in the session that had run extract_parasitics, so each round reads its parasitics from a SPEF.
# BTF_ECO_ROUNDS is the number of rounds, 2 unless a part sets more. A round's new nets have no parasitics until the next
# round's extraction, so only a round after it can judge their load; the last round fills the block.
set origin $::env(BTF_ECO_SOURCE)
set round $::env(BTF_ECO_ROUND)
set rounds [expr {[info exists ::env(BTF_ECO_ROUNDS)] ? $::env(BTF_ECO_ROUNDS) : 2}]
if {$rounds < 2 || $round < 1 || $round > $rounds} {
  error "eco: round $round of $rounds is not a round of this ECO"
}
if {$round == 1} {
  read_db $origin/6_final.odb
} else {
  read_db $::env(RESULTS_DIR)/eco_round[expr {$round - 1}].odb
}
read_sdc $origin/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(BTF_FLOW)/port_buffers.tcl
source $::env(BTF_FLOW)/eco_clock.tcl

# Parasitics at sign-off's scaling, and the slew and capacitance that they give (shared with flow/eco_verify.tcl)
source $::env(BTF_ROOT)/flow/eco_electrical.tcl

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup WNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Cell states, net signatures and the reroute of touched nets, shared with the route stage
source $::env(BTF_FLOW)/reroute.tcl
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]

# Upsize or buffer the drivers of the pins over their slew or capacitance limit on the annotated parasitics
# repair_design sizes a net on its own wire estimate, and there is none after routing (EST-0027): it counted the
# derivative's long lane_mode and lane_slot nets as repaired while they stayed at 300-311 fF against Liberty's 300 fF
# of an x1 buffer or register (run signoff-1.5), and in btf-lp's last round it reported a slew violation at an SRAM
# address pin, driven by an x1 buffer that its first round had added, and changed nothing (0.616 ns against 0.5952 at
# slow). This step reads slew and load from the annotated parasitics, which are scaled as sign-off's are. In the last
# round, each driver of a pin over its slew limit at slow or fast, and each driver over (100 - BTF_ECO_CAP_UPSIZE)% of
# its capacitance limit (the limit itself where a part does not set it), gets the next drive of its family that mapping
# may use, or, where there is none (the registers' larger sizes are kept out of mapping), a buffer beside its output
# that takes all its loads. In the rounds before, a round after them measures again on extracted wires, so the step
# runs there only for a part that sets BTF_ECO_CAP_UPSIZE, on capacitance at slow. A port or macro driver can't be
# changed here and is left to flow/eco_verify.tcl, which stops the ECO on it, as on any pin that the last round's
# changes put over a limit: a new net has no parasitics until the extraction after the round.
proc eco_electrical_step {round last} {
  set margin [expr {[info exists ::env(BTF_ECO_CAP_UPSIZE)] ? $::env(BTF_ECO_CAP_UPSIZE) : 0}]
  if {!$last && ![info exists ::env(BTF_ECO_CAP_UPSIZE)]} {
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set drivers {}
  foreach scene [expr {$last ? {slow fast} : {slow}}] {
    set rows [electrical_rows capacitance $scene]
    set over 0
    foreach row $rows {
      lassign $row name limit cap slack
      if {$cap > $limit * (100.0 - $margin) / 100.0} {
        incr over
        lappend drivers [list $name "[format %.1f [expr {$cap * 1000}]] fF of [format %.0f [expr {$limit * 1000}]] at $scene"]
      }
    }
    puts "eco: round $round, $over of [llength $rows] pins over [expr {100 - $margin}]% of their capacitance limit at $scene"
    if {!$last} {
      continue
    }
    set rows [electrical_rows slew $scene]
    set over 0
    foreach row $rows {
      lassign $row name limit slew slack
      if {$slew > $limit} {
        incr over
        lappend drivers [list $name "slew [format %.3f $slew] ns of [format %.4f $limit] at $scene"]
      }
    }
    puts "eco: round $round, $over of [llength $rows] pins over their slew limit at $scene"
  }
  set buffered 0
  foreach item $drivers {
    lassign $item name load
    set pin [report_pin $name]
    if {[llength $pin] != 1} {
      puts "eco: $name left at $load, no pin of that name"
      continue
    }
    set iterm [driving_iterm $pin]
    if {$iterm eq ""} {
      puts "eco: $name left at $load, no cell drives it"
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set driver "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[info exists done($inst)]} {
      puts "eco: $name at $load, its driver $driver changed already"
      continue
    }
    if {[$master isBlock] || [$inst isDoNotTouch]} {
      puts "eco: $name left at $load, driven by a macro or a held cell ($driver)"
      continue
    }
    set done($inst) 1
    set bigger ""
    if {[regexp {^(.+)_(\d+)$} [$master getName] -> family size]} {
      foreach next {2 4 8 16} {
        set candidate [$db findMaster ${family}_$next]
        if {$next > $size && $candidate ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$next] < 0} {
          set bigger $candidate
          break
        }
      }
    }
    if {$bigger ne ""} {
      $inst swapMaster $bigger
      puts "eco: $name at $load, driver $driver [$master getName] to [$bigger getName]"
      continue
    }
    incr buffered
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_cap_${round}_$buffered -net_name eco_cap_net_${round}_$buffered
    puts "eco: $name at $load, a buffer takes the loads of $driver"
  }
}

# Repair slew, capacitance, fanout, setup and hold at both corners
# BTF_ECO_CAP_MARGIN widens the capacitance margin for a part whose sign-off extraction reads more than this one.
proc repair_corners {round} {
  set cap_margin [expr {[info exists ::env(BTF_ECO_CAP_MARGIN)] ? $::env(BTF_ECO_CAP_MARGIN) : 5}]
  repair_design -verbose -slew_margin 5 -cap_margin $cap_margin
  eco_electrical_step $round [expr {$round == $::rounds}]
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

if {$round == 1} {
  # Round 1 on the flow's parasitics
  read_corner_parasitics $origin/6_final.spef flow
  require_parasitics flow
  report_corners start
  # Nets over the fanout limit on entry
  # The route stage splits the nets that the router's antenna diodes take over 8 loads (flow/route_fanout.tcl), so none
  # is expected here; the repair below would split any that is.
  set over_on_entry [nets_over_fanout 8]
  puts "eco: on entry, [llength $over_on_entry] nets over 8 loads[join [lmap net $over_on_entry {string cat { } [$net getName]}] {}]"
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
  reroute $before $connections_before 1 eco $eco_route_args

  # Extract the rerouted block for round 2
  # Round 1 timed its new nets without wires, so a weak buffer on a long net only shows once it is routed and extracted. The database is written first, because the router read non-orthogonal wires (DRT-1010) from one written after the extraction.
  write_db $::env(RESULTS_DIR)/eco_round1.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_round1.spef
  exit
}

# Each later round on the parasitics extracted after the round before
read_corner_parasitics $::env(RESULTS_DIR)/eco_round[expr {$round - 1}].spef extracted
require_parasitics extracted
report_corners "round $round start"
set before [cell_states]
set connections_before [net_signatures]
global_route -start_incremental
eco_balance_clock $round
repair_corners $round
reroute $before $connections_before $round eco $eco_route_args
if {$round < $rounds} {
  # Extract the rerouted block for the next round, as after round 1
  write_db $::env(RESULTS_DIR)/eco_round$round.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_round$round.spef
  exit
}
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
