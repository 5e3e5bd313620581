# Placement timing at the slow corner

# Report the implementation constraints, with the scan controls free
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
set flow_wns [sta::worst_slack_cmd max]

# Report functional mode, with scan_en and scan_mode held low as the functional constraints hold them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set report $::env(REPORTS_DIR)/3_place_timing_func.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 40 -endpoint_path_count 1 -format end >> $report
set srams [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
report_checks -path_delay max -corner slow -from $srams -group_path_count 3 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
set func_wns [sta::worst_slack_cmd max]
set func_tns [sta::total_negative_slack_cmd max]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

puts [format "place: worst setup slack at slow %.3f ns in functional mode (total %.3f ns), %.3f ns with the scan controls free" \
  [sta::time_sta_ui $func_wns] [sta::time_sta_ui $func_tns] [sta::time_sta_ui $flow_wns]]
