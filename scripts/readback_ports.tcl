# Slack through each port of a level at one corner, on its hand-off views or flat on its hand-off netlists

set design $::env(BLOCK)
set kind $::env(READBACK_KIND)
set corner $::env(READBACK_CORNER)
set files $::env(READBACK_FILES)
set work $::env(READBACK_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set code [string toupper $corner]

if {$kind eq "view"} {
  # Abstract and timing view of the corner, each pin tied to a port of the same name
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $files/$design.lef
  read_liberty $files/${design}_$corner.lib
  read_verilog $work/wrapper.v
  link_design readback_$design
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "MISS abstract and view $corner: the abstract has no macro $design"
    error "readback: the abstract has no macro $design"
  }
  set lef_pins [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
  }]]
  set lib_pins [lsort [lmap pin [get_lib_pins */$design/*] { get_name $pin }]]
  set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
  set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
  puts [format "readback abstract and view %s: %d signal pins in the abstract, %d in the timing view, %d only in the abstract, %d only in the view" \
    $corner [llength $lef_pins] [llength $lib_pins] [llength $only_lef] [llength $only_lib]]
  if {[llength $only_lef] || [llength $only_lib]} {
    puts "MISS abstract and view $corner: pins in one only: [lrange [concat $only_lef $only_lib] 0 9]"
    error "readback: the abstract and the timing view differ"
  }
  read_sdc $work/ports.view.sdc
} else {
  # Cells and SRAMs of the corner. The SRAMs' typical view stands in at every corner.
  foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  }
  set sram_masters $::env(READBACK_MACROS)
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }

  # Netlists and parasitics of the level, and those of each partition instance
  read_verilog $files/$design.v
  set blocks {}
  if {[info exists ::env(READBACK_BLOCK)]} {
    set block $::env(READBACK_BLOCK)
    set block_files $::env(READBACK_BLOCK_FILES)
    read_verilog $block_files/$block.v
    set blocks [list $block]
  }
  link_design -hier $design
  read_spef $files/$design.spef
  foreach block $blocks {
    foreach instance [get_cells -filter "ref_name == $block"] {
      read_spef -path [get_full_name $instance] $block_files/$block.spef
    }
  }
  read_sdc $work/ports.flat.sdc

  # The level's SDC derates only its own SRAMs
  foreach master $sram_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }
}
set_propagated_clock [all_clocks]

# Worst slack through each port but the clocks, or none where no path is timed
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $work/ports.$kind.$corner.txt w]
set counts {max 0 min 0}
set worst {max {} min {}}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set through [dict get {input -from output -to} $direction]
  set row [list $name $direction]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side $through $port -group_path_count 1]
    if {![llength $paths]} {
      lappend row none
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    lappend row [format %.2f $slack]
    dict incr counts $side
    if {![llength [dict get $worst $side]] || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack $name]
    }
  }
  puts $table $row
}
close $table
puts [format "readback ports %s %s: %d ports, %d with setup paths (worst %.1f ps at %s), %d with hold paths (worst %.1f ps at %s)" \
  $kind $corner [llength [get_ports *]] [dict get $counts max] {*}[dict get $worst max] [dict get $counts min] {*}[dict get $worst min]]
