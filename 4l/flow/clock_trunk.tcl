# Clock trunk of the four-lane derivative

# Share the trunk with the procs below, since the flow sources this file inside a proc
global trunk_cell trunk_spacing buffer_of
set trunk_cell sg13g2_buf_16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAM block and the channels
set sram_left 1e9
set q_left 1e9
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set sram_left [expr {min($sram_left, [$box xMin])}]
  if {[string match *u_sram_q* [$inst getName]]} {
    set q_left [expr {min($q_left, [$box xMin])}]
  }
  lappend sram_rows [list [$box yMin] [$box yMax]]
}
set sram_rows [lsort -unique -integer -index 0 $sram_rows]
if {[llength $sram_rows] != 4} {
  error "clock_trunk: [llength $sram_rows] SRAM rows found, 4 expected"
}
lassign [lindex $sram_rows 0] lane3_bottom lane3_top
lassign [lindex $sram_rows 1] lane2_bottom lane2_top
lassign [lindex $sram_rows 2] lane1_bottom lane1_top
lassign [lindex $sram_rows 3] lane0_bottom lane0_top
set channel_a [list $lane1_top $lane0_bottom]
set channel_b [list $lane3_top $lane2_bottom]
set lane_split $lane2_top

# Clone each clock gate by register cluster
# IHP's only clock gate, sg13g2_slgcp_1, is a weak driver. Left whole, a gate drives a tree that spans a slice row of up to
# 650 um or the drain's columns in both channels, and its delay (0.45 to 0.60 ns at slow) grows with a load that no
# estimate before routing reads well. So the registers of each gate are grouped by region (front, channel A, channel B)
# and by squares of the tree's buffer distance, at most 32 to a group (four leaves of eight), and each group gets a copy
# of the gate at its centroid. The gate keeps its largest group and moves to its centroid. Copies share the gate's enable
# and scan enable.
set clone_um $::env(CTS_BUF_DISTANCE)
set clone_loads 32
set cloned_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set bins {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x < $sram_left} {
      set side front
    } else {
      set side [expr {$y > $lane_split ? "a" : "b"}]
    }
    dict lappend bins [list $side [expr {int($x / ($clone_um * $dbu))}] [expr {int($y / ($clone_um * $dbu))}]] $iterm
  }
  # Split a square over the load limit into runs along its longer side
  set groups {}
  dict for {key iterms} $bins {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set iterms [lsort -command [list apply {{index first second} {
      expr {[lindex [$first getAvgXY] $index] - [lindex [$second getAvgXY] $index]}
    }} $index] $iterms]
    set count [expr {int(ceil([llength $iterms] / double($clone_loads)))}]
    set size [expr {int(ceil([llength $iterms] / double($count)))}]
    for {set start 0} {$start < [llength $iterms]} {incr start $size} {
      lappend groups [lrange $iterms $start [expr {$start + $size - 1}]]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  set groups [lsort -command {apply {{first second} {expr {[llength $second] - [llength $first]}}}} $groups]
  set sum_x 0
  set sum_y 0
  foreach iterm [lindex $groups 0] {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c$number"]
    # An enable can be a net held for the SRAM wrapper's hold delay cells (the SRAM write enable), so its mark is
    # lifted while the copy joins it
    foreach pin {GATE SCE CLK} {
      set net [[$gate findITerm $pin] getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_c$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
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
    incr gate_copies
  }
  incr cloned_gates
  puts "clock_trunk: [$gate getName] cloned, [llength $groups] groups of [join [lmap group $groups {llength $group}] /] registers"
}
puts "clock_trunk: $cloned_gates clock gates cloned into $gate_copies copies"

# Sort the clock pins of clk into the five tap groups
# Pins left of the SRAM block go to the front end. In each channel the drain's clock gates get a tap of their own, which drives them without a tree between, because their registers sit deepest below it. The lanes take the other tap.
set groups {front {} a_lanes {} a_drain {} b_lanes {} b_drain {}}
foreach pin [get_pins -of_objects [get_nets clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $sram_left} {
    set group front
  } else {
    set inst [$iterm getInst]
    set drain_gate [expr {[string match $::env(BTF_PREFIX)u_drain.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    set group [expr {$y > $lane_split ? "a" : "b"}]_[expr {$drain_gate ? "drain" : "lanes"}]
  }
  dict lappend groups $group $iterm
  dict lappend pins_of $group $pin
}

# Place each tap at the centroid of its pins, inside its channel
set sum_of {}
dict for {group iterms} $groups {
  if {[llength $iterms] == 0} {
    error "clock_trunk: no clock pin in group $group"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {$group ne "front"} {
    lassign [expr {[string index $group 0] eq "a" ? $channel_a : $channel_b}] low high
    set margin [expr {25 * $dbu}]
    set y [expr {min(max($y, $low + $margin), $high - $margin)}]
    set x [expr {min(max($x, $sram_left + $margin), [$core xMax] - $margin)}]
  }
  dict set tap_at $group [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts [format "clock_trunk: tap %-8s %5d pins, at %.1f %.1f um" $group [llength $iterms] {*}[dict get $tap_at $group]]
}

# Insert the taps on clk
# The tool appends a number to each name, so the buffers are kept by handle. Each net is named apart from its buffer, since a
# SPEF reader takes a node of a net that shares an instance's name for a pin of that instance.
dict for {group pins} $pins_of {
  dict set buffer_of tap_$group [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins $pins -location [dict get $tap_at $group] \
    -buffer_name clk_tap_$group -net_name clk_tap_${group}_net]
}

proc tap_input {name} {
  global buffer_of
  return [get_pins -of_objects [dict get $buffer_of $name] -filter "direction == input"]
}

# Insert repeaters along a trunk path, from its loads back to its driver
# The path is a list of points in um from the driver's end to the loads' end. Returns the input pin of the repeater nearest the driver.
proc repeat_along {loads path name} {
  global trunk_cell trunk_spacing buffer_of
  set reversed [lreverse $path]
  set lengths {0.0}
  set total 0.0
  foreach from [lrange $reversed 0 end-1] to [lrange $reversed 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $total
  }
  set count [expr {int(ceil($total / $trunk_spacing)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $total / ($count + 1)}]
    set segment 0
    while {[lindex $lengths [expr {$segment + 1}]] < $distance} {
      incr segment
    }
    lassign [lindex $reversed $segment] x0 y0
    lassign [lindex $reversed [expr {$segment + 1}]] x1 y1
    set along [expr {$distance - [lindex $lengths $segment]}]
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set point [list [expr {$x0 + ($x1 - $x0) * $along / $step}] [expr {$y0 + ($y1 - $y0) * $along / $step}]]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins $loads -location $point \
      -buffer_name ${name}_$index -net_name ${name}_net_$index]
    dict set buffer_of ${name}_$index $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $loads
}
proc midpoint {first second} {
  return [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}

# Lay out the trunk
# It climbs the gap between the left region and the SRAM block, branches where each channel begins and runs along its middle.
# Repeat the trunk every 800 um, where the wire starts to cost more than a buffer stage
set trunk_spacing 800.0
set spine_x [expr {$sram_left / double($dbu) - 30}]
set center [list $spine_x [expr {$lane_split / double($dbu)}]]
set channel_a_middle [expr {([lindex $channel_a 0] + [lindex $channel_a 1]) / 2.0 / $dbu}]
set channel_b_middle [expr {([lindex $channel_b 0] + [lindex $channel_b 1]) / 2.0 / $dbu}]
set branch_a [list $spine_x $channel_a_middle]
set branch_b [list $spine_x $channel_b_middle]
set branch_front [midpoint $center [dict get $tap_at front]]
set port [[$block findBTerm clk] getBBox]
set root [list [expr {[$core xMin] / double($dbu) + 15}] [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu + 5}]]

# Insert the branch buffers, one for each channel and one for the front end
foreach {branch taps at} [list front {tap_front} $branch_front a {tap_a_lanes tap_a_drain} $branch_a b {tap_b_lanes tap_b_drain} $branch_b] {
  set loads {}
  foreach tap $taps {
    set tap_point [dict get $tap_at [string range $tap 4 end]]
    lappend loads {*}[repeat_along [tap_input $tap] [list $at [list [lindex $tap_point 0] [lindex $at 1]] $tap_point] clk_${tap}_feed]
  }
  dict set buffer_of branch_$branch [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins $loads -location $at \
    -buffer_name clk_branch_$branch -net_name clk_branch_${branch}_net]
}

# Insert the center, the spine repeaters and the root
set center_loads [repeat_along [tap_input branch_front] [list $center $branch_front] clk_front_feed]
lappend center_loads {*}[repeat_along [tap_input branch_a] [list $center $branch_a] clk_a_feed]
lappend center_loads {*}[repeat_along [tap_input branch_b] [list $center $branch_b] clk_b_feed]
dict set buffer_of trunk_center [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins $center_loads -location $center \
  -buffer_name clk_trunk_center -net_name clk_trunk_center_net]
set spine [repeat_along [tap_input trunk_center] [list $root [list $spine_x [lindex $root 1]] $center] clk_spine]
dict set buffer_of trunk_root [insert_buffer -buffer_cell $trunk_cell -net clk -load_pins $spine -location $root \
  -buffer_name clk_trunk_root -net_name clk_trunk_root_net]

# Route the trunk with double width and spacing
# The trunk nets keep their wires and buffers through repair, so they are set dont_touch.
create_ndr -name clk_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set tap_nets {}
dict for {name buffer} $buffer_of {
  set inst [sta::sta_to_db_inst $buffer]
  set output [[$inst findITerm X] getNet]
  if {[string match tap_* $name]} {
    if {[llength [dict get $groups [string range $name 4 end]]] > 8} {
      lappend tap_nets [$output getName]
    }
  } else {
    assign_ndr -ndr clk_trunk -net [$output getName]
    $output setDoNotTouch 1
    $inst setDoNotTouch 1
  }
}
assign_ndr -ndr clk_trunk -net clk
[$block findNet clk] setDoNotTouch 1

# List the nets that get a tree of their own
# Below a tap the tool builds the leaves. A clock gate's output gets a tree only when it is listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock_trunk: [llength $tap_nets] taps, [llength $gated_nets] gated nets, and axi_aclk get a tree"

# Replace the stage's tree arguments
# The tree builder reads CTS_ARGS in place of the separate settings, so the cluster size and buffer distance are repeated.
# It splits the net list at spaces and takes each name as it is stored, escapes included.
# The trunk's buf_16 is left out of the tool's buffers, because it skips a net whose driver is one of its own.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [concat $tap_nets $gated_nets axi_aclk] " "]]
