# Power estimate of a placed or globally routed database

# Read the typical corner, the database and the workload's activity
# Sign-off's power check needs a routed layout, so a stage before it is judged here: the same typical Liberty, the
# same port loads and the same activity from sign-off's simulation of that stage's netlist, with the wires estimated
# from placement or global routes at the platform's RC. Both sides of a comparison are estimated the same way.
foreach name {POWER_DB POWER_ACTIVITY POWER_PARASITICS POWER_TABLE} {
  if {![info exists ::env($name)]} {
    puts "power_estimate: $name is not set"
    exit 1
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name axi_aclk -period 17.39 [get_ports axi_aclk]
set_propagated_clock [all_clocks]

# Drive and load every port as the specification's port entry does (sg13g2_buf_4, 20 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -pin_load 0.020 [all_outputs]
set_load -pin_load 0.020 [all_inputs]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(POWER_PARASITICS) eq "global_routing"} {
  global_route -skip_large_fanout_nets 1000 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Count the pins that the activity left unset
set count 0
set missing 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    incr count
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr missing
    }
  }
}
puts [format "power_estimate: %d of %d input pins have the workload's activity" [expr {$count - $missing}] $count]
if {$missing > 0.05 * $count} {
  puts "power_estimate: more than 5% of the pins have no activity"
  exit 1
}

# Write each instance and the groups
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
