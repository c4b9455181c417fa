# ECO round on the routed database, ahead of the finish stage. Clock trunks that the rule check of
# the routed database found off their layers are routed again, ports that meet logic with no buffer
# between get one, and the level's own edits follow (flow/BLOCK/eco.tcl). Only new and resized
# cells move, and only the nets that changed are routed again.

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_db $build/5_route.odb
read_sdc $sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_clock_trunk_layers $signal_layers $trunk_layers
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.start.spef
read_spef $build/5_eco.start.spef

# Trunk nets named by the rule check, whose log must end in its verdict
set log [open $::env(ECO_RULE_LOG)]
set text [read $log]
close $log
if {![regexp {rule check: (passed|\d+ violations)} $text]} {
  error "eco: $::env(ECO_RULE_LOG) has no verdict"
}
set trunk_nets {}
foreach {line name} [regexp -all -inline -line {^VIOLATION trunk: (\S+)} $text] {
  lappend trunk_nets $name
}
set trunk_nets [lsort -unique $trunk_nets]
puts "eco: [llength $trunk_nets] trunk nets to route again"

# Only new and resized cells move
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental
foreach name $trunk_nets {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
buffer_bare_ports eco

# Slew and load on the extracted wires, with a margin under the Liberty limits: routing can leave a
# weak driver over its limit that placement's estimate did not see
repair_design -slew_margin 10 -cap_margin 10
source flow/$::env(BLOCK)/eco.tcl
apply_padding
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $build/5_eco.drc.rpt -verbose 0
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef $build/5_eco.spef
report_stage_timing $build/5_eco.timing.rpt
report_vt_share
check_macros $macro_orientations
check_supplies $supply_nets

write_db $build/5_eco.odb
write_def $build/5_eco.def
