# Times in ps and loads in fF, the units of the ASAP7 Liberty files

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held low in function mode, as the interface specification states for scan_en.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n reg_rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports desc_ready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_load 4 [get_ports {s_axis_tready desc_data* desc_valid reg_ack reg_rdata* scan_out*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Ingress
set_input_delay {*}$core_clock -max 410 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_clock -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$core_clock -max 410 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Descriptors
set_input_delay {*}$core_clock -max 455 [get_ports desc_ready]
set_input_delay {*}$core_clock -min 0 [get_ports desc_ready]
set_output_delay {*}$core_clock -max 455 [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {desc_data* desc_valid}]

# Register port
set_input_delay {*}$port_clock -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port_clock -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports: chains 0 to 15 shift on clk and chain 16 on reg_clk. The tester drives and samples
# them directly, and they sit in the middle of the south edge, up to 450 um from the partition
# chains they serve, so the outside takes only 100 ps of the core period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$port_clock -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$port_clock -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and reg_rst_n are asynchronous at the pins and each enters its domain through a two-flop
# synchronizer, so the wire to the first stage is bounded to 909 ps, one function-mode core period,
# and needs no hold check. The input delays only give the timer a start for the bound.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$port_clock 0 [get_ports reg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizer's first stage takes the reset at any phase, so a hold check means nothing there.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# The request and acknowledge levels cross through two-flop synchronizers, and address, data and
# read data are held stable under them. Each crossing path is bounded to 909 ps, one function-mode
# core period, so the held data settles before the synchronized level that qualifies it arrives two
# cycles later.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound for the acknowledge and read data into the reg_clk front end, since the clocks are
# asynchronous and no setup check between them has a meaning.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The receiving side samples at any phase of the other clock, so no hold check applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same for the acknowledge and read data into the reg_clk front end.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
