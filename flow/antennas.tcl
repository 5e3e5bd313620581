# Antenna repair at global route

# Count the nets over the fanout limit
# Antenna diodes are loads too, so a net that repair left at eight loads can pass the limit once diodes join it.
proc btf_fanout_over {limit} {
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr over
    }
  }
  return $over
}

# Balance the clock on the global routes first, so that antenna repair sees the final tree
source $::env(BTF_FLOW)/clock_balance.tcl

# Repair with a margin on the ratio
# Wires rerouted by detailed routing can grow past a bare limit again, so 30% is kept in hand.
repair_antennas -iterations 5 -ratio_margin 30

# Split the nets that diodes took over the fanout limit, then repair timing and antennas again
# A buffer that repair_design adds has no route yet, so it is sized against a bare pin. Timing is repaired once the new nets have their global routes.
for {set round 1} {$round <= 3} {incr round} {
  set over [btf_fanout_over 8]
  puts "antennas: round $round, $over nets over 8 loads"
  if {$over == 0} {
    break
  }
  # The split reads placement parasitics. After the diodes of repair_antennas, global_route -start_incremental on
  # global-route parasitics stops with EST-0104 (inconsistent parasitics state), while a fanout split needs no wire RC
  # (seen first on the four-lane derivative, and on revision A0 once its ties were shared).
  estimate_parasitics -placement
  global_route -start_incremental
  repair_design -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_fanout_$round.rpt

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_timing_$round.rpt
  repair_antennas -iterations 5 -ratio_margin 30
}
set over [btf_fanout_over 8]
puts "antennas: $over nets over 8 loads after repair"

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
