# Clock figures of a final database at one corner in one mode: insertion delay and skew at the port
# registers, and the slew at every pin of the clock tree against the SDC's clock-path limit. Run in
# the router with BLOCK, BUILD_DIR, CHECK_DB, CHECK_SPEF, CLOCK_MODE, CLOCK_SDC and CLOCK_CORNER set;
# ends with an error on a pin over the limit.

# One corner per session, since with several corners loaded the fast views were timed with slow
# delays
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set ::env(VIEW_CORNER) $corner
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Every driver with a load carries extracted parasitics. Outputs that drive nothing, such as unused
# carry outputs and the list outputs of partitions 1 to 3, have no net to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "clock report: no parasitic annotation report"
}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock report: unannotated driver $name is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  }
}
puts "clock report: $unloaded of $unannotated unannotated drivers drive nothing"
set unannotated [expr {$unannotated - $unloaded}]
if {$unannotated || $partial} {
  error "clock report: $unannotated drivers without parasitics and $partial in part, from $::env(CHECK_SPEF)"
}

# Clock-path slew limits of the SDC as the timer holds them, by clock and edge
set limits [dict create]
set file [file tempfile written]
close $file
write_sdc $written
set file [open $written]
set constraints [split [read $file] "\n"]
close $file
file delete $written
foreach line $constraints {
  if {![string match "set_max_transition *-clock_path*" $line]} continue
  if {![regexp {^set_max_transition -clock_path(?: -(rise|fall))? ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> edge value clocks]} {
    error "clock report: unread limit '$line'"
  }
  foreach clock $clocks {
    foreach side [expr {$edge eq "" ? {rise fall} : $edge}] {
      dict set limits $clock $side [expr {double($value)}]
    }
  }
}

# The tree of each clock, from its sources through every cell whose output carries it, down to the
# clock pins of registers, SRAMs and hardened blocks
proc carries {pin clock} {
  expr {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock] >= 0}
}
set tree [dict create]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set pending [get_property $clock_object sources]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set pin [lindex $pending $index]
    set name [get_full_name $pin]
    if {[dict exists $tree $clock $name]} continue
    dict set tree $clock $name $pin
    # Input ports and cell outputs drive a net, and cell inputs lead through their cell
    set port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {$port != ($direction eq "output")} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend pending {*}[get_pins -quiet -of_objects $net -filter "direction != output"]
      }
      continue
    }
    if {$port} continue
    foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
      if {[carries $output $clock]} {
        lappend pending $output
      }
    }
  }
}

# Slew at every pin of the trees, the worse of the two edges
set blocks [expr {[info exists block_masters] ? $block_masters : {}}]
set over 0
set summary {}
dict for {clock pins} $tree {
  set kinds [dict create port 0 buffer 0 gate 0 flop 0 SRAM 0 block 0 other 0]
  set worst 0.0
  set worst_pin ""
  set clock_over 0
  set limit "no clock-path limit set"
  if {[dict exists $limits $clock]} {
    set value "[join [lsort -unique [lmap value [dict values [dict get $limits $clock]] { format %.1f $value }]] /] ps"
    set limit "limit $value"
  }
  dict for {name pin} $pins {
    if {[get_property $pin is_port]} {
      dict incr kinds port
    } else {
      set inst [get_property $pin instance]
      if {[get_property $inst ref_name] in $blocks} {
        dict incr kinds block
      } elseif {[get_property $inst is_memory]} {
        dict incr kinds SRAM
      } elseif {[get_property $pin is_register_clock]} {
        dict incr kinds flop
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        dict incr kinds buffer
      } elseif {[get_property $inst is_clock_gate]} {
        dict incr kinds gate
      } else {
        dict incr kinds other
      }
    }
    set excess ""
    foreach side {rise fall} {
      set slew [get_property $pin slew_max_$side]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {[dict exists $limits $clock $side] && $slew > [dict get $limits $clock $side] + 1e-3} {
        lappend excess [format "%s %.1f ps" $side $slew]
      }
    }
    if {[llength $excess]} {
      incr clock_over
      if {[incr over] <= 20} {
        puts "SLEW: $name [join $excess {, }], over the clock-path limit of $value"
      }
    }
  }
  puts [format "clock slew: %s, %d pins (%s), worst %.1f ps at %s, %s, %d over" $clock [dict size $pins] \
    [join [lmap {kind count} $kinds { if {$count} { format "%d %s" $count $kind } else continue }] {, }] \
    $worst $worst_pin $limit $clock_over]
  lappend summary [format "%s slew %.1f ps (%s)" $clock $worst $limit]
}
if {![dict size $tree]} {
  error "clock report: $::env(CLOCK_SDC) defines no clock with a source"
}

# Port registers: those whose data input an input port reaches and those whose output reaches an
# output port. Scan inputs and the chain ends are left out, since a chain is a port path in shift
# only, and so are hardened blocks, whose own port registers are reported at their level.
set chain_ends [lmap chain $scan_chains { lindex $chain 1 }]
set clock_pins [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} continue
  set inst [get_property $pin instance]
  if {[get_property $inst ref_name] in $blocks} continue
  foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
    dict set clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
set outputs [lmap port [all_outputs] { if {[get_full_name $port] in $chain_ends} continue else { set port } }]
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
  if {[get_property [get_property $pin instance] ref_name] in $blocks} continue
  dict set clock_pins [get_full_name $pin] $pin
}

# Insertion delay as the late and early arrival of the rising edge, skew as the spread of the late
# arrivals, by clock
set arrivals [dict create]
dict for {name pin} $clock_pins {
  set clocks [lmap item [get_property $pin clocks] { get_name $item }]
  if {[llength $clocks] != 1} {
    error "clock report: port register pin $name is reached by [llength $clocks] clocks ($clocks)"
  }
  dict lappend arrivals $clocks [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name]
}
dict for {clock entries} $arrivals {
  set late [lsort -real -index 0 $entries]
  set early [lsort -real -index 1 $entries]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
  set skew [expr {[lindex $late end 0] - [lindex $late 0 0]}]
  puts [format "port registers: %s, %d registers, late insertion %.1f to %.1f ps (mean %.1f), early %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $entries] [lindex $late 0 0] [lindex $late end 0] $mean [lindex $early 0 1] [lindex $early end 1] $skew]
  puts [format "port registers: %s, earliest %s, latest %s" $clock [lindex $late 0 2] [lindex $late end 2]]
  lappend summary [format "%s port skew %.1f ps, insertion %.1f ps at most" $clock $skew [lindex $late end 0]]
}
if {![dict size $arrivals]} {
  error "clock report: no port registers found"
}

set result [expr {$over ? "$over pins over the limit" : "passed"}]
puts "clock summary: $design $mode $corner: [join $summary {; }]: $result"
if {$over} {
  error "clock report: $over clock pins over the clock-path slew limit in $mode at $corner"
}
