# Parasitics at sign-off's scaling, and the slew, capacitance and fanout that sign-off's electrical check holds
# Sourced by the ECO's rounds (flow/eco.tcl) and by its last step (flow/eco_verify.tcl), in every part.

# Read parasitics at each corner's RC
# The flow extracts at nominal RC, while sign-off times the slow corner with 1.12 times the capacitance and the fast one with 0.88, so the ECO reads copies scaled the same way and repairs what sign-off will see.
proc read_corner_parasitics {spef tag} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $spef]
    set copy_path $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    set copy [open $copy_path w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {!$scaled && [string match {[*]C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "eco: unexpected capacitance unit '$line' in $spef"
        }
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $copy $line
    }
    close $source
    close $copy
    if {!$scaled} {
      error "eco: no capacitance unit in $spef"
    }
    read_spef -corner $corner $copy_path
  }
}

# Stop unless every net with a load has parasitics
# A driver with no annotation at all is allowed only on a net with no load (the tree's dummy loads, unused SRAM outputs and
# unused port bits). A partly annotated driver is a net the SPEF reader could not follow, as when a net shares its name
# with an instance, and the ECO would repair it blind. Both corners read copies of one SPEF, so one report covers both.
proc require_parasitics {tag} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set unannotated 0
  set partial 0
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial $count
      if {$count > 0} {
        lappend missing "$count partly annotated drivers"
      }
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing "[get_full_name $net] (driver $name)"
      }
    } elseif {$line ne "" && ![string match "  *" $line] && $section eq ""} {
      error "eco: unexpected line in the annotation report: $line"
    }
  }
  if {$section eq ""} {
    error "eco: the annotation report has no count"
  }
  puts "eco: $tag parasitics, $unannotated drivers without any (nets with no load allowed), $partial partly"
  if {[llength $missing] > 0} {
    error "eco: $tag parasitics miss [llength $missing] nets, for example [lrange $missing 0 4]"
  }
}

# Every pin of one check at one corner, as {pin limit value slack}
# check is slew or capacitance. Every pin with a limit is listed, so an empty report is an error, as is any line that
# is not a row, a heading or a rule.
proc electrical_rows {check scene} {
  switch -- $check {
    slew {set option -max_slew; set heading "max slew"; set column Slew}
    capacitance {set option -max_capacitance; set heading "max capacitance"; set column Cap}
    default {error "eco: no check named $check"}
  }
  sta::redirect_string_begin
  report_check_types $option -max_count 10000000 -digits 5 -scenes $scene
  set report [sta::redirect_string_end]
  set rows {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$} $line -> name limit value slack]} {
      lappend rows [list $name $limit $value $slack]
    } elseif {$line ni [list "" $heading] && ![regexp "^Pin\\s+Limit\\s+$column\\s+Slack\$" $line] &&
      ![regexp {^-+$} $line]} {
      error "eco: unexpected line in the $check report at $scene: $line"
    }
  }
  if {[llength $rows] == 0} {
    error "eco: the $check report at $scene lists no pin"
  }
  return $rows
}

# The nets whose loads exceed the fanout limit, as sign-off counts them
# Sign-off holds every net to 8 loads, clock nets too, and leaves antenna diodes aside.
proc nets_over_signoff_fanout {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over [list [$net getName] $loads]
    }
  }
  return $over
}

# The cell pin that drives the net of a pin, or "" where a port or a macro drives it or nothing does
proc driving_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  if {[$iterm isOutputSignal]} {
    return $iterm
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# The pin that a report row names, or an empty list
# A row names a pin by its path as the timer prints it: a flattened register's bus bit keeps its escaped brackets
# (u_seq.hdr_inc\[24\]/Q) and a macro in a generated lane has plain ones (u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1]).
# get_pins reads either as a pattern and found the second under no escaping, so the path is looked up as it is.
proc report_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  return $pin
}
