# Detailed placement stage: electrical repair, legalization with padding, timing repair

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

read_db $build/3_global_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design

# Ports that meet logic directly get their buffer here, so that timing repair sees it
buffer_bare_ports place

apply_padding
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
apply_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build/3_place.timing.rpt
report_vt_share
report_sram_hold $sram_masters
report_design_area

check_constraints $build/3_place.setup.rpt
check_macros $macro_orientations
check_supplies $supply_nets

write_db $build/3_place.odb
write_def $build/3_place.def
