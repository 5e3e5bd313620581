# Revision A1 on spare cells

# Register name as the RTL gives it, from an instance name of the netlist
proc a1_plain_name {name} {
  regsub {\$_.*$} [string map {\\ ""} $name] "" name
  return $name
}

proc a1_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc a1_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Nets that carry a net's value through buffers (polarity 0) or inverters (polarity 1), and through hold delay cells
# where delays is 1
proc a1_copies {net polarity depth {delays 0}} {
  set copies [list [list $net $polarity]]
  if {$depth == 0} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[0-9]+$} $master] || ($delays && [regexp {^sg13g2_dlygate4sd[123]_1$} $master])} {
      set output [[$inst findITerm X] getNet]
      set next $polarity
    } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      set output [[$inst findITerm Y] getNet]
      set next [expr {1 - $polarity}]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend copies {*}[a1_copies $output $next [expr {$depth - 1}] $delays]
    }
  }
  return $copies
}

# Tell whether a net has wires or vias on Metal5, as route.py lists them in ::a1_metal5
proc a1_on_metal5 {net} {
  return [expr {[info exists ::a1_metal5] && [dict exists $::a1_metal5 [$net getName]]}]
}

# Net of a source, with its free load checked
proc a1_source {source gates registers old_d tie_high} {
  lassign [split $source :] kind name
  switch -- $kind {
    g {
      if {![dict exists $gates $name]} {
        error "a1 map: gate '$name' is used before it is made"
      }
      return [dict get $gates $name]
    }
    d {
      if {[dict exists $old_d $name]} {
        return [dict get $old_d $name]
      }
      if {![dict exists $registers $name]} {
        error "a1 map: register '$name' is not in the block"
      }
      set net [[[dict get $registers $name] findITerm D] getNet]
      if {$net eq "NULL"} {
        error "a1 map: register '$name' has no D net"
      }
      return $net
    }
    tie1 {
      return $tie_high
    }
    q - qn {
      if {![dict exists $registers $name]} {
        error "a1 map: register '$name' is not in the block"
      }
      set q [[dict get $registers $name] findITerm Q]
      set want [expr {$kind eq "qn" ? 1 : 0}]
      # A copy through a hold delay cell is taken only where every plain copy is full, since it arrives later
      set best ""
      foreach delays {0 1} {
        foreach copy [a1_copies [$q getNet] 0 3 $delays] {
          lassign $copy net polarity
          # A port's net is left alone, so that the abstract and the port timing stay A0's, and so is a net with wires
          # on Metal5, since a touched net is routed again below it and Metal5 keeps A0's mask
          if {$polarity != $want || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [a1_on_metal5 $net]} {
            continue
          }
          if {$best eq "" || [a1_loads $net] < [a1_loads $best]} {
            set best $net
          }
        }
        if {$best ne "" && [a1_loads $best] < $::a1_max_fanout} {
          break
        }
      }
      if {$best eq ""} {
        error "a1 map: no [expr {$want ? "inverted" : "true"}] copy of $name's Q"
      }
      if {[a1_loads $best] >= $::a1_max_fanout} {
        error "a1 map: every copy of $name's Q has $::a1_max_fanout loads or more"
      }
      return $best
    }
  }
  error "a1 map: source '$source' is not understood"
}

# Spare by cluster, kind and number, checked to be free
proc a1_spare {block cluster kind number} {
  set name spare_${cluster}_${kind}_$number
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "a1 map: spare $name is missing"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SCD SCE CLK RESET_B}} {
      if {[a1_driver_master $net] ne "sg13g2_tielo"} {
        error "a1 map: spare $name is already used (pin $pin is on [$net getName])"
      }
    }
    if {[$iterm isOutputSignal] && $kind ne "dff" && [a1_loads $net] > 0} {
      error "a1 map: spare $name is already used (its output drives [$net getName])"
    }
  }
  return $inst
}

proc a1_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "a1 map: [$inst getName] has no pin $pin"
  }
  # Lift dont_touch on the spare and its tie net for the edit, and set it again after
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 1]
}

# Nearest tie-high cell's net to a point
proc a1_tie_high {block x y} {
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [a1_loads $net] >= $::a1_max_fanout} {
      continue
    }
    lassign [$inst getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "a1 map: no tie-high cell found"
  }
  return [lindex $best 1]
}

proc a1_pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $nets
}

