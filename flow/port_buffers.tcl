# Port buffers

# Tell whether a master is a buffer or a delay buffer
proc btf_is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# Tell whether a port needs a buffer
# Antenna diodes on the port's net do not count. A port with no logic on it, or driven by a tie cell, needs none.
proc btf_port_unbuffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match *antenna* [$master getName]]} {
      continue
    }
    lappend cells [list $iterm $master]
  }
  if {[llength $cells] == 0} {
    return 0
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach cell $cells {
      lassign $cell iterm master
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [$master getName]]} {
        return 0
      }
    }
  }
  if {[llength $cells] != 1} {
    return 1
  }
  lassign [lindex $cells 0] iterm master
  return [expr {![btf_is_buffer $master]}]
}

# Put a buffer between a port and its logic, beside the port
# An input port's loads move behind the new buffer, diodes aside. An output port's driver keeps its net and its other loads. The edit is made in the database, since insert_buffer stops on the placement parasitics of a stage that has rewired nets.
proc btf_buffer_port {bterm cell name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "port buffers: no cell '$cell'"
  }
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} {
    error "port buffers: port '[$bterm getName]' is neither an input nor an output"
  }
  set buffer [odb::dbInst_create $block $master $name]
  if {$direction eq "INPUT"} {
    set logic_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $logic_net
      }
    }
    set buffer_input $net
    set buffer_output $logic_net
  } else {
    if {[$net getName] eq [$bterm getName]} {
      $net rename ${name}_net
      set port_net [odb::dbNet_create $block [$bterm getName]]
    } else {
      set port_net [odb::dbNet_create $block ${name}_net]
    }
    $bterm disconnect
    $bterm connect $port_net
    set buffer_input $net
    set buffer_output $port_net
  }
  foreach iterm [$buffer getITerms] {
    switch -- [[$iterm getMTerm] getSigType]/[[$iterm getMTerm] getIoType] {
      SIGNAL/INPUT { $iterm connect $buffer_input }
      SIGNAL/OUTPUT { $iterm connect $buffer_output }
    }
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffer every port that needs it
# Clock ports are left to the tree. Returns the names of the ports buffered.
proc btf_buffer_ports {pattern cell prefix} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || $name in $clock_ports || ![btf_port_unbuffered $bterm]} {
      continue
    }
    btf_buffer_port $bterm $cell ${prefix}_[regsub -all {[^A-Za-z0-9]} $name _]
    lappend buffered $name
  }
  return $buffered
}
