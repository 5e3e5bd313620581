# Supply current of the block at the typical and fast corners, for the current density check
# Computes the power of the routed block with one activity file at each corner, in a session each, and writes the ratio
# of the fast corner's supply current to the typical one's. current_density.py multiplies sign-off's typical current by it.
# Settings: CURRENT_DB, CURRENT_ACTIVITY (a Tcl file of set_power_*_activity calls, such as sign-off's activity run
# writes), CURRENT_SPEF_TYP, CURRENT_SPEF_FAST, CURRENT_SDC, CURRENT_OUT (the factor file), CURRENT_TIMEOUT.

set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] .. ..]]

proc say {text} {
  puts "corner_current: $text"
  flush stdout
}

proc fail {text} {
  say $text
  puts "corner_current: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Supply voltage and libraries of each corner
set corners [dict create \
  typ [dict create volts 1.20 spef CURRENT_SPEF_TYP libraries [list \
    "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]] \
  fast [dict create volts 1.32 spef CURRENT_SPEF_FAST libraries [list \
    "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"]]]

# Power of one corner in this session, printed as a line that the parent reads
proc measure {corner} {
  global corners root
  set database [setting CURRENT_DB]
  set activity [setting CURRENT_ACTIVITY]
  set sdc [setting CURRENT_SDC "$root/constraints/btf_func.sdc"]
  set spef [setting [dict get $corners $corner spef]]
  foreach file [concat [list $database $activity $sdc $spef] [dict get $corners $corner libraries]] {
    if {![file readable $file]} {
      fail "$corner: $file is missing"
    }
  }
  foreach library [dict get $corners $corner libraries] {
    read_liberty $library
  }
  read_db $database
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  # Sign-off's activity file keeps its values in a namespace of its own
  namespace eval ::so {}
  source $activity
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    fail "$corner: no Total line in the power report"
  }
  if {![string is double -strict $total] || $total <= 0} {
    fail "$corner: total power '$total' is not a positive number"
  }
  puts [format "corner_current: POWER %s %.9g" $corner $total]
}

proc main {} {
  global corners script
  foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set"
    }
  }
  set corner [expr {[info exists ::env(CURRENT_CORNER)] ? $::env(CURRENT_CORNER) : ""}]
  if {$corner ne ""} {
    measure $corner
    exit 0
  }
  set out [setting CURRENT_OUT]
  set timeout [setting CURRENT_TIMEOUT 1800]
  set power {}
  foreach corner {typ fast} {
    set ::env(CURRENT_CORNER) $corner
    say "$corner: starting a session"
    set channel [open "|timeout $timeout openroad -no_init -no_splash -exit -threads 4 $script 2>@1" r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^corner_current: POWER (\S+) (\S+)$} $line -> name watts]} {
        dict set power $name $watts
      } elseif {[string match "corner_current:*" $line] || [string match "*ERROR*" $line] || [string match "Error*" $line]} {
        puts $line
      }
    }
    if {[catch {close $channel} message options]} {
      set status [lindex [dict get $options -errorcode] end]
      fail "$corner: the session [expr {$status eq "124" ? "timed out after $timeout s" : "failed: $message"}]"
    }
    if {![dict exists $power $corner]} {
      fail "$corner: the session gave no power"
    }
  }
  unset ::env(CURRENT_CORNER)
  set currents {}
  foreach corner {typ fast} {
    set watts [dict get $power $corner]
    set volts [dict get $corners $corner volts]
    dict set currents $corner [expr {$watts / $volts}]
    say [format "%s: %.3f mW at %.2f V, %.3f mA" $corner [expr {$watts * 1e3}] $volts [expr {$watts / $volts * 1e3}]]
  }
  set factor [expr {[dict get $currents fast] / [dict get $currents typ]}]
  set handle [open $out w]
  puts $handle "# corner_current.tcl: supply current at the fast corner over the typical one, same activity"
  puts $handle [format "typ_mw\t%.6f" [expr {[dict get $power typ] * 1e3}]]
  puts $handle [format "fast_mw\t%.6f" [expr {[dict get $power fast] * 1e3}]]
  puts $handle [format "factor\t%.6f" $factor]
  close $handle
  say [format "fast over typical current %.4f, written to %s" $factor $out]
  puts "corner_current: PASS"
  exit 0
}

if {[catch {main} message]} {
  fail "stopped by an unexpected error: $message"
}
