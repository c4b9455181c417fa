# Times in ps and loads in fF, the units of the ASAP7 Liberty files

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in function mode, as the interface specification states for scan_en.
set_case_analysis 0 [get_ports scan_en]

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
# Each input comes from a register of the top a short wire away, the write-bus stage or the
# sequencer's register under this partition. A slow-corner LVT flop takes about 70 ps from clock to
# output and 150 um of buffered wire about 120 ps, so the top needs 190 ps and is given 300. The
# partition registers every input on arrival, so it needs little of the 582 ps that are left.
# Each output leaves from a register and ends at a register of the top. The list port may cross
# 300 um of the south band to the merge network's band register (about 200 ps buffered and 30 ps of
# setup), so the top is given 500 ps and the partition keeps 382 ps for clock to output and the wire
# to its pin.
# The early sides give the top flop 20 ps of fast-corner clock to output for hold at the input
# registers, and ask nothing of the top's capture registers beyond the clock edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $partition_inputs
set_input_delay {*}$outside -min 20 $partition_inputs
set_output_delay {*}$outside -max 500 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs
