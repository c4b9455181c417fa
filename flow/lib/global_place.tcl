# Global placement stage, with the scan chains stitched by location

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_db $build/2_floorplan.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

apply_padding
global_placement -timing_driven -density $place_density

# Chains by location, then the placer takes in their nets
stitch_scan_chains $scan_chains 5.0
apply_padding
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

check_constraints $build/3_global_place.setup.rpt
check_macros $macro_orientations
check_supplies $supply_nets 0

write_db $build/3_global_place.odb

# The blockage that steered this placement is both soft and partial, which DEF cannot state, so the
# DEF of this stage, which the early sign-off reads, goes without it. Later stages keep it until
# the finish stage.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $build/3_global_place.def
