# Clock balance in the ECO, on extracted parasitics
# The estimates before detailed routing rank the clk sinks only to about 0.1 ns: on run release-1.0.1's global routes
# the front tap's deep tree read 0.165 ns later than it routed (runs/release-1.0.1.rst). The flow's extraction with
# sign-off's slow-corner capacitance ranks them to about 0.05 ns, so each ECO round lifts the early leaves once more on
# it, to within BTF_ECO_CLOCK_WINDOW of the latest sink, before it repairs timing. A new delay stage is timed without
# its short wire until the next extraction, which round 2 and the final report make.

global sink_pins clock_lift_estimate
set clock_lift_estimate {list}
source $::env(BTF_FLOW)/clock_lift.tcl

proc eco_balance_clock {round} {
  global sink_pins
  set sink_pins [clock_sink_pins]
  set window $::env(BTF_ECO_CLOCK_WINDOW)
  set latest [latest_clk_arrival]
  set earliest [earliest_clk_arrival]
  puts [format "eco: round %d, clk sinks at slow from %.3f to %.3f ns, skew %.3f ns" $round $earliest $latest \
    [expr {$latest - $earliest}]]
  set floor [expr {$latest - $window}]
  set lifted [lift_leaves $floor]
  set latest [latest_clk_arrival]
  set earliest [earliest_clk_arrival]
  puts [format "eco: round %d, %d delay stages lift the leaves, clk sinks at slow from %.3f to %.3f ns, skew %.3f ns" \
    $round $lifted $earliest $latest [expr {$latest - $earliest}]]
}
