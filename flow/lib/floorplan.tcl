# Floorplan stage: netlist, outline, macros, M7 blockages, pins, taps, grid, spares and scan flops

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

source flow/$::env(BLOCK)/floorplan.tcl

insert_spares $spare_masters $spare_tie $spare_pitch $spare_reach $spare_beside $spare_region_depth

# Scan flops, then every new cell joined to the grid
swap_scan_flops $scan_enable
global_connect

check_macros $macro_orientations
check_supplies $supply_nets

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
