# Clock balance and timing repair of the low-power implementation

# Downsize the buf_8 of the trees below the clock gates
# The tree builder keeps buf_8 there, though each gate drives at most 32 registers within 200 um and each buffer at
# most eight loads. A buf_4 takes about half the internal energy and less than half the input load. A buffer whose
# output slew at slow would then pass 0.15 ns goes back to buf_8. The trees below the taps keep their sizes, since
# they span the channels and set the insertion delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized {}
foreach inst [get_cells -quiet clkbuf_*] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq "sg13g2_buf_8" && ![string match *clk_tap_* $name] &&
      ![string match *axi_aclk* $name] && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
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

source $::env(BTF_FLOW)/cts_repair.tcl
