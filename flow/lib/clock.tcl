# Clock tree stage: the block's tree, port budgets against it, then setup and hold repair

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_db $build/3_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

source flow/$::env(BLOCK)/clock.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Scan enable is left free here, so that repair also holds the shift paths
unset_case_analysis [get_ports $scan_enable]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
apply_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build/4_clock.timing.rpt
report_clock_skew
report_vt_share
report_design_area

check_macros $macro_orientations
check_supplies $supply_nets

write_db $build/4_clock.odb
write_def $build/4_clock.def
