# Diodes at far-driven SRAM inputs

# Put an antenna diode beside each SRAM input whose driver stands far away
# The router reaches an SRAM pin from its driver on the lower metals, and the kit's deck and repair_antennas count the driver's drain as protection even where only a higher metal joins it. A net driven from 280 um away then broke the limit on Metal3 in the strict deck, so every input driven from more than 100 um gets its own diode.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    incr count
    set diode [odb::dbInst_create $block $diode_master sram_diode_$count]
    foreach diode_iterm [$diode getITerms] {
      if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
        $diode_iterm connect $net
      }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
}
puts "sram_diodes: $count diodes beside SRAM inputs driven from more than 100 um"

# Legalize the diodes and join their supplies
detailed_placement
global_connect
