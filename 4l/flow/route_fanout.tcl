# Split the nets that the router's antenna diodes took over the fanout limit, four-lane derivative (POST_DETAIL_ROUTE_TCL)
# ORFS repairs antennas on the detailed routes before this hook, and each diode is a load. The global-route stage
# (flow/antennas.tcl) splits what its own diodes push over 8 loads, but it cannot leave the router nothing to repair:
# on release 1.0.1 and the spares build, nets that the global route put at a ratio of 5 to 126 (limit 200) broke
# the rule on their detailed routes, and one buffer's net took 8 and 18 diodes. The nets are split here, in the
# same stage, so that the ECO starts with none over 8 loads; the stage stops if any is left.

source $::env(BTF_FLOW)/reroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Rounds of split and reroute; 0 only shows the final count failing on a routed block that has such nets
set rounds [expr {[info exists ::env(BTF_ROUTE_FANOUT_ROUNDS)] ? $::env(BTF_ROUTE_FANOUT_ROUNDS) : 3}]

proc describe_nets {nets} {
  set words {}
  foreach net [lrange $nets 0 9] {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          incr diodes
        }
      }
    }
    lappend words "[$net getName] ($loads loads, $diodes diodes)"
  }
  return [join $words ", "]
}

for {set round 1} {$round <= $rounds} {incr round} {
  set over [nets_over_fanout 8]
  puts "route_fanout: round $round, [llength $over] nets over 8 loads: [describe_nets $over]"
  if {[llength $over] == 0} {
    break
  }
  # Split them with the global routes' parasitics, as the global-route stage does, and reroute what changed
  set before [cell_states]
  set connections_before [net_signatures]
  # Free the held delay cells among their loads for the split
  # The SRAM wrappers' hold delay cells are held dont_touch, and repair_design stops with RSZ-3006 rather than split a
  # net that one of them loads, as lane 2's read enable with 10 of the router's diodes was. The cells are held again
  # at once.
  set held {}
  foreach net $over {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [lsearch -exact $held $inst] < 0} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
  }
  puts "route_fanout: round $round, [llength $held] held cells among the loads freed for the split"
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -verbose
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  reroute $before $connections_before $round route_fanout $::all_args
}

set over [nets_over_fanout 8]
puts "route_fanout: [llength $over] nets over 8 loads after the split"
if {[llength $over] > 0} {
  error "route_fanout: [llength $over] nets are still over 8 loads: [describe_nets $over]"
}
