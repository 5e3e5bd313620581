# Clock balance and timing repair of the low-power implementation

# Downsize the leaf buf_8 of the trees below the clock gates
# The tree builder keeps buf_8 there, though each gate drives at most 32 registers within 200 um and each leaf at
# most eight loads. A buf_4 takes about half the internal energy and less than half the input load. A buffer whose
# output slew at slow would then pass 0.15 ns goes back to buf_8. The trees below the taps keep their sizes, since
# they span the channels and set the insertion delay.
# Only leaves are taken, buffers that drive clock pins alone. A buf_4 that drives buffers drives a longer wire, and its
# stage takes 0.20 to 0.24 ns at slow where a buf_8 takes 0.13 to 0.15 ns: with them at buf_4, clk's mean arrival at
# slow leaves the chip's 0.10 ns window against revision A1's.
global sink_pins
source $::env(BTF_FLOW)/clock_lift.tcl
set sink_pins [clock_sink_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# True for a clock buffer whose output drives no buffer, delay cell or clock gate
proc clock_leaf {inst} {
  foreach iterm [[[[sta::sta_to_db_inst $inst] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] &&
        [regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Levels above the leaves are buf_8, as the tree stage's arguments intend, wherever the builder gave buf_4
set upsized 0
foreach inst [get_cells -quiet clkbuf_*] {
  if {[get_property $inst ref_name] eq "sg13g2_buf_4" && ![string match *axi_aclk* [get_full_name $inst]] &&
      ![[sta::sta_to_db_inst $inst] isDoNotTouch] && ![clock_leaf $inst]} {
    replace_cell $inst sg13g2_buf_8
    incr upsized
  }
}
estimate_parasitics -placement
puts "cts_repair: $upsized buffers above the leaves taken from buf_4 to buf_8"

set latest_sized [latest_clk_arrival]
set resized {}
foreach inst [get_cells -quiet clkbuf_*] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq "sg13g2_buf_8" && ![string match *clk_tap_* $name] &&
      ![string match *axi_aclk* $name] && ![[sta::sta_to_db_inst $inst] isDoNotTouch] && [clock_leaf $inst]} {
    replace_cell $inst sg13g2_buf_4
    lappend resized $inst
  }
}
estimate_parasitics -placement
set kept 0
foreach inst $resized {
  if {[get_property [get_pins [get_full_name $inst]/X] slew_max] > 0.15} {
    replace_cell $inst sg13g2_buf_8
    incr kept
  }
}
puts "cts_repair: [expr {[llength $resized] - $kept}] buffers below the clock gates downsized to buf_4, $kept kept for slew"

# Give buf_8 back to the downsized buffers whose sinks now end within 0.05 ns of the latest sink before the downsizing
# The deepest gated trees, of the accumulators and the demodulators' partial sums, set the latest clk sink, and every
# stage after this one balances the others up to a floor below it: with them at buf_4 the latest sink came 0.05 ns
# later on placement estimates, and the mean arrival at sign-off 0.134 ns after revision A1's (run lp-6). A buffer
# that goes back can make its parent's next-latest sinks the latest, so this repeats until none goes back.
set restored 0
for {set pass 0} {$pass < 8} {incr pass} {
  set back 0
  foreach inst $resized {
    if {[get_property $inst ref_name] ne "sg13g2_buf_4"} {
      continue
    }
    set below [sinks_below [[[sta::sta_to_db_inst $inst] findITerm X] getNet]]
    if {[llength $below] > 0 && [latest_of $below] > $latest_sized - 0.05} {
      replace_cell $inst sg13g2_buf_8
      incr back
    }
  }
  estimate_parasitics -placement
  incr restored $back
  if {$back == 0} {
    break
  }
}
puts [format "cts_repair: %d of them back to buf_8 at the latest sinks, latest clk sink %.3f ns before the downsizing, %.3f ns after" \
  $restored $latest_sized [latest_clk_arrival]]

# Downsize the tap trees' leaf buf_8 whose sinks all end well before the latest one
# Those sinks would otherwise get delay stages from the lift below, so a buf_4 gives them part of that delay for less
# energy. Only buffers whose sinks end 0.45 ns or more before the latest sink are taken, the window that the lift
# leaves open, so the lift's floor and the mean arrival stay where they were (0.30 ns moved the mean 0.1 ns later).
# As below the gates, only leaves are taken.
set latest [latest_clk_arrival]
set early {}
foreach inst [get_cells -quiet clkbuf_*] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[get_property $inst ref_name] ne "sg13g2_buf_8" || ![string match *clk_tap_* [get_full_name $inst]] ||
      [$db_inst isDoNotTouch] || ![clock_leaf $inst]} {
    continue
  }
  set below [sinks_below [[$db_inst findITerm X] getNet]]
  if {[llength $below] > 0 && [latest_of $below] < $latest - 0.45} {
    lappend early $inst
  }
}
foreach inst $early {
  replace_cell $inst sg13g2_buf_4
}
estimate_parasitics -placement
set kept 0
foreach inst $early {
  if {[get_property [get_pins [get_full_name $inst]/X] slew_max] > 0.15} {
    replace_cell $inst sg13g2_buf_8
    incr kept
  }
}
estimate_parasitics -placement
puts [format "cts_repair: %d tap tree buffers downsized to buf_4, %d kept for slew, latest clk sink %.3f ns before, %.3f ns after" \
  [expr {[llength $early] - $kept}] $kept $latest [latest_clk_arrival]]

source $::env(BTF_FLOW)/cts_repair.tcl
