# Timing model of a hardened block at one corner, from its final netlist and parasitics, in the open
# timer. Each corner has a session of its own, and the SDC has no driving cells. The model gives the
# view its arcs, pin capacitances and output transitions; flow/lib/view_arcs.tcl gives the arcs'
# values.

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set code [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views $build/views

foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
}

# The SRAMs have one typical view, with their derate in the SDC
foreach macro $::env(VIEW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $build/6_final.v
link_design $design
read_sdc $views/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The model writer runs before anything else times the design: after a report_checks its output tables
# came out 15 ps later than the netlist's paths.
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.model.lib
puts "view: $views/${design}_$corner.model.lib"

