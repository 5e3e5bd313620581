# Clock balance and timing repair after the tree

global crossing_pins sink_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the clock pins of the registers on paths between the two clocks
set crossing_pins {clk {} axi_aclk {}}
foreach {launch capture} {clk axi_aclk axi_aclk clk} {
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 100000 -endpoint_path_count 1] {
    foreach {clock pin} [list $launch [get_property $path startpoint] $capture [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1 || [get_property $cell ref_name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin] == 1 && [lsearch -exact [dict get $crossing_pins $clock] [get_full_name $clock_pin]] < 0} {
        dict lappend crossing_pins $clock [get_full_name $clock_pin]
      }
    }
  }
}
puts "cts_repair: [llength [dict get $crossing_pins clk]] clk and [llength [dict get $crossing_pins axi_aclk]] axi_aclk registers on crossing paths"

# Mean late arrival of a clock at its crossing registers, slow corner
proc crossing_arrival {clock} {
  global crossing_pins
  set total 0.0
  set pins [dict get $crossing_pins $clock]
  foreach name $pins {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

source $::env(BTF_FLOW)/clock_lift.tcl
set sink_pins [clock_sink_pins]

# Split the clock buffers over the fanout limit
# Where registers stand in tight columns, as the drain's do, the tool hangs up to 32 leaf buffers on one buffer. Copies of it on the same input net take eight each, so the depth stays the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set loads [lsort -command {apply {{first second} {
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    expr {$y1 == $y2 ? $x1 - $x2 : $y1 - $y2}
  }}} $loads]
  set input [[$driver findITerm A] getNet]
  for {set start 8} {$start < [llength $loads]} {incr start 8} {
    incr split_count
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$start"]
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$start"]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set group [lrange $loads $start [expr {$start + 7}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts "cts_repair: $split_count clock buffer copies keep every clock net within 8 loads"
detailed_placement
estimate_parasitics -placement

# Lift the early leaves of the clk tree
# Leaves near a tap, the SRAM clock pins among them, arrive up to 0.8 ns before the gated registers deepest in the tree, so they get delay stages until every leaf ends within 0.45 ns of the latest sink. A leaf counts every register below it, through clock gates.
# The placement estimate ranks the sinks only to about 0.1 ns, so this stage lifts no further; the balance after global routing (clock_balance.tcl) closes the window on routes at the slow corner's RC.
set latest [latest_clk_arrival]
set floor [expr {$latest - 0.45}]
set lifted [lift_leaves $floor]
incr lifted [lift_leaves $floor]
puts [format "cts_repair: latest clk sink at %.3f ns, %d delay stages lift the leaves to %.3f ns" $latest $lifted $floor]

# Delay the axi_aclk tree at its root until it meets the clk tree at the crossing registers
# The bus tree is short and local, while clk crosses the die, so without the stage every transfer from axi_aclk to clk would need hold buffers.
set port [[$block findBTerm axi_aclk] getBBox]
set location [list [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu + 6}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 8}]]
delay_until [get_pins -of_objects [get_nets axi_aclk] -filter "direction == input"] $location axi_aclk_delay {expr {[crossing_arrival clk] - [crossing_arrival axi_aclk]}}

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival, which exists only now. The flow unsets SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(BTF_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

# Hold the wrapper's delay cells by instance instead of by net
# Their nets were kept whole since the floorplan, but a dont_touch net also takes no hold buffer, and the scan paths from the SRAM address registers need some.
set freed 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set delay_cells {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_dlygate4sd* [[[$iterm getInst] getMaster] getName]]} {
      lappend delay_cells [$iterm getInst]
    }
  }
  if {[llength $delay_cells] > 0} {
    foreach inst $delay_cells {
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch 0
    incr freed
  }
}
puts "cts_repair: $freed delay cell nets freed for hold repair, their cells held instead"

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report both corners
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts_repair: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
