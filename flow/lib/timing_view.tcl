# Timing view of a hardened block at one corner, from its final netlist and parasitics, in the open
# timer. The router's own timing model gave every output a second clock arc that no timed path
# supports (983 ps for list_data[65] at ss, where the worst path takes 446 ps), so the views come
# from here. Each corner has a session of its own, and the SDC has no driving cells.

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set code [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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
read_sdc $build/views/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
puts "view: $build/views/${design}_$corner.lib"
