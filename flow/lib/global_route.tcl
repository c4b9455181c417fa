# Global route alone, on the clock stage's database: clock trunks on their layers, global route with
# its congestion report, and setup and hold on the global-route wires. Writes no database for the
# stages after it.

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
source flow/lib/checks.tcl

read_db $build/4_clock.odb
read_sdc $sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]

set_clock_trunk_layers $signal_layers $trunk_layers
global_route -congestion_report_file $build/4_global_route.congestion.rpt
estimate_parasitics -global_routing
puts "global route: setup at ss, hold at ff, before repair on the global-route wires"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -fields {cap fanout} -digits 1
