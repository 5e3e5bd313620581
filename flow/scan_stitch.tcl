# Scan chain stitching by placement

# Share the block and the domains with the procs below, since the flow sources this file inside a proc
global block domain_of held
source $::env(BTF_FLOW)/port_buffers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_per_domain {clk {0 1 2 3 4 5 6} axi_aclk {7}}
set band [expr {60 * $dbu}]

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Make the spare flops first, so that they join their region's chain
source $::env(BTF_FLOW)/spares.tcl
set ::btf_spare_region_table [btf_spare_flops]

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni [dict keys $chains_per_domain]} {
    error "scan: [$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
  set domain_of($inst) $domain
}

# Tell whether a net comes from a port, a tie or another clock domain within a few gates
proc foreign_source {net domain depth} {
  global domain_of
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      return 1
    }
    if {[info exists domain_of($inst)]} {
      return [expr {$domain_of($inst) ne $domain}]
    }
    if {$depth == 0} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [foreign_source [$input getNet] $domain [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Keep each synchronizer's first stage right ahead of its second
# A first stage at a chain's end would feed the scan-out port as well as the next stage.
set follower {}
dict for {domain insts} $flops {
  foreach inst $insts {
    set q [[$inst findITerm Q] getNet]
    set d [[$inst findITerm D] getNet]
    if {$q eq "NULL" || $d eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$q getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {![info exists domain_of($next)] || $domain_of($next) ne $domain} {
      continue
    }
    if {[foreign_source $d $domain 3]} {
      dict set follower $inst $next
    }
  }
}
puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Drop a net and the cells that only drove it
proc drop_dead_net {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Return the net on a pin, creating it if the pin is open
proc pin_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Return the net behind a port's buffer, or the port's own net if it has none
proc port_logic_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![btf_is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
    return $net
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

# Wire one chain from its scan-in port through its flops to its scan-out port
proc stitch {chain insts} {
  global block held

  # Keep the chain's end off a register that feeds a hold delay cell
  # Its scan output's buffer would join a net that is held for the SRAM's hold, and hold repair could then buffer
  # neither. Such registers at the end move to the chain's start, a few sites from where they were.
  set moved 0
  while {$moved < [llength $insts] && [[[lindex $insts end] findITerm Q] getNet] in $held} {
    set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
    incr moved
  }
  if {$moved > 0} {
    puts "scan: chain $chain starts with $moved registers that would have ended it on a held net"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no scan ports for chain $chain"
  }
  set previous [port_logic_net $scan_in]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $insts {
    set scd [$inst findITerm SCD]
    set old [$scd getNet]
    if {$old ne "NULL"} {
      $scd disconnect
      drop_dead_net $old
    }
    $scd connect $previous
    set previous [pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    drop_dead_net $old
  }
  $scan_out connect $previous
}

# Lift dont_touch from the hold delay cells' nets while the chains are wired, since some registers feed them
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}

# Order each domain along a serpentine of 60 um bands and cut it into chains of equal length
set second_stages [dict values $follower]
dict for {domain chains} $chains_per_domain {
  set units {}
  foreach inst [dict get $flops $domain] {
    if {$inst in $second_stages} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row * 100000000 + ($row % 2 ? 50000000 - $x : $x)}]
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend units [list $key $unit]
  }
  set units [lsort -integer -index 0 $units]
  set per_chain [expr {double([llength [dict get $flops $domain]]) / [llength $chains]}]
  set index 0
  set members {}
  set done 0
  foreach entry $units {
    if {$index < [llength $chains] - 1 && $done >= $per_chain * ($index + 1)} {
      stitch [lindex $chains $index] $members
      puts "scan: chain [lindex $chains $index] in $domain has [llength $members] flops"
      incr index
      set members {}
    }
    foreach inst [lindex $entry 1] {
      lappend members $inst
      incr done
    }
  }
  stitch [lindex $chains $index] $members
  puts "scan: chain [lindex $chains $index] in $domain has [llength $members] flops"
  if {$index != [llength $chains] - 1} {
    error "scan: $domain filled [expr {$index + 1}] chains, expected [llength $chains]"
  }
}

# Drive every scan enable from the scan_en port
set scan_en [port_logic_net [$block findBTerm scan_en]]
dict for {domain insts} $flops {
  foreach inst $insts {
    set sce [$inst findITerm SCE]
    set old [$sce getNet]
    if {$old ne $scan_en} {
      if {$old ne "NULL"} {
        $sce disconnect
        drop_dead_net $old
      }
      $sce connect $scan_en
    }
  }
}
puts "scan: every scan flop enabled from scan_en"
foreach net $held {
  $net setDoNotTouch 1
}

# Make the spare gates, now that the chains are wired
btf_spare_gates $::btf_spare_region_table

# Buffer the scan ports
# The flow buffered the ports before the chains existed, so a scan input now meets its first flop directly and a scan output shares the last flop's net with its functional loads.
set buffered [btf_buffer_ports scan_* sg13g2_buf_2 scan_port]
puts "scan: [llength $buffered] scan ports buffered: $buffered"

# Report endpoints that the new ports left unconstrained
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
if {$findings eq ""} {
  puts "scan: check_setup finds nothing"
} else {
  puts "scan: check_setup findings\n$findings"
}
