# Timing of the logic that register map revision 2 changes, in one layout, mode and corner

source flow/arad_cq/setup.tcl
source flow/lib/kit.tcl

set label $::env(TIMING_LABEL)
set mode $::env(TIMING_MODE)
set corner $::env(VIEW_CORNER)
read_db $::env(TIMING_DB)
read_sdc constraints/arad_cq.$mode.sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/arad_cq.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set error_registers [get_cells {u_registers.error[*]$_SDFF_PP0_}]
set error_d [get_pins -of_objects $error_registers -filter "name == D"]
set error_clock [get_pins -of_objects $error_registers -filter "name == CLK"]
set read_d [get_pins {u_register_port.core_rdata[0]$_DFFE_PP_/D u_register_port.core_rdata[1]$_DFFE_PP_/D
  u_register_port.core_rdata[6]$_DFFE_PP_/D}]
if {[llength $error_d] != 3 || [llength $read_d] != 3} {
  error "revision2 timing: registers not found"
}

# Worst slack of a group, or "-" where the mode times no such path (scan_en = 1 in shift mode
# selects the scan input of every flop)
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# The held address and data of the register port are reg_clk paths under the SDC's 909 ps
# maximum delay, so their setup figure is the margin against that bound. Hold between the clocks
# is a false path.
set groups [list \
  "ERROR bits from clk" [list -from [get_clocks clk] -to $error_d] \
  "read data 0 1 6 from clk" [list -from [get_clocks clk] -to $read_d] \
  "ERROR bits from reg_clk" [list -from [get_clocks reg_clk] -to $error_d] \
  "read data 0 1 6 from reg_clk" [list -from [get_clocks reg_clk] -to $read_d] \
  "from ERROR bits" [list -from $error_clock] \
]
foreach {name arguments} $groups {
  puts [format "revision2 timing: %-5s %-5s %-2s | %-28s | setup %8s | hold %8s" $label $mode $corner $name \
    [worst max {*}$arguments] [worst min {*}$arguments]]
}
