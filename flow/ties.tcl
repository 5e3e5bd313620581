# Tie cell sharing, the floorplan's last step
#
# The flow's tie repair gives every constant input a tie cell of its own: the reset pins of the registers that have no
# reset, and the SRAMs' test and mask pins, about 2,800 cells of 7.3 um2 in revision A0. Here the ties of one register's
# bits, and of neighbouring SRAM pins of one macro and one value, share a tie cell, at most BTF_TIE_LOADS loads to a
# cell as the spare clusters have, and an SRAM group spans at most BTF_TIE_SPAN um between its first and last pin. A
# tie drives no timing path, so a shared one changes no arc. Ties of ports, of a load that is neither a register's reset
# pin nor an SRAM pin, and dont_touch ties keep their own cell. The macros are placed by now, so the SRAM pins are
# grouped by where they lie; the registers are not, so their bits are grouped by name, in the order of their index.

set block [ord::get_db_block]
set tie_limit [expr {[info exists ::env(BTF_TIE_LOADS)] ? $::env(BTF_TIE_LOADS) : 8}]
set tie_span [expr {[info exists ::env(BTF_TIE_SPAN)] ? $::env(BTF_TIE_SPAN) : 30.0}]
set dbu [$block getDbUnitsPerMicron]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The index of a bit in a name such as u_drain.skid_data[12], and the name without it
proc tie_register_key {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name 0]
}

set groups [dict create]
set kept 0
set before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  incr before
  set out [tie_output $inst]
  set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  if {[$inst isDoNotTouch] || $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    incr kept
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    incr kept
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set pin [[$load getMTerm] getName]
  if {[[$load_inst getMaster] isBlock]} {
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [list macro [$load_inst getName] $master] [list $x $y $inst $load]
  } elseif {$pin eq "RESET_B" && [string match sg13g2_*dfrbp* [[$load_inst getMaster] getName]]} {
    lassign [tie_register_key [$load_inst getName]] base index
    dict lappend groups [list register $base $master] [list $index 0 $inst $load]
  } else {
    incr kept
  }
}

# Move each load of a group onto the group's first tie, and remove the ties left without a load
set removed 0
set shared 0
dict for {key members} $groups {
  set kind [lindex $key 0]
  if {$kind eq "macro"} {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
  } else {
    set members [lsort -integer -index 0 $members]
  }
  set head ""
  set count 0
  foreach member $members {
    lassign $member x y inst load
    set start_new [expr {$head eq "" || $count >= $tie_limit}]
    if {!$start_new && $kind eq "macro"} {
      lassign $head hx hy
      set start_new [expr {(abs($x - $hx) + abs($y - $hy)) > $tie_span * $dbu}]
    }
    if {$start_new} {
      set head [list $x $y [[tie_output $inst] getNet]]
      set count 1
      incr shared
      continue
    }
    set old [$load getNet]
    $load disconnect
    $load connect [lindex $head 2]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    incr count
    incr removed
  }
}

set after [expr {$before - $removed}]
puts [format "ties: %d tie cells, %d kept as they are, %d loads in %d groups now on %d shared cells, %d removed, %d left" \
  $before $kept [expr {$shared + $removed}] [dict size $groups] $shared $removed $after]
if {$removed == 0} {
  error "ties: no tie cell was shared"
}
