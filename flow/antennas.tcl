# Antenna repair at global route

# Repair with a margin on the ratio
# Wires rerouted by detailed routing can grow past a bare limit again, so 30% is kept in hand.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
