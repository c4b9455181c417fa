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
# The shares of function mode. The shift period leaves far more room than either side needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $partition_inputs
set_input_delay {*}$outside -min 20 $partition_inputs
set_output_delay {*}$outside -max 500 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs
