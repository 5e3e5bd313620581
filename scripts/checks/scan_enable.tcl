# Scan control arrival in shift

set root [file normalize [file join [file dirname [info script]] .. ..]]
set ports {scan_en scan_mode}

proc say {text} {
  puts "scan_enable: $text"
  flush stdout
}

proc fail {text} {
  say $text
  puts "scan_enable: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Judge a report and print the figures of each port
proc judge {report} {
  global ports
  if {![file readable $report]} {
    say "report $report is missing"
    return 0
  }
  set corner ""
  set expected {}
  set budgets {}
  set arrivals {}
  set untimed {}
  set count -1
  set read 0
  set handle [open $report]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind eq "corner" && [llength $fields] == 2} {
      set corner [lindex $fields 1]
    } elseif {$kind eq "port" && [llength $fields] == 5 && [string is double -strict [lindex $fields 2]] \
                && [string is double -strict [lindex $fields 3]] && [string is integer -strict [lindex $fields 4]]} {
      lassign $fields - port period input_delay loads
      dict set budgets $port [list [expr {$period - $input_delay}] $period $input_delay]
      dict set expected $port $loads
    } elseif {$kind eq "load" && [llength $fields] == 6 && [string is double -strict [lindex $fields 4]]} {
      lassign $fields - port pin cell arrival slack
      dict lappend arrivals $port [list $arrival $pin $cell $slack]
      incr read
    } elseif {$kind eq "untimed" && [llength $fields] == 4} {
      lassign $fields - port pin cell
      dict lappend untimed $port "$pin ($cell)"
      incr read
    } elseif {$kind eq "end" && [llength $fields] == 2 && [string is integer -strict [lindex $fields 1]]} {
      set count [lindex $fields 1]
    } else {
      close $handle
      say "$report line $number is not parsed: $line"
      return 0
    }
  }
  close $handle

  # Check that the report is whole
  if {$corner eq ""} {
    say "$report names no corner"
    return 0
  }
  if {$count != $read} {
    say "$report is cut short: $read loads read, its end line says $count"
    return 0
  }

  set passed 1
  foreach port $ports {
    if {![dict exists $budgets $port]} {
      say "$corner: $port is not in $report"
      set passed 0
      continue
    }
    lassign [dict get $budgets $port] budget period input_delay
    set timed [expr {[dict exists $arrivals $port] ? [dict get $arrivals $port] : {}}]
    set lost [expr {[dict exists $untimed $port] ? [dict get $untimed $port] : {}}]
    set loads [expr {[llength $timed] + [llength $lost]}]
    if {$loads != [dict get $expected $port] || $loads == 0} {
      say "$corner: $port has [dict get $expected $port] loads in the fanout and $loads in the report"
      set passed 0
      continue
    }

    # Compare the latest arrival with the budget
    if {[llength $timed] > 0} {
      set ranked [lsort -real -decreasing -index 0 $timed]
      lassign [lindex $ranked 0] latest worst cell slack
      set over 0
      foreach entry $ranked {
        if {[lindex $entry 0] > $budget} {
          incr over
        }
      }
      set verdict ok
      if {$over > 0} {
        set verdict "OVER BUDGET at $over of its loads"
        set passed 0
      }
      say [format "%s: %-9s %5d loads, latest %.3f ns from the port (input delay not counted) at %s (%s, slack %s ns), budget %.3f ns (%.1f ns period less %.1f ns input delay), %s" \
        $corner $port $loads $latest $worst $cell $slack $budget $period $input_delay $verdict]
    }

    # Flag loads that no path from the port reaches
    if {[llength $lost] > 0} {
      say "$corner: $port reaches [llength $lost] of its loads with no timed path, for example [join [lrange $lost 0 2] {, }]"
      set passed 0
    }
  }
  return $passed
}

