# The ECO's last step: slew, capacitance and fanout of the final database on its own extraction
# The rounds repair what they measure, but the nets and cells that the last round (and btf-lp's arrival step) adds or
# changes are measured only here: the final report has extracted the ECO's database into 6_final.spef, and this step
# reads it at sign-off's scaling, as the rounds do, and stops the ECO on any pin over Liberty's slew or capacitance
# limit at slow or fast and on any net over sign-off's 8 loads (clock nets too, antenna diodes aside). Run in every
# part's ECO after its final report, so that no part hands a violation that the ECO can measure on to sign-off.
# BTF_ECO_VERIFY_DB_DIR names the folder of the database (the variant's results by default). With
# BTF_ECO_VERIFY_WEAKEN set, the driver of the most loaded buffer-driven net at slow is first taken to sg13g2_buf_1,
# the bad input on which the step must stop.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set folder [expr {[info exists ::env(BTF_ECO_VERIFY_DB_DIR)] ? $::env(BTF_ECO_VERIFY_DB_DIR) : $::env(RESULTS_DIR)}]
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $folder/$name]} {
    error "eco_verify: $folder/$name is missing"
  }
}
read_db $folder/6_final.odb
read_sdc $folder/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(BTF_ROOT)/flow/eco_electrical.tcl
read_corner_parasitics $folder/6_final.spef final
require_parasitics final

if {[info exists ::env(BTF_ECO_VERIFY_WEAKEN)]} {
  set weakest ""
  set most 0.0
  foreach row [electrical_rows capacitance slow] {
    lassign $row name limit cap slack
    set pin [report_pin $name]
    if {[llength $pin] == 1 && $cap > $most} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set weakest $iterm
        set most $cap
      }
    }
  }
  if {$weakest eq ""} {
    error "eco_verify: no buffer to weaken"
  }
  set inst [$weakest getInst]
  puts [format "eco_verify: bad input, %s %s at %.1f fF taken to sg13g2_buf_1" [$inst getName] \
    [[$inst getMaster] getName] [expr {$most * 1000}]]
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
}

set failures {}
set lines {}
foreach scene {slow fast} {
  foreach check {slew capacitance} {
    set rows [electrical_rows $check $scene]
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach row $rows {
      lassign $row name limit value slack
      set ratio [expr {$limit > 0 ? $value / $limit : 0.0}]
      if {$ratio > $worst} {
        set worst $ratio
        set worst_pin $name
      }
      if {$value > $limit} {
        incr over
        lappend failures "$check at $scene: $name [format %.4f $value] against [format %.4f $limit]"
      }
    }
    lappend lines [format "eco_verify: %-11s at %-4s %6d pins, %d over the limit, worst %.1f%% of its limit at %s" \
      $check $scene [llength $rows] $over [expr {$worst * 100}] $worst_pin]
  }
}
set fanout [nets_over_signoff_fanout 8]
foreach item $fanout {
  lassign $item net loads
  lappend failures "fanout: $net has $loads loads"
}
lappend lines "eco_verify: fanout, [llength $fanout] nets over 8 loads"
foreach line $lines {
  puts $line
}
foreach failure $failures {
  puts "eco_verify: over: $failure"
}
if {[llength $failures] > 0} {
  puts "eco_verify: FAIL"
  error "eco_verify: [llength $failures] pins or nets over sign-off's electrical limits"
}
puts "eco_verify: PASS"
