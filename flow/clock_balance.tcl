# Clock balance on global routes at sign-off's slow-corner RC
# The tree stage balances on placement estimates, which rank the clk sinks only to about 0.1 ns (run skew-cause in the
# runs folder), and release 1.0 missed the skew target at slow by 24 ps that way. Here the global routes exist, so the
# leaves are lifted again on them, with the capacitance that sign-off times the slow corner with (1.12 times nominal) and
# the kit's cut resistance, to within BTF_CLOCK_WINDOW of the latest sink. Timing is then repaired on the new arrivals.

global sink_pins clock_lift_estimate
set clock_lift_estimate {estimate_parasitics -global_routing}
source $::env(BTF_FLOW)/clock_lift.tcl

# Set each corner's wire RC: the platform's layer values with sign-off's capacitance scaling, and the kit's cut resistance
# The platform's file gives each via 2 ohm where the kit's technology file gives 20 ohm a cut, as sign-off's extraction does.
proc btf_corner_rc {} {
  set tech [ord::get_db_tech]
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $handle]
  close $handle
  set layers 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text] {
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    incr layers
  }
  set cuts 0
  foreach {line via} [regexp -all -inline -line {^set_layer_rc -via (\S+) } $text] {
    set ohms [[$tech findLayer $via] getResistance]
    if {$ohms <= 0} {
      error "clock_balance: the technology gives $via no cut resistance"
    }
    foreach corner {slow fast} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
    incr cuts
  }
  if {$layers < 5 || $cuts < 4} {
    error "clock_balance: read $layers layers and $cuts cuts from the platform's RC file"
  }
}

proc btf_report_clk {stage} {
  set latest [latest_clk_arrival]
  set earliest [earliest_clk_arrival]
  puts [format "clock_balance: %s, clk sinks at slow from %.3f to %.3f ns, skew %.3f ns" $stage $earliest $latest \
    [expr {$latest - $earliest}]]
  return $latest
}

btf_corner_rc
set_propagated_clock [all_clocks]
{*}$clock_lift_estimate
set sink_pins [clock_sink_pins]
set latest [btf_report_clk "before the balance"]
set floor [expr {$latest - $::env(BTF_CLOCK_WINDOW)}]

global_route -start_incremental
set lifted [lift_leaves $floor]
incr lifted [lift_leaves $floor]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
{*}$clock_lift_estimate
btf_report_clk "after $lifted delay stages"

# Repair setup and hold on the new arrivals
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_timing.rpt
{*}$clock_lift_estimate
btf_report_clk "after timing repair"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "clock_balance: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
