# Netlists and corner parasitics

set started [clock milliseconds]
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_BUILD)
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "btf"}]
set work $out/work
file mkdir $work

proc say {text} {
  global started
  puts [format "views: %s (%.1f s)" $text [expr {([clock milliseconds] - $started) / 1000.0}]]
  flush stdout
}

proc fail {text} {
  puts "views: $text"
  exit 1
}

# Check the inputs
foreach file [list $results/6_final.odb $::env(VIEWS_RCX_RULES)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Read the ECO database
read_db $results/6_final.odb
set block [ord::get_db_block]
say "read $results/6_final.odb"

# Leave out the physical-only cells as the flow's own netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] ||
        (!$signal && ![$master isBlock])} {
      lappend physical [$master getName]
    }
  }
}
set physical [lsort $physical]
write_verilog -remove_cells $physical $out/$design.v
say "wrote $design.v without $physical"

# Keep every device in the LVS netlist
# Antenna diodes and decaps are physical-only but hold devices, so only the fill cells are left out here.
set fill [lsort $::env(VIEWS_FILL_CELLS)]
write_verilog -include_pwr_gnd -remove_cells $fill $out/${design}_pg.v
say "wrote ${design}_pg.v without $fill"

# Extract once at nominal RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $work/${design}_rcx.spef
say "extracted [llength [$block getNets]] nets"

# Scale the capacitance unit for each corner
# Sign-off times maximum RC at slow and minimum RC at fast as the one nominal extraction with 1.12 and 0.88 times
# the capacitance, which it writes as *C_UNIT. The same rule is used here, and the date is fixed so that a rebuild
# gives the same bytes.
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set source [open $work/${design}_rcx.spef]
  set copy [open $out/${design}_$corner.spef w]
  set scaled 0
  set dated 0
  while {!($scaled && $dated) && [gets $source line] >= 0} {
    if {[string match {[*]C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        fail "unexpected capacitance unit '$line' in $work/${design}_rcx.spef"
      }
      set line "*C_UNIT $scale PF"
      set scaled 1
    } elseif {[string match {[*]DATE *} $line]} {
      set line {*DATE ""}
      set dated 1
    }
    puts $copy $line
  }
  if {!($scaled && $dated)} {
    fail "$work/${design}_rcx.spef has no *C_UNIT or no *DATE line"
  }
  fcopy $source $copy
  close $source
  close $copy
  say "wrote ${design}_$corner.spef with *C_UNIT $scale PF"
}
file delete $work/${design}_rcx.spef
say "done"
