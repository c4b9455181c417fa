# One mode's hand-off SDC and the parasitics on a level's hand-off netlist, at the slow corner

set design $::env(BLOCK)
set mode $::env(READBACK_MODE)
set files [file normalize $::env(READBACK_FILES)]
set work [file normalize $::env(READBACK_WORK)]
set project [file normalize $::env(READBACK_PROJECT)]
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

# The SDC must stand alone: no file sourced, nothing of the sign-off installation, none of the
# procedures that its helper defines
set sdc $files/$design.$mode.sdc
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set faults {}
foreach {pattern what} {
  {(^|[;\[])[ \t]*source[ \t]} "sources a file"
  {/opt/signoff} "names the sign-off installation"
  {\m(at_mean_arrival|mean_clock_arrival|clock_arrival)\M} "calls a procedure of the sign-off's helper"
} {
  set index [lsearch -regexp $lines $pattern]
  if {$index >= 0} {
    lappend faults "$design.$mode.sdc $what at line [expr {$index + 1}]: [string trim [lindex $lines $index]]"
  }
}
if {[llength [info commands *mean_arrival*]]} {
  lappend faults "the session already has the helper's procedures"
}

# Read from an empty folder, with source refused, so that neither a relative nor an absolute path
# can bring the helper in
source scripts/timing_figures.tcl
set scratch $work/sdc.$mode.scratch
file delete -force $scratch
file mkdir $scratch
cd $scratch
rename source source_refused
proc source {args} {
  error "read_sdc tried to source [lindex $args end]"
}
set failed [catch { read_sdc $sdc } message]
rename source {}
rename source_refused source
if {$failed} {
  foreach fault [concat $faults [list "$design.$mode.sdc does not read alone: $message"]] {
    puts "MISS sdc $mode: $fault"
  }
  error "readback: $design.$mode.sdc does not read alone"
}
set clocks [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]
check_setup -verbose > $work/sdc.$mode.check_setup.txt
set file [open $work/sdc.$mode.check_setup.txt]
set gaps [string trim [read $file]]
close $file
puts [format "readback sdc %s: %s.%s.sdc, clocks %s; check_setup %s; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at ss" \
  $mode $design $mode [join $clocks ", "] [expr {$gaps eq "" ? "clean" : "reports gaps"}] \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# The same timing as the project's constraints on the final database at this corner: worst slack
# of each pair of clocks, the endpoints timed, and no endpoint left unconstrained that was not
set file [open $project/$design.$mode.timing]
set expected [split [string trim [read $file]] \n]
close $file
set found [timing_figures]
set missing [lmap line $expected { if {$line in $found} continue; set line }]
set extra [lmap line $found { if {$line in $expected} continue; set line }]
set groups {}
foreach line $found {
  if {[regexp {^(max|min) (\S+) (\S+) (\S+)$} $line -> side launch capture slack]} {
    lappend groups "[dict get {max setup min hold} $side] $launch to $capture $slack ps"
  }
}
regexp {max endpoints (\d+)} $found -> setup_endpoints
regexp {min endpoints (\d+)} $found -> hold_endpoints
puts [format "readback sdc %s: at ss %s; %s setup and %s hold endpoints, %d unconstrained; %s the project SDC's on the final database" \
  $mode [join $groups ", "] $setup_endpoints $hold_endpoints [llength [lsearch -all $found "unconstrained *"]] \
  [expr {[llength $missing] || [llength $extra] ? "differs from" : "equal to"}]]
if {[llength $missing] || [llength $extra]} {
  lappend faults "timing differs from the project SDC's, project: [lrange $missing 0 5], hand-off: [lrange $extra 0 5]"
}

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
