# Flat timing of a level with its partitions' own netlists and parasitics, one corner and mode a session.
# Run in the router with BLOCK, BUILD_DIR, FLAT_MODE, FLAT_CORNER, FLAT_REPORT and PARTITION_DIR set.

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]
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

# Netlists, linked from Liberty alone. The partition's own netlist takes the place of its abstract,
# so its instances become hierarchy.
read_verilog $build/6_final.v
if {$design ne $partition_design} {
  set partition_dir $::env(PARTITION_DIR)
  read_verilog $partition_dir/6_final.v
}
link_design -hier $design

# Parasitics of the level, then the partition's own for each instance
read_spef $build/6_final.spef
set partitions [get_cells -quiet -filter "ref_name == $partition_design"]
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $partition_dir/6_final.spef
}
# Drivers without parasitics or with them only in part. Outputs that drive no load, such as the
# unused carry of a full adder, have no wire to extract and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
    -> count pins partial partial_pins]} {
  error "flat: no count of the drivers without parasitics"
}
set unannotated 0
set unloaded 0
foreach name $pins {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "no parasitics: $name"
    }
  } else {
    incr unloaded
  }
}
foreach name [lrange $partial_pins 0 9] {
  puts "parasitics in part: $name"
}
puts "parasitics: $unannotated loaded drivers without, $unloaded unloaded ones without, $partial in part"

# Port budget reference
# The port budgets count from the mean clock arrival at the level's own registers, as the layout
# stages and sign-off resolve them with the partitions and SRAMs as blocks. Linked from Liberty, the
# flat netlist gives the helper the partitions' registers and the SRAMs as sinks too, which moved
# the reference of the top's inputs 16 ps later at SS in run C6. Its sink list is therefore cut to
# the level's own registers each time the SDC sources it.
set partition_prefixes [lmap instance $partitions { string cat [get_full_name $instance] / }]
proc keep_own_sinks {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "flat: [lindex $command end] defines no ::clock_arrival::sinks to restrict"
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    rename ::clock_arrival::all_sinks {}
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set own {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin time} $pins {
        set name [get_full_name $pin]
        set inside [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters}]
        foreach prefix $::partition_prefixes {
          if {[string first $prefix $name] == 0} {
            set inside 1
          }
        }
        if {!$inside} {
          dict set own $corner $pin $time
        }
      }
    }
    return $own
  }
}
trace add execution source leave keep_own_sinks

# The mode's constraints behind the built tree, as the final stage reads them
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
trace remove execution source leave keep_own_sinks
if {[info commands ::clock_arrival::all_sinks] eq ""} {
  error "flat: constraints/$design.$mode.sdc did not source the sign-off helper"
}
set_propagated_clock [all_clocks]

# Sign-off derates on both levels: 5% on every cell and wire, 10% on the SRAMs. The level's SDC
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

# Worst paths of the level
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 20 -format end > $report
report_checks -path_delay $side -fields {fanout cap slew} -digits 1 >> $report

# Worst paths across a partition boundary, through every partition pin but the clock's. A level
# without partitions takes the paths from and to its own ports.
if {[llength $partitions]} {
  set boundary "partition boundary"
  set through [get_pins -of_objects $partitions -filter "name != clk"]
  set crossing [find_timing_paths -path_delay $side -through $through -group_path_count 20 -sort_by_slack]
  report_checks -path_delay $side -through $through -group_path_count 20 -format end >> $report
  report_checks -path_delay $side -through $through -fields {fanout cap slew} -digits 1 >> $report
} else {
  set boundary "ports"
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set crossing [concat [find_timing_paths -path_delay $side -from $inputs -group_path_count 20] \
    [find_timing_paths -path_delay $side -to $outputs -group_path_count 20]]
  report_checks -path_delay $side -from $inputs -group_path_count 20 -format end >> $report
  report_checks -path_delay $side -to $outputs -group_path_count 20 -format end >> $report
}
if {![llength $crossing]} {
  error "flat: $mode $corner finds no path across the $boundary"
}
set crossing_worst [tcl::mathfunc::min {*}[lmap path $crossing { get_property $path slack }]]
foreach path [lrange [lsort -real -index 0 [lmap path $crossing {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }]] 0 4] {
  puts [format "crossing: %.1f ps from %s to %s" {*}$path]
}

puts [format "flat: %s %s %s WNS %.1f ps, TNS %.1f ps; across the %s WNS %.1f ps; %d drivers without parasitics, %d in part" \
  $mode $corner $check $worst $total $boundary $crossing_worst $unannotated $partial]
if {$worst < 0} {
  error [format "flat: %s %s %s WNS %.1f ps is negative" $mode $corner $check $worst]
}

# A net without parasitics would be timed as if it had no wire
if {$unannotated + $partial > 0} {
  error "flat: [expr {$unannotated + $partial}] drivers have no parasitics or only in part"
}
