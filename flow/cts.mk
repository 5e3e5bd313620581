# Clock tree settings

# Leaves below the trunk's taps
# Liberty's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(BTF_FLOW)/clock_trunk.tcl

# Repair after the constraints are read again with the tree built
# The stage's own repair would run with port budgets counted from ideal clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BTF_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.03
export CTS_SNAPSHOTS = 1

# Window of the balance after global routing, below the latest clk sink at slow
# The specification's skew limit is 0.6 ns. Leaves end within 0.38 ns plus the 0.03 ns step of a delay stage on global
# routes, which leaves about 0.1 ns for what detailed routing and sign-off's extraction add.
export BTF_CLOCK_WINDOW = 0.38
