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
# Each budget is what the top asks of its group of ports, the worst of the top's final databases of
# runs T16 and T17 over all four instances and both modes, with 30 ps added late and 10 ps early for
# the top, rounded outward to 5 ps. The partition's own check applies the clock uncertainty, so the
# top's share of an output is taken without it. Each of the top's two write-bus stages drives two
# partitions, with no stage under a partition, so a write-bus bit may spend most of the period on
# buffered wire (686 ps at most). The controls come from the top's reset register and the sequencer
# (645 ps). The list outputs end at the merge network's band registers behind its first
# compare-exchange (709 ps), and the scan ports run to the top's scan pins and the ingress chain
# (366 ps in, 291 ps out). The partition thus keeps 189 ps from a write-bus pin to its register and
# 169 ps from a list register to its pin. Early, the top's registers deliver 37 ps or more after the
# reference edge. The outputs keep an early budget of 0: the top holds its own paths from them, since
# its layout times the partition by views that put every arc where these budgets allow. A partition
# asked to hold its list outputs 35 ps past the edge as well as meet 740 ps missed both.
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
