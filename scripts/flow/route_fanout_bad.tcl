# Show that the route stage's fanout guard (flow/route_fanout.tcl) stops on a net over 8 loads
# A copy of the routed block in memory gets unplaced antenna diodes on one net until it has 9 loads, as the router's
# antenna repair did on release 1.0.1, and the guard runs with no split round. It must stop with an error.

foreach library $::env(ROUTE_FANOUT_LIBS) {
  read_liberty $library
}
read_db $::env(ROUTE_FANOUT_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]

# Take the first signal net with a driver and 2 to 8 loads
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {$driven && $loads >= 2 && $loads <= 8} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "route_fanout_bad: no net to load in $::env(ROUTE_FANOUT_DB)"
  puts "route_fanout_bad: FAIL"
  exit 1
}
set added 0
for {} {$loads < 9} {incr loads} {
  incr added
  set diode [odb::dbInst_create $block $master route_fanout_bad_diode_$added]
  foreach iterm [$diode getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $chosen
    }
  }
}
puts "route_fanout_bad: [$chosen getName] now has 9 loads ($added diodes added)"

# Run the guard with no split round
set ::env(BTF_ROUTE_FANOUT_ROUNDS) 0
set ::all_args {}
if {[catch {source $::env(BTF_FLOW)/route_fanout.tcl} message]} {
  puts "route_fanout_bad: the guard stopped: $message"
  if {[string match "*1 nets are still over 8 loads: [$chosen getName] (9 loads, *" $message]} {
    puts "route_fanout_bad: PASS (the guard failed on the bad block, as it must)"
    exit 0
  }
  puts "route_fanout_bad: FAIL (the guard stopped for another reason)"
  exit 1
}
puts "route_fanout_bad: FAIL (the guard passed a net with 9 loads)"
exit 1
