# Gislaved-BTF synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep each unit as a module until the counts are taken
set modules [split [string trim [tee -q -s result.string select -list-mod */*]] "\n"]
foreach unit $::env(BTF_UNIT_MODULES) {
  set found 0
  foreach module $modules {
    if {[regexp "^(\\\$paramod\\\\)?${unit}(\\\\|\\\$|\$)" $module]} {
      setattr -mod -set keep_hierarchy 1 $module
      incr found
    }
  }
  if {$found == 0} {
    error "unit module $unit is not in the design"
  }
}

# Elaborate and flatten everything below the units
synth -run :fine
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# Name every flop after the register bit it holds
splitnets
renames -wire -move-to-cell t:*DFF*
opt -purge

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic for delay at the core period
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Count cells of each unit
tee -o $::env(REPORTS_DIR)/synth_units_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_units_stat.json stat -json {*}$lib_args

# Flatten for the flow and the sign-off reads
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
