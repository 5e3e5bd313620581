# Clock tree insertion and skew

set limits {clk {2.7 0.6} axi_aclk {2.7 0.6}}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set script [file normalize [info script]]
set out [expr {[info exists ::env(CLOCK_TREE_OUT)] ? $::env(CLOCK_TREE_OUT) : "$root/build/checks/clock_tree"}]
set timeout [expr {[info exists ::env(CLOCK_TREE_TIMEOUT)] ? $::env(CLOCK_TREE_TIMEOUT) : 1800}]

proc say {text} {
  puts "clock_tree: $text"
  flush stdout
}

proc fail {text} {
  say $text
  puts "clock_tree: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Judge one corner's report and print its figures
proc judge {report} {
  global limits
  if {![file readable $report]} {
    say "report $report is missing"
    return 0
  }
  set corner ""
  set count -1
  set arrivals {}
  set crossings {}
  set macro_pins {A_CLK 0 B_CLK 0}
  set handle [open $report]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      corner {
        set corner [lindex $fields 1]
      }
      sink {
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
          close $handle
          say "$report line $number is not parsed: $line"
          return 0
        }
        dict lappend arrivals [lindex $fields 1] [lindex $fields 3]
        if {[regexp {/([AB]_CLK)$} [lindex $fields 2] -> port]} {
          dict incr macro_pins $port
        }
      }
      crossing {
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
          close $handle
          say "$report line $number is not parsed: $line"
          return 0
        }
        dict lappend crossings "[lindex $fields 1] to [lindex $fields 2]" [expr {[lindex $fields 6] - [lindex $fields 5]}]
      }
      end {
        set count [lindex $fields 1]
      }
      default {
        close $handle
        say "$report line $number is not parsed: $line"
        return 0
      }
    }
  }
  close $handle

  # Check that the report is whole
  if {$corner eq ""} {
    say "$report names no corner"
    return 0
  }
  set sinks 0
  dict for {clock values} $arrivals {
    incr sinks [llength $values]
  }
  if {$count != $sinks} {
    say "$report is cut short: $sinks sinks read, its end line says $count"
    return 0
  }

  # Count the SRAMs by their two clock pins, where a count is given
  # A sink pattern that finds no SRAM would otherwise leave the macros out of the insertion and skew unnoticed.
  set passed 1
  set srams [setting CLOCK_TREE_SRAMS]
  if {$srams ne ""} {
    if {![string is integer -strict $srams] || $srams < 1} {
      say "CLOCK_TREE_SRAMS '$srams' is not a count of SRAMs"
      return 0
    }
    set found [dict get $macro_pins A_CLK]
    if {$found != $srams || [dict get $macro_pins B_CLK] != $srams} {
      say "$corner: $found A_CLK and [dict get $macro_pins B_CLK] B_CLK sinks in $report, $srams SRAMs expected"
      set passed 0
    } else {
      say "$corner: $srams SRAMs, each with both clock pins among the sinks"
    }
  }

  # Compare insertion and skew with the limits
  dict for {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    if {![dict exists $arrivals $clock]} {
      say "$corner: no sink of $clock in $report"
      set passed 0
      continue
    }
    set values [dict get $arrivals $clock]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict "OVER LIMIT"
      set passed 0
    }
    say [format "%s: %-8s %5d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), earliest %.3f ns, %s" \
      $corner $clock [llength $values] $latest $insertion_limit $skew $skew_limit $earliest $verdict]
    if {![mean_arrival $corner $clock $values]} {
      set passed 0
    }
  }
  if {[dict size $crossings] == 0} {
    say "$corner: no path between the two clocks found"
  }
  dict for {direction differences} $crossings {
    set total 0.0
    foreach difference $differences {
      set total [expr {$total + $difference}]
    }
    say [format "%s: %s, %d endpoints, capture minus launch arrival %.3f ns mean, %.3f to %.3f ns (information only)" \
      $corner $direction [llength $differences] [expr {$total / [llength $differences]}] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  return $passed
}

# Write the mean arrival of a clock, and hold it to a reference part's where one is given
# The chip balances its own tree to the block's mean arrival, so a second implementation of the same function keeps
# each clock's mean within CLOCK_TREE_ARRIVAL_WINDOW of the reference at every corner.
proc mean_arrival {corner clock values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set means [setting CLOCK_TREE_MEANS]
  if {$means ne ""} {
    set handle [open $means a]
    puts $handle [format "%s\t%s\t%.4f" $corner $clock $mean]
    close $handle
  }
  set reference [setting CLOCK_TREE_ARRIVAL_REFERENCE]
  if {$reference eq ""} {
    say [format "%s: %-8s mean arrival %.3f ns" $corner $clock $mean]
    return 1
  }
  if {![file readable $reference]} {
    say "arrival reference $reference is missing"
    return 0
  }
  set found ""
  set handle [open $reference]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      close $handle
      say "$reference line $number is not parsed: $line"
      return 0
    }
    if {[lindex $fields 0] eq $corner && [lindex $fields 1] eq $clock} {
      set found [lindex $fields 2]
    }
  }
  close $handle
  if {$found eq ""} {
    say "$corner: $reference gives no mean arrival of $clock"
    return 0
  }
  set window [setting CLOCK_TREE_ARRIVAL_WINDOW 0.10]
  set difference [expr {$mean - $found}]
  set verdict ok
  if {abs($difference) > $window} {
    set verdict "OUTSIDE THE WINDOW"
  }
  say [format "%s: %-8s mean arrival %.3f ns, reference %.3f ns, difference %+.3f ns (window %.2f), %s" \
    $corner $clock $mean $found $difference $window $verdict]
  return [expr {$verdict eq "ok"}]
}