# Time the scan controls in shift and write the report
proc measure {report} {
  global root ports
  set database [setting SCAN_ENABLE_DB]
  set spef [setting SCAN_ENABLE_SPEF]
  set sdc [setting SCAN_ENABLE_SDC "$root/constraints/btf_shift.sdc"]
  set libraries [list "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
  if {$database eq "" || $spef eq ""} {
    fail "SCAN_ENABLE_DB and SCAN_ENABLE_SPEF must name the database and its slow-corner SPEF"
  }
  foreach file [concat [list $database $spef $sdc] $libraries] {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }

  # Read the design at the slow corner
  say "reading $database"
  read_db $database
  foreach library $libraries {
    read_liberty $library
  }
  say "reading $sdc with the case analysis on [join $ports { and }] lifted"
  read_sdc $sdc
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  say "reading parasitics from $spef"
  read_spef $spef

  # Collect the drivers that the SPEF leaves bare
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }

  set handle [open $report w]
  puts $handle "# scan_enable.tcl report: latest arrival in ns from each scan control port to each of its loads"
  puts $handle "corner\tslow_1p08V_125C"
  set written 0
  foreach port $ports {
    set object [get_ports $port]

    # List the loads, leaving out antenna diodes
    # A diode pin has no timing check, so it would always show as untimed.
    set loads {}
    set diodes 0
    foreach pin [get_fanout -from $object -endpoints_only -flat -trace_arcs all] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match "*antenna*" $cell]} {
        incr diodes
        continue
      }
      dict set loads [get_full_name $pin] $cell
    }
    say "$port: [dict size $loads] loads, $diodes antenna diode pins left out"

    # Refuse a tree with a net that has no parasitics
    set bare {}
    set drivers [list $port]
    foreach pin [get_fanout -from $object -flat -trace_arcs all] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        lappend bare $driver
      }
    }
    if {[llength $bare] > 0} {
      close $handle
      fail "$port: [llength $bare] of [llength $drivers] drivers in its tree have no parasitics in $spef, for example [lrange $bare 0 2]"
    }
    say "$port: [llength $drivers] drivers in its tree, each with parasitics"

    # Time every load from the port
    set ends [find_timing_paths -from $object -path_delay max -group_path_count [expr {[dict size $loads] + 100}] \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set period ""
    set input_delay ""
    set timed {}
    foreach end $ends {
      set points [get_property $end points]
      set start [lindex $points 0]
      if {[get_full_name [get_property $start pin]] ne $port} {
        continue
      }
      if {$input_delay eq ""} {
        set input_delay [get_property $start arrival]
        set period [get_property [get_property $end startpoint_clock] period]
      }
      set pin [get_full_name [get_property $end endpoint]]
      set arrival [expr {[get_property [lindex $points end] arrival] - [get_property $start arrival]}]
      if {![dict exists $timed $pin] || $arrival > [lindex [dict get $timed $pin] 0]} {
        dict set timed $pin [list $arrival [get_property $end slack]]
      }
    }
    if {$input_delay eq ""} {
      set input_delay 0.0
      set period 0.0
      say "$port: no path from the port is timed"
    }
    puts $handle [format "port\t%s\t%.3f\t%.3f\t%d" $port $period $input_delay [dict size $loads]]
    dict for {pin cell} $loads {
      if {[dict exists $timed $pin]} {
        lassign [dict get $timed $pin] arrival slack
        puts $handle [format "load\t%s\t%s\t%s\t%.3f\t%.3f" $port $pin $cell $arrival $slack]
      } else {
        puts $handle "untimed\t$port\t$pin\t$cell"
      }
      incr written
    }
  }
  puts $handle "end\t$written"
  close $handle
  say "report written to $report"
}

proc main {} {
  foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set"
    }
  }

  # Time the design unless a report is given
  set report [setting SCAN_ENABLE_REPORT]
  if {$report eq ""} {
    set out [setting SCAN_ENABLE_OUT "$::root/build/checks/scan_enable"]
    file mkdir $out
    set report "$out/scan_enable.tsv"
    file delete $report
    measure $report
  }
  say "judging $report"
  if {![judge $report]} {
    fail "a scan control misses its budget or reaches a load untimed"
  }
  puts "scan_enable: PASS"
  exit 0
}

if {[catch {main} message]} {
  fail "stopped by an unexpected error: $message"
}
