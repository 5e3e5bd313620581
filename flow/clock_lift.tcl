# Lifting the early leaves of the clk tree
# Shared by the tree stage (on placement estimates) and the balance after global routing (on global routes at sign-off's
# slow-corner RC). The caller sets clock_lift_estimate to the command that estimates parasitics at its stage.

global sink_pins clock_lift_estimate
if {![info exists clock_lift_estimate]} {
  set clock_lift_estimate {estimate_parasitics -placement}
}

# Map every clock sink's name to its pin
proc clock_sink_pins {} {
  set pins {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]] {
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}

# Latest late arrival of clk over every sink
proc latest_clk_arrival {} {
  global sink_pins
  set latest 0.0
  dict for {name pin} $sink_pins {
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Earliest late arrival of clk over every sink
proc earliest_clk_arrival {} {
  global sink_pins
  set earliest 1e9
  dict for {name pin} $sink_pins {
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $earliest
}

# Find the clock sinks below a net, through buffers and clock gates
proc sinks_below {net} {
  global sink_pins
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $sink_pins $name]} {
      lappend found [dict get $sink_pins $name]
    } elseif {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Latest late arrival over a set of sinks, slow corner
proc latest_of {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Add delay stages ahead of some loads until a measure of lateness reaches zero
# A stage that overshoots is resized down to the smallest error, because remove_buffers does not take delay cells.
proc delay_until {loads location name lateness} {
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8 sg13g2_buf_1}
  set difference [eval $lateness]
  set count 0
  while {$difference > 0.03 && $count < 20} {
    incr count
    set stage [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -location $location \
      -buffer_name ${name}_$count -net_name ${name}_net_$count]
    set best_cell [lindex $cells 0]
    set best [eval $lateness]
    if {$best < -0.03} {
      foreach cell [lrange $cells 1 end] {
        replace_cell $stage $cell
        set after [eval $lateness]
        if {abs($after) < abs($best)} {
          set best $after
          set best_cell $cell
        }
      }
      replace_cell $stage $best_cell
    }
    set difference [eval $lateness]
    [sta::sta_to_db_inst $stage] setDoNotTouch 1
    puts [format "cts_repair: %s (%s), %.3f ns left" [get_full_name $stage] $best_cell $difference]
  }
  return $count
}

# Add a delay stage ahead of the driver of every clk leaf that ends before a floor
# Returns the number of stages added. A stage's own wire is estimated only afterwards, so the caller repeats the pass.
proc lift_leaves {floor} {
  global sink_pins
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves {}
  dict for {name pin} $sink_pins {
    if {[get_full_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {![dict exists $leaves [get_full_name $net]]} {
      dict set leaves [get_full_name $net] [sinks_below [sta::sta_to_db_net $net]]
      dict set net_of [get_full_name $net] $net
    }
  }
  set lifted 0
  dict for {net pins} $leaves {
    if {[latest_of $pins] >= $floor - 0.03} {
      # Lift only the early registers of a leaf that also feeds a late gate, behind a buffer of their own
      set early {}
      foreach pin [get_pins -of_objects [dict get $net_of $net] -filter "direction == input"] {
        if {[dict exists $sink_pins [get_full_name $pin]] && [get_property $pin arrival_max_rise] < $floor - 0.05} {
          lappend early $pin
        }
      }
      if {[llength $early] == 0} {
        continue
      }
      lassign [[sta::sta_to_db_pin [lindex $early 0]] getAvgXY] found x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set keeper [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $early -location $location -buffer_name clk_lift_keep \
        -net_name clk_lift_keep_net]
      incr lifted
      incr lifted [delay_until [get_pins -of_objects $keeper -filter "direction == input"] $location clk_lift \
        [list expr "$floor - \[latest_of [list $early]\]"]]
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [dict get $net_of $net] -filter "direction == output"]]
    set input {}
    foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {A CLK}} {
        lappend input $pin
      }
    }
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    incr lifted [delay_until $input [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clk_lift \
      [list expr "$floor - \[latest_of [list $pins]\]"]]
  }
  {*}$::clock_lift_estimate
  return $lifted
}