# Measure one corner in this session and write its report
proc measure {corner report} {
  global root
  set database [setting CLOCK_TREE_DB]
  # A corner's own extraction (CLOCK_TREE_SPEF_SLOW, CLOCK_TREE_SPEF_FAST) comes before one given for both corners
  set spef [setting CLOCK_TREE_SPEF_[string toupper $corner] [setting CLOCK_TREE_SPEF]]
  set sdc [setting CLOCK_TREE_SDC "$root/constraints/btf_func.sdc"]
  set libraries [dict create \
    slow [list "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
      "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"] \
    fast [list "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
      "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"]]
  if {![dict exists $libraries $corner]} {
    fail "unknown corner '$corner'"
  }
  foreach file [concat [list $database $sdc] [dict get $libraries $corner]] {
    if {![file readable $file]} {
      fail "$corner: $file is missing"
    }
  }

  # Read the design at this corner
  say "$corner: reading $database"
  read_db $database
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      fail "$corner: $spef is missing"
    }
    say "$corner: reading parasitics from $spef"
    read_spef $spef
  } else {
    say "$corner: no SPEF given, estimating parasitics from placement"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }

  # Collect register and SRAM clock pins with their arrivals
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach pin [get_pins -quiet */A_CLK] {
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
  foreach pin [get_pins -quiet */B_CLK] {
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
  say "$corner: [llength $sinks] register and SRAM clock pins"

  # Refuse a database without a built tree
  # Before the tree is built one net feeds hundreds of clock pins, and after it no leaf net feeds more than a few dozen.
  set sinks_on {}
  foreach pin $sinks {
    dict incr sinks_on [get_full_name [get_nets -of_objects $pin]]
  }
  set widest ""
  set most 0
  dict for {net count} $sinks_on {
    if {$count > $most} {
      set widest $net
      set most $count
    }
  }
  if {$most > 64} {
    fail "$corner: net $widest feeds $most clock pins, so no clock tree is built"
  }
  set handle [open $report w]
  puts $handle "# clock_tree.tcl report: late rise arrival in ns at each clock sink"
  puts $handle "corner\t$corner"
  set arrival_of {}
  set unclocked {}
  set count 0
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    puts $handle "sink\t[get_full_name $clocks]\t$name\t$arrival"
    dict set arrival_of $name $arrival
    incr count
  }
  if {[llength $unclocked] > 0} {
    close $handle
    fail "$corner: [llength $unclocked] sinks are not reached by exactly one clock, for example [lrange $unclocked 0 2]"
  }

  # Pair the registers on paths between the clocks
  foreach {launch capture} {clk axi_aclk axi_aclk clk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set start_pin [clock_pin_of [get_property $end startpoint] $arrival_of]
      set end_pin [clock_pin_of [get_property $end endpoint] $arrival_of]
      if {$start_pin eq "" || $end_pin eq ""} {
        continue
      }
      puts $handle "crossing\t$launch\t$capture\t$start_pin\t$end_pin\t[dict get $arrival_of $start_pin]\t[dict get $arrival_of $end_pin]"
    }
  }
  puts $handle "end\t$count"
  close $handle
  say "$corner: report written to $report"
}

# Find the sink clock pin of the register that owns a path's start or end pin
proc clock_pin_of {pin arrival_of} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  set candidates [list "$cell/CLK"]
  if {[string match "A_*" $port]} {
    set candidates [list "$cell/A_CLK"]
  } elseif {[string match "B_*" $port]} {
    set candidates [list "$cell/B_CLK"]
  }
  foreach candidate $candidates {
    if {[dict exists $arrival_of $candidate]} {
      return $candidate
    }
  }
  return ""
}

# Judge given reports, measure one corner, or run a session per corner and judge both
proc main {} {
  global out script timeout
  foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set"
    }
  }
  file mkdir $out

  # Judge reports that are given, without measuring
  set reports [setting CLOCK_TREE_REPORT]
  if {$reports ne ""} {
    set passed 1
    foreach report [split $reports ","] {
      say "judging $report"
      if {![judge $report]} {
        set passed 0
      }
    }
    if {!$passed} {
      fail "the clock tree misses its limits"
    }
    puts "clock_tree: PASS"
    exit 0
  }

  # Measure one corner in this session
  set corner [setting CLOCK_TREE_CORNER]
  if {$corner ne ""} {
    measure $corner "$out/$corner.tsv"
    exit 0
  }

  # Measure each corner in a session of its own, then judge both
  if {[setting CLOCK_TREE_DB] eq ""} {
    fail "CLOCK_TREE_DB names no database"
  }
  set passed 1
  foreach corner {slow fast} {
    set ::env(CLOCK_TREE_CORNER) $corner
    file delete "$out/$corner.tsv"
    say "$corner: starting a session"
    set channel [open "|timeout $timeout openroad -no_init -no_splash -exit -threads [setting CLOCK_TREE_THREADS 4] $script 2>@1" r]
    while {[gets $channel line] >= 0} {
      if {[string match "clock_tree:*" $line] || [string match "*ERROR*" $line] || [string match "Error*" $line]} {
        puts $line
        flush stdout
      }
    }
    if {[catch {close $channel} message options]} {
      set status [lindex [dict get $options -errorcode] end]
      if {$status eq "124"} {
        say "$corner: the session timed out after $timeout s"
      } else {
        say "$corner: the session failed: $message"
      }
      set passed 0
      continue
    }
    if {![judge "$out/$corner.tsv"]} {
      set passed 0
    }
  }
  unset ::env(CLOCK_TREE_CORNER)
  if {!$passed} {
    fail "the clock tree misses its limits or could not be measured"
  }
  puts "clock_tree: PASS"
  exit 0
}

if {[catch {main} message]} {
  fail "stopped by an unexpected error: $message"
}
