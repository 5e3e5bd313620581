# Core outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the wrapper's hold delay cells through every buffer removal
# remove_buffers takes the delay cells for ABC buffers, here and again in timing-driven global placement, and the
# SRAM inputs then miss hold. Their nets are set dont_touch rather than the cells, because a dont_touch cell stops
# the placer's repair from buffering any net that reaches it.
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
puts "outline: nets of $kept hold delay cells set dont_touch"

# Remove the ABC buffers before the cells are counted
remove_buffers

# Sum standard-cell and macro area
set std_area 0.0
set macro_area 0.0
set flops 0
set tie_loads 0
set tie_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getName] eq "sg13g2_dfrbpq_1"} {
    incr flops
  }
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    incr tie_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}

# Add what scan replacement and tie repair will add
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_area [expr {$flops * ([master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1])}]
set tie_area [expr {($tie_loads - $tie_cells) * [master_area sg13g2_tiehi]}]
set cell_area [expr {$std_area + $scan_area + $tie_area}]

# Size the core at the target utilization and aspect
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set core_site [$lib findSite CoreSite]
  }
}
set row [expr {[$core_site getHeight] / double($dbu)}]
set site [expr {[$core_site getWidth] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $::env(BTF_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(BTF_ASPECT))}]
set height [expr {round($height / $row) * $row}]
set width [expr {round($height * $::env(BTF_ASPECT) / $site) * $site}]
set margin_x [expr {ceil($::env(BTF_CORE_MARGIN) / $site) * $site}]
set margin_y [expr {ceil($::env(BTF_CORE_MARGIN) / $row) * $row}]

# Keep the core frozen at RTL freeze, where one is given
# The chip keeps a site of that size, so a later netlist goes into the same core at a slightly higher utilization.
set derived_width $width
set derived_height $height
if {[info exists ::env(BTF_FROZEN_CORE)] && $::env(BTF_FROZEN_CORE) ne ""} {
  lassign $::env(BTF_FROZEN_CORE) width height
  puts [format "outline: frozen core %.2f x %.2f um in place of the derived %.2f x %.2f um" $width $height \
    $derived_width $derived_height]
}

# Check that the SRAM rows and channels fit, one row of two SRAMs for each lane
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set lanes [expr {round($macro_area / ($sram_width * $sram_height)) / 2}]
set channel [expr {($height - $lanes * $sram_height) / 2}]
set left [expr {$width - 2 * $sram_width - 3 * $::env(BTF_SRAM_GAP)}]
if {$channel < 150 || $left < 300} {
  error "outline: core $width x $height leaves channels of $channel um and a left region of $left um"
}

set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

# Write the derivation
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
    "standard cells after buffer removal (um2)" [format %.0f $std_area] \
    "flops to be scan-replaced" $flops \
    "scan replacement (um2)" [format %.0f $scan_area] \
    "tie cells to be added (um2)" [format %.0f $tie_area] \
    "standard cells at floorplan (um2)" [format %.0f $cell_area] \
    "macros (um2)" [format %.0f $macro_area] \
    "SRAM rows (lanes)" $lanes \
    "target utilization" $::env(BTF_UTILIZATION) \
    "core derived at the target (um)" [format "%.2f x %.2f" $derived_width $derived_height] \
    "utilization in the core" [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]] \
    "core area (um2)" [format %.0f [expr {$width * $height}]] \
    "core width (um)" [format %.2f $width] \
    "core height (um)" [format %.2f $height] \
    "channel height (um)" [format %.2f $channel] \
    "left region width (um)" [format %.2f $left] \
    "die width (um)" [format %.2f [expr {$width + 2 * $margin_x}]] \
    "die height (um)" [format %.2f [expr {$height + 2 * $margin_y}]]] {
  puts $report [format "%-44s %s" $label $value]
  puts [format "outline: %-44s %s" $label $value]
}
close $report