# Map the logic table onto the spares and make the joins
# Returns the nets whose connections changed.
proc a1_map {table} {
  set ::a1_max_fanout 8
  set block [ord::get_db_block]
  set before [a1_pin_nets $block]

  # Registers by their RTL names
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
      set name [a1_plain_name [$inst getName]]
      if {[dict exists $registers $name]} {
        error "a1 map: two registers are named $name"
      }
      dict set registers $name $inst
    }
  }

  # Read the table
  set handle [open $table]
  set gates_rows {}
  set joins {}
  set header 0
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header} {
      if {$fields ne {cluster kind name pins}} {
        error "a1 map: unexpected header '$line'"
      }
      set header 1
    } elseif {[lindex $fields 0] eq "join"} {
      if {[llength $fields] != 4} {
        error "a1 map: join line '$line' is not parsed"
      }
      lappend joins [lrange $fields 1 3]
    } else {
      if {[llength $fields] < 3} {
        error "a1 map: line '$line' is not parsed"
      }
      lappend gates_rows $fields
    }
  }
  close $handle

  # Take the old D nets of the join pins
  set old_d {}
  set join_pins {}
  foreach join $joins {
    lassign $join register pin gate
    if {![dict exists $registers $register]} {
      error "a1 map: join register '$register' is not in the block"
    }
    set iterm [[dict get $registers $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "a1 map: join pin $register/$pin is not there"
    }
    dict set old_d $register [$iterm getNet]
    lappend join_pins "[[dict get $registers $register] getName]/$pin"
  }

  # Take a spare for every gate and make its output net
  # Each gate takes the lowest-numbered spare of its kind whose pins in use each keep a free Metal2 track, as
  # ::a1_blocked lists them; the held wires of other nets would leave the router no access to the rest.
  set gates {}
  set spares {}
  set taken {}
  foreach row $gates_rows {
    lassign $row cluster kind name
    set pins [lmap pair [lrange $row 3 end] {lindex [split $pair =] 0}]
    lappend pins [expr {$kind eq "dff" ? "Q" : [expr {$kind in {buf and2 or2 mux2 xor2} ? "X" : "Y"}]}]
    for {set number 1} {1} {incr number} {
      set candidate spare_${cluster}_${kind}_$number
      if {[$block findInst $candidate] eq "NULL"} {
        error "a1 map: no spare $cluster $kind left for $name ($candidate is missing)"
      }
      if {$candidate in $taken} {
        continue
      }
      set blocked {}
      if {[info exists ::a1_blocked] && [dict exists $::a1_blocked $candidate]} {
        foreach pin $pins {
          if {$pin in [dict get $::a1_blocked $candidate]} {
            lappend blocked $pin
          }
        }
      }
      if {[llength $blocked] > 0} {
        puts "a1 map: $candidate passed over for $name, no free Metal2 track over pin [join $blocked {, }]"
        continue
      }
      # A pin that the map moves leaves its net, whose route is then made again below Metal5. A spare whose pin in use
      # sits on a net with wires on Metal5 (a spare tie net can run there) is passed over, so that Metal5 and Via4 keep
      # A0's masks (spare_bus_tie_6_lo on A0's layout of release 1.5.1).
      set high {}
      foreach pin [lrange $pins 0 end-1] {
        set iterm [[$block findInst $candidate] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [a1_on_metal5 [$iterm getNet]]} {
          lappend high "$pin on [[$iterm getNet] getName]"
        }
      }
      if {[llength $high] > 0} {
        puts "a1 map: $candidate passed over for $name, [join $high {, }] runs on Metal5"
        continue
      }
      break
    }
    lappend taken $candidate
    set inst [a1_spare $block $cluster $kind $number]
    dict set spares $name $inst
    if {$kind eq "dff"} {
      dict set gates $name [[$inst findITerm Q] getNet]
    } else {
      set output [expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]
      set iterm [$inst findITerm $output]
      if {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set net [odb::dbNet_create $block a1_$name]
        $iterm connect $net
      }
      dict set gates $name $net
    }
  }

  # Wire each spare's inputs
  foreach row $gates_rows {
    lassign $row cluster kind name
    set inst [dict get $spares $name]
    set tie_high ""
    if {[string first =tie1 $row] >= 0} {
      lassign [$inst getLocation] x y
      set tie_high [a1_tie_high $block $x $y]
    }
    foreach pair [lrange $row 3 end] {
      lassign [split $pair =] pin source
      set net [a1_source $source $gates $registers $old_d $tie_high]
      a1_connect $inst $pin $net
      puts "a1 map: $name on [$inst getName], $pin from [$net getName] ($source)"
    }
  }

  # Hang the join pins on the new gates
  foreach join $joins {
    lassign $join register pin source
    set gate [string range $source 2 end]
    if {[string range $source 0 1] ne "g:" || ![dict exists $gates $gate]} {
      error "a1 map: join gate '$gate' is not made"
    }
    set net [dict get $gates $gate]
    a1_connect [dict get $registers $register] $pin $net
    puts "a1 map: join $register/$pin from [$net getName] ($source), its old net [[dict get $old_d $register] getName] kept on a spare input"
  }

  # Check what changed
  set after [a1_pin_nets $block]
  set touched {}
  set spare_pins 0
  set other_pins {}
  dict for {pin net} $after {
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : ""}]
    if {$old eq $net} {
      continue
    }
    foreach name [list $old $net] {
      if {$name ne "" && $name ni $touched} {
        lappend touched $name
      }
    }
    if {[string match spare_* $pin]} {
      incr spare_pins
    } elseif {$pin ni $join_pins} {
      lappend other_pins $pin
    }
  }
  if {[llength $other_pins] > 0} {
    error "a1 map: pins other than spares' and joins' changed: $other_pins"
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [a1_loads $net] > $::a1_max_fanout} {
      error "a1 map: net $name has [a1_loads $net] loads"
    }
  }
  puts "a1 map: [dict size $spares] spares used, $spare_pins spare pins and [llength $join_pins] join pins rewired,\
    [llength $touched] nets touched"
  return [lmap name $touched {$block findNet $name}]
}
