# Times in ps and loads in fF, the units of the ASAP7 Liberty files

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high, so every flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads at the boundary
set partition_inputs [get_ports {rst scan_en scan_in* wr_* load_* pass_*}]
set partition_outputs [get_ports {next_ready list_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $partition_inputs
set_load 4 $partition_outputs

# Port budgets
# The budgets of function mode. The shift period leaves far more room than either side needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set write_bus [get_ports wr_*]
set controls [get_ports {rst load_* pass_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set list_outputs [get_ports {next_ready list_*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 720 $write_bus
set_input_delay {*}$outside -min 30 $write_bus
set_input_delay {*}$outside -max 675 $controls
set_input_delay {*}$outside -min 25 $controls
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 25 $scan_inputs
set_output_delay {*}$outside -max 740 $list_outputs
set_output_delay {*}$outside -min 0 $list_outputs
set_output_delay {*}$outside -max 325 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
