# ECO round on a routed database: the block's own edits, then repair against the sign-off
# parasitics, with only the changed nets routed again

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_db $build/$::env(ECO_START).odb
read_sdc $sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_clock_trunk_layers $signal_layers $trunk_layers

# Parasitics of the last sign-off run where there are any, else extracted here
foreach corner $corners {
  set spef build/signoff/$design/parasitics/$corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    break
  }
}

# Only new and resized cells move
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}

global_route -start_incremental
source flow/$::env(BLOCK)/eco.tcl
apply_padding
detailed_placement
foreach inst $moved {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $build/6_eco.drc.rpt -verbose 0
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing $build/6_eco.timing.rpt
check_supplies $supply_nets

write_db $build/6_eco.odb
write_def $build/6_eco.def
