# One mode's hand-off SDC and the parasitics on a level's hand-off netlist, at the slow corner

set design $::env(BLOCK)
set mode $::env(READBACK_MODE)
set files $::env(READBACK_FILES)
set work $::env(READBACK_WORK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells, the level's SRAMs and the slow views of its partitions
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach master $::env(READBACK_MACROS) {
  read_liberty $lib_dir/$master.lib
}
if {[info exists ::env(READBACK_BLOCK)]} {
  read_liberty $::env(READBACK_BLOCK_FILES)/$::env(READBACK_BLOCK)_ss.lib
}
read_verilog $files/$design.v
link_design $design

# Every driver with a load has parasitics. Outputs that drive nothing have no wire to extract.
read_spef $files/$design.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
    -> count pins partial partial_pins]} {
  puts "MISS sdc $mode: no count of the drivers without parasitics"
  error "readback: no count of the drivers without parasitics"
}
set unannotated {}
foreach name $pins {
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts [format "readback spef %s: %d nets, %d loaded drivers without parasitics, %d unloaded ones without, %d in part" \
  $mode [llength [get_nets *]] [llength $unannotated] [expr {$count - [llength $unannotated]}] $partial]

# The mode's constraints behind the built tree, as the final stage reads them
set ::clock_tree_built 1
read_sdc $files/$design.$mode.sdc
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]
check_setup -verbose > $work/sdc.$mode.check_setup.txt
set file [open $work/sdc.$mode.check_setup.txt]
set gaps [string trim [read $file]]
close $file
puts [format "readback sdc %s: %s.%s.sdc, clocks %s; check_setup %s; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at ss" \
  $mode $design $mode [join $clocks ", "] [expr {$gaps eq "" ? "clean" : "reports gaps"}] \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

set faults {}
if {[llength $unannotated] || $partial} {
  lappend faults "[expr {[llength $unannotated] + $partial}] drivers without parasitics or with them in part:\
    [lrange [concat $unannotated $partial_pins] 0 9]"
}
if {![llength $clocks]} {
  lappend faults "no clock"
}
if {$gaps ne ""} {
  lappend faults "check_setup: [lrange [split $gaps \n] 0 9]"
}
foreach fault $faults {
  puts "MISS sdc $mode: $fault"
}
if {[llength $faults]} {
  error "readback: [llength $faults] faults in the $mode constraints or the parasitics"
}
