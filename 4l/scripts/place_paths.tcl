# Worst setup slack by path class on the derivative's placed database

set results $::env(D4L_RESULTS)
foreach lib [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Split the drain's output registers by channel
set channel_a {}
set channel_b {}
foreach pin [get_pins -hierarchical u_btf.u_drain.drn_data*/D] {
  regexp {drn_data\[(\d+)\]} [get_full_name $pin] -> bit
  if {$bit < 128} {
    lappend channel_a $pin
  } else {
    lappend channel_b $pin
  }
}

# Report each class of the four-lane risks
set classes [list \
  "drift sum" -to [get_pins -hierarchical u_btf.u_drift.*/D] \
  "lane 3 phase" -to [get_pins -hierarchical {u_btf.u_lane_front[3].u_phase.*/D}] \
  "lane 0 phase" -to [get_pins -hierarchical {u_btf.u_lane_front[0].u_phase.*/D}] \
  "drain output, channel A" -to $channel_a \
  "drain output, channel B" -to $channel_b \
  "drain skid registers" -to [get_pins -hierarchical {u_btf.u_drain.skid_data*/D}] \
  "drn_ready to registers" -from [get_ports drn_ready] \
  "bus inputs" -from [get_ports s_axi_*] \
  "bus registers" -to [get_pins -hierarchical u_btf.u_axi.*/D] \
  "SRAM read data" -from [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]]
foreach {label option objects} $classes {
  if {[llength $objects] == 0} {
    puts [format "place_paths: %-32s no pins matched" $label]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max $option $objects] 0]
  if {$path eq ""} {
    puts [format "place_paths: %-32s no constrained path" $label]
    continue
  }
  puts [format "place_paths: %-32s %7.3f ns  %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
