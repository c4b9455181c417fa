# One mode's constraints on a level's final database at a faster corner, the project's or the hand-off SDC

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set mode $::env(CORNERS_MODE)
set corner $::env(CORNERS_CORNER)
set constraints $::env(CORNERS_SDC)
set out $::env(CORNERS_OUT)
set code [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells of the corner, the level's SRAMs and the partitions' views of the corner. The SRAMs' typical
# view stands in at every corner.
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
}
foreach master $::env(CORNERS_MACROS) {
  read_liberty $lib_dir/$master.lib
}
foreach view $::env(CORNERS_BLOCK_LIBS) {
  read_liberty $view
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The project's constraints choose each budget's reference register afresh at this corner. The
# hand-off SDC keeps the registers chosen at SS.
if {$constraints eq "project"} {
  set ::clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out.sdc
  set sdc $out.sdc
} else {
  set sdc $constraints
  read_sdc $sdc
}

# Clock arrival at each reference register, early and late
set file [open $sdc]
set text [read $file]
close $file
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "corners: $clock counts from more than one reference register"
  }
  dict set references $clock $pin
}
set file [open $out.reference w]
dict for {clock pin} $references {
  with_output_to_variable arrival { report_arrival -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
    error "corners: no rising arrival of $clock at $pin"
  }
  puts $file [list $clock $pin $early $late]
}
close $file

# Clock pairs, endpoints and unconstrained endpoints
source scripts/timing_figures.tcl
set figures [timing_figures]
set file [open $out.timing w]
puts $file [join $figures \n]
close $file

# Pessimism removal credits a path with the clock path that its launch or capture shares with the
# reference register, and that credit changes with the register. Without it, every path through a
# port moves by the difference in clock arrival between the two reference registers and no more,
# so the comparison runs without it.
sta::set_crpr_enabled 0
set file [open $out.compared w]
puts $file [join [lsearch -all -inline -regexp [timing_figures] {^(max|min) }] \n]

# Worst slack through each signal port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set row [list port $name $direction]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side [dict get {input -from output -to} $direction] $port -group_path_count 1]
    if {[llength $paths]} {
      lappend row [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
    } else {
      lappend row none
    }
  }
  puts $file $row
}
close $file

puts "corners $mode $corner [file tail $sdc]: [dict size $references] reference pins,\
  [join [lsearch -all -inline -not $figures unconstrained*] {, }], [llength [lsearch -all $figures unconstrained*]] unconstrained"
