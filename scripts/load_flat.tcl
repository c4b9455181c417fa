# Both levels loaded flat for one corner and mode: the top's netlist with the partition's own netlist
# and parasitics under every instance. Sourced with design, build, mode, corner and partition_dir set.

set partition_design cq_partition

# SRAM masters of both levels, as their setup files list them
set sram_masters {}
foreach level [lsort -unique [list $partition_design $design]] {
  set source [open flow/$level/setup.tcl]
  set text [read $source]
  close $source
  if {![regexp {\nset sram_masters \{([^\}]*)\}} $text -> masters]} {
    error "flow/$level/setup.tcl lists no SRAM masters"
  }
  lappend sram_masters {*}$masters
}
set sram_masters [lsort -unique $sram_masters]

# Cells and SRAMs of the one corner. The SRAMs' typical view stands in at both corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set code [string toupper $corner]
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# Netlists, linked from Liberty alone, so that each partition instance becomes hierarchy
read_verilog $build/6_final.v
read_verilog $partition_dir/6_final.v
link_design -hier $design

# Parasitics of the top, then the partition's own for each instance
read_spef $build/6_final.spef
set partitions [get_cells -quiet -filter "ref_name == $partition_design"]
if {![llength $partitions]} {
  error "$design has no instance of $partition_design"
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $partition_dir/6_final.spef
}

# Drivers without parasitics or with them only in part. Outputs that drive no load, such as the
# unused carry of a full adder, have no wire to extract and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
    -> count pins partial partial_pins]} {
  error "no count of the drivers without parasitics"
}
set unannotated 0
foreach name $pins {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
  }
}

# The mode's constraints behind the built tree, as the final stage reads them
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Sign-off derates on both levels: 5% on every cell and wire, 10% on the SRAMs. The top's SDC
# names only its own SRAMs, so those inside the partitions get theirs here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $sram_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}
