# Bus clock arrival of the low-power implementation

# Read the ECO's database with the functional constraints that the clock tree check reads
# The tree stage sized the axi_aclk root delay to meet clk at the crossing registers on placement estimates. Here the
# gated bus registers' trees are slower than revision A1's and the estimate misses by more, so the bus clock's mean
# arrival came out 0.18 ns after A1's at slow on sign-off's parasitics, where the chip allows 0.10 ns. The root stage
# is therefore chosen again on extracted parasitics, as the delay cell that brings the mean nearest A1's.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(BTF_ROOT)/constraints/btf_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(BTF_FLOW)/reroute.tcl

# Take revision A1's mean at slow
set reference ""
set handle [open $::env(BTF_LP_ARRIVAL_REFERENCE)]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "slow" && [lindex $fields 1] eq "axi_aclk"} {
    set reference [lindex $fields 2]
  }
}
close $handle
if {![string is double -strict $reference]} {
  error "eco_arrival: no mean arrival of axi_aclk at slow in $::env(BTF_LP_ARRIVAL_REFERENCE)"
}

# Read the extraction of the ECO's first round at sign-off's slow capacitance
# Its second round changed a few cells only. A session that extracts can't route after it (DRT-1010 on the patched
# wires), so the fresh extraction comes only at the end, after the database is written.
proc read_slow_spef {spef} {
  set source [open $spef]
  set copy [open $::env(RESULTS_DIR)/eco_arrival_slow.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT 1.12 PF"
      set scaled 1
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {!$scaled} {
    error "eco_arrival: no capacitance unit of 1 PF in $spef"
  }
  read_spef -corner slow $::env(RESULTS_DIR)/eco_arrival_slow.spef
}
read_slow_spef $::env(RESULTS_DIR)/eco_round1.spef

proc axi_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_property $pin clocks]] eq "axi_aclk"} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Try each cell at the root stage and keep the one nearest A1's mean
set stages [get_cells -quiet axi_aclk_delay_*]
if {[llength $stages] != 1} {
  error "eco_arrival: [llength $stages] root delay stages of axi_aclk found, 1 expected"
}
set stage [lindex $stages 0]
set db_stage [sta::sta_to_db_inst $stage]
set before [cell_states]
set connections_before [net_signatures]

# Start the incremental route before any cell changes
# The global router guides only the nets that changed after it started. The root buffer's new net was left without a
# route in the first layout of the accumulators' gated sums, where the buffer stood on a legal site and so never moved.
remove_fillers
global_route -start_incremental
set best [get_property $stage ref_name]
set best_error [expr {abs([axi_mean] - $reference)}]
puts [format "eco_arrival: %s, axi_aclk mean %.3f ns at slow, A1 %.3f ns" $best [axi_mean] $reference]
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} {
  replace_cell $stage $cell
  set mean [axi_mean]
  puts [format "eco_arrival: %s, axi_aclk mean %.3f ns at slow" $cell $mean]
  dict set mean_of $cell $mean
  if {abs($mean - $reference) < $best_error} {
    set best $cell
    set best_error [expr {abs($mean - $reference)}]
  }
}

# Drive the wire from a buffer where no single cell comes within 0.05 ns
# A delay cell that drives the 550 um to the tree's root is slow by its load, so its steps are coarse (0.32 ns between
# sd3 and sd2 here). Behind a buf_2 beside it, the delay cell sees one pin, and its own delay adds to the buf_2's.
# The sd3's delay at a light load is about 0.55 ns at slow, so sd3 and buf_2 give the buf_2's mean plus that.
if {$best_error > 0.05} {
  replace_cell $stage sg13g2_dlygate4sd3_1
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $stage]/X]] -filter "direction == input"]
  lassign [$db_stage getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name axi_aclk_root_drive -net_name axi_aclk_root_drive_net
  puts [format "eco_arrival: root stage sg13g2_dlygate4sd3_1 with a buf_2 behind it, expected about %.3f ns" \
    [expr {[dict get $mean_of sg13g2_buf_2] + 0.55}]]
} else {
  replace_cell $stage $best
  puts [format "eco_arrival: root stage %s, %.3f ns from A1's mean" $best $best_error]
}

# Reroute the stage's nets, and fill and connect again
reroute $before $connections_before 3 eco_arrival [list -output_drc $::env(REPORTS_DIR)/6_eco_arrival_drc.rpt -verbose 1]

# Stop on a net left without a route
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
    [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco_arrival: [llength $unrouted] nets have no route, for example [lrange $unrouted 0 4]"
}
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report the mean on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_arrival.spef
read_slow_spef $::env(RESULTS_DIR)/eco_arrival.spef
puts [format "eco_arrival: after the reroute, axi_aclk mean %.3f ns at slow, %+.3f ns from A1's" [axi_mean] \
  [expr {[axi_mean] - $reference}]]
