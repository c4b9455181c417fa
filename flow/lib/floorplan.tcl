# Floorplan stage: netlist, outline, macros, M7 blockages, pins, taps, grid and scan flops

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

source flow/$::env(BLOCK)/floorplan.tcl

# Scan flops, joined to the grid like the cells they replace
swap_scan_flops $scan_enable
global_connect

check_macros $macro_orientations
check_supplies $supply_nets

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
