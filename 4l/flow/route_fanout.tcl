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

# Move all but the three loads nearest the driver behind buffers, at most five loads to a buffer
# repair_design splits a net down to exactly 8 loads, and on this block the router's next repair put a diode on each new
# net again, three rounds running. A split that leaves room for diodes converges. Loads are grouped along the longer side
# of their box, so that a diode stays with the gate beside it, and each buffer stands at its group's centroid. A held
# load, such as an SRAM wrapper's hold delay cell, is freed only while its pin moves.
proc split_net {net round} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "route_fanout: [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set by_distance [lsort -integer -index 1 [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
  }]]
  set moved [lrange $by_distance 3 end]
  set xs [lmap entry $moved {lindex $entry 2}]
  set ys [lmap entry $moved {lindex $entry 3}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
  set moved [lsort -integer -index $axis $moved]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set groups [expr {int(ceil([llength $moved] / 5.0))}]
  set size [expr {int(ceil([llength $moved] / double($groups)))}]
  for {set start 0} {$start < [llength $moved]} {incr start $size} {
    set group [lrange $moved $start [expr {$start + $size - 1}]]
    set name "route_fanout_${round}_[incr ::route_fanout_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 0]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      $inst setDoNotTouch $held
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  return $groups
}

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
  # Split them, connect the new buffers' supplies and reroute what changed
  set before [cell_states]
  set connections_before [net_signatures]
  global_route -start_incremental
  set buffers 0
  foreach net $over {
    incr buffers [split_net $net $round]
  }
  global_connect
  puts "route_fanout: round $round, $buffers buffers split [llength $over] nets"
  reroute $before $connections_before $round route_fanout $::all_args
}

set over [nets_over_fanout 8]
puts "route_fanout: [llength $over] nets over 8 loads after the split"
if {[llength $over] > 0} {
  error "route_fanout: [llength $over] nets are still over 8 loads: [describe_nets $over]"
}
