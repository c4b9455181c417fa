# One mode of a level's hand-off folder in the open timer at SS, with the hand-off SDC or the project's

set design $::env(BLOCK)
set mode $::env(HANDOFF_STA_MODE)
set files [file normalize $::env(HANDOFF_STA_FILES)]
set constraints $::env(HANDOFF_STA_SDC)
set out $::env(HANDOFF_STA_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells, the level's SRAMs and the partitions' slow views from their own folders
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach master $::env(HANDOFF_STA_MACROS) {
  read_liberty $lib_dir/$master.lib
}
foreach view $::env(HANDOFF_STA_BLOCK_LIBS) {
  read_liberty $view
}
read_verilog $files/$design.v
link_design $design
read_spef $files/$design.spef
if {$constraints eq "project"} {
  # The budgets' procedure times the top before the SDC's exceptions between clk and reg_clk are
  # read, and this timer then warns that 909 ps and 5 ns have no common period. The exceptions
  # that follow settle every path between the clocks, so the warning is suppressed here alone.
  suppress_msg 1010
  set ::clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out.sdc
  set sdc $out.sdc
} else {
  set sdc $files/$design.$mode.sdc
  read_sdc $sdc
}

# Edges that reach the output of each clock gate
proc gated_edges {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  set counts {rise 0 fall 0}
  foreach gate $gates {
    set vertex [lindex [[get_pins -of_objects $gate -filter "direction == output"] vertices] 0]
    foreach edge {rise fall} {
      if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} {
        dict incr counts $edge
      }
    }
  }
  return "[llength $gates] clock gates, [dict get $counts rise] with a rising output, [dict get $counts fall] with a falling one"
}

# Reference registers of the port budgets, and whether a rising clk reaches them
proc reference_edges {sdc} {
  set file [open $sdc]
  set names [lsort -unique [lmap {-> name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] { set name }]]
  close $file
  set rising {}
  foreach name $names {
    set vertex [lindex [[get_pins $name] vertices] 0]
    if {[sta::vertex_worst_arrival_path_rf $vertex rise max] ne "NULL"} {
      lappend rising $name
    }
  }
  return "[llength $names] reference registers, [llength $rising] with a rising clk"
}

source scripts/timing_figures.tcl
set figures [timing_figures]
set file [open $out.timing w]
puts $file [join $figures \n]
close $file
puts "handoff sta $mode: [file tail $sdc] at ss, [join [lsearch -all -inline -not $figures unconstrained*] {, }],\
  [llength [lsearch -all $figures unconstrained*]] unconstrained; [gated_edges]; [reference_edges $sdc]"

# The kit's clock gates carry their rising arc only as a default arc beside conditional falling
# ones. With scan_en held at 1 the condition ENA+(!ENA*SE) is true, so this timer drops the default
# arc and only the falling edge of clk passes the gate. Holding scan_en at the registers alone, off
# the gates, shows how much of the shift mode's timing that costs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set figures [timing_figures]
  set file [open $out.registers.timing w]
  puts $file [join $figures \n]
  close $file
  puts "handoff sta $mode, scan_en held at the registers alone: [join [lsearch -all -inline -not $figures unconstrained*] {, }],\
    [llength [lsearch -all $figures unconstrained*]] unconstrained; [gated_edges]; [reference_edges $sdc]"
}
