# Clock arrivals by tap, leaf and stage
# Writes a line for each clk sink: its late rise arrival at one corner, the tap and leaf above it, and how much of the arrival is wire and how much is cell.
# Settings: ARRIVALS_DB, ARRIVALS_CORNER (slow or fast), ARRIVALS_SPEF (none: estimate from placement), ARRIVALS_RC_TCL (wire RC read
# before that estimate), ARRIVALS_ESTIMATE (placement or global_routing), ARRIVALS_GUIDES, ARRIVALS_SDC, ARRIVALS_OUT.

proc fail {text} {
  puts "clock_arrivals: $text"
  puts "clock_arrivals: FAIL"
  exit 1
}
foreach variable {ARRIVALS_DB ARRIVALS_CORNER ARRIVALS_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(ARRIVALS_CORNER)
set sdc [expr {[info exists ::env(ARRIVALS_SDC)] ? $::env(ARRIVALS_SDC) : "$root/constraints/btf_func.sdc"}]
set libraries [dict create \
  slow [list "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"] \
  fast [list "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"]]
if {![dict exists $libraries $corner]} {
  fail "unknown corner '$corner'"
}
read_db $::env(ARRIVALS_DB)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  read_spef $::env(ARRIVALS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # A script of the tree stage's own wire RC, read after the platform's
  if {[info exists ::env(ARRIVALS_RC_TCL)] && $::env(ARRIVALS_RC_TCL) ne ""} {
    source $::env(ARRIVALS_RC_TCL)
  }
  # Global routes give a closer estimate than placement, once a stage has them
  if {[info exists ::env(ARRIVALS_ESTIMATE)] && $::env(ARRIVALS_ESTIMATE) eq "global_routing"} {
    if {[info exists ::env(ARRIVALS_GUIDES)] && $::env(ARRIVALS_GUIDES) ne ""} {
      read_guides $::env(ARRIVALS_GUIDES)
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Walk from a clock pin up to the port, returning the stages as {cell master input_arrival output_arrival} from the root down
proc stages_above {pin} {
  set stages {}
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] in {clk axi_aclk}} {
      break
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "cell [get_full_name $cell] has no clock input"
    }
    set stage [list [get_full_name $cell] [get_property $cell ref_name] \
      [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise]]
    set stages [linsert $stages 0 $stage]
    if {![dict exists $::stage_seen [lindex $stage 0]]} {
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      dict set ::stage_seen [lindex $stage 0] [list {*}$stage [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
        [llength [get_pins -of_objects $net -filter "direction == input"]]]
    }
    set pin $input
  }
  return $stages
}

set stage_seen {}
set sinks [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]]
set handle [open $::env(ARRIVALS_OUT) w]
puts $handle "# clock_arrivals.tcl: corner $corner, parasitics [expr {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne "" ? [file tail $::env(ARRIVALS_SPEF)] : "placement estimate"}]"
puts $handle "sink\tclock\tarrival\tx_um\ty_um\ttap\tleaf_driver\tstages\tcell_ns\twire_ns\tdelay_stages"
set count 0
foreach pin [lsort -unique $sinks] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set stages [stages_above $pin]
  set cell_ns 0.0
  set wire_ns 0.0
  set previous 0.0
  set tap "-"
  set delays 0
  foreach stage $stages {
    lassign $stage name master input output
    set wire_ns [expr {$wire_ns + $input - $previous}]
    set cell_ns [expr {$cell_ns + $output - $input}]
    set previous $output
    if {[string match clk_tap_* $name]} {
      regsub {^clk_tap_(.*?)(_[0-9]+)?$} $name {\1} tap
    }
    if {[string match sg13g2_dlygate* $master] || [string match *lift* $name] || [string match *delay* $name]} {
      incr delays
    }
  }
  set wire_ns [expr {$wire_ns + $arrival - $previous}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  puts $handle [format "%s\t%s\t%.4f\t%.1f\t%.1f\t%s\t%s\t%d\t%.4f\t%.4f\t%d" [get_full_name $pin] [get_full_name $clocks] $arrival \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $tap [lindex [lindex $stages end] 0] [llength $stages] $cell_ns $wire_ns $delays]
  incr count
}
close $handle

# Each buffer, gate and delay stage of the trees once, with its input and output arrival
set handle [open $::env(ARRIVALS_OUT).stages w]
puts $handle "cell\tmaster\tinput_arrival\toutput_arrival\tx_um\ty_um\tinput_net_loads"
dict for {name stage} $stage_seen {
  lassign $stage name master input output x y loads
  puts $handle [format "%s\t%s\t%.4f\t%.4f\t%.1f\t%.1f\t%d" $name $master $input $output $x $y $loads]
}
close $handle
puts "clock_arrivals: $count sinks written to $::env(ARRIVALS_OUT)"
