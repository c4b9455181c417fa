# Finish stage: fill, the final database, DEF and netlist, then parasitics and the last reports

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_db $build/5_eco.odb
read_sdc $sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Fill cells without metal of their own, since decap cells added after routing can break spacing to
# the wires. Each threshold voltage has its own, so that a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_macros $macro_orientations
check_supplies $supply_nets

# Placement blockages steered placement only. DEF has no form for one that is both soft and
# partial, so the final database carries none.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Repair can leave a port's name on a net that no longer reaches the port. A parasitics reader then
# takes that net for the port's own and leaves it bare, so it gets a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set name "[regsub -all {[][]} [$net getName] _]inner"
  $net rename $name
  puts "finish: net [$bterm getName] away from its port renamed $name"
}

# Database and DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/6_final.v
write_sdc $build/6_final.sdc

# Parasitics of the routed wires, and timing on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage_timing $build/6_final.timing.rpt
report_vt_share
report_design_area
report_sram_clocks $sram_masters
