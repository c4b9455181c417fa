# One mode's constraints as the final database resolves them, for the hand-off

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells, the level's SRAMs and the slow views of its partitions
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach master $::env(HANDOFF_MACROS) {
  read_liberty $lib_dir/$master.lib
}
foreach view $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $view
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The project's constraints behind the built tree. Each port budget then counts from the clock pin
# of the register nearest the mean arrival at the slow corner, and write_sdc names that pin, so the
# file needs no procedure of the sign-off installation. The SRAMs' libraries keep their own names,
# so the derates name them as a chip team reads them.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out.sdc

# Timing of the project's constraints, for the read-back to compare
source scripts/timing_figures.tcl
set figures [timing_figures]
set file [open $out.timing w]
puts $file [join $figures \n]
close $file
puts "handoff sdc $mode: [file tail $out].sdc from $build/6_final.odb, at ss [join [lsearch -all -inline -not $figures unconstrained*] {, }]"
