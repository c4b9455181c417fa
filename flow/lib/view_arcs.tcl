# Arc figures of a hardened block's timing view at one corner, from its final netlist and parasitics,
# in a session of its own. The open timer, which writes the model, did not update its delays after
# set_load or set_input_transition, so the figures come from the router's timer.

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set code [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views $build/views

foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
}
foreach macro $::env(VIEW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach view $::env(VIEW_BLOCK_LIBS) {
    read_liberty $view
  }
}

read_verilog $build/6_final.v
link_design $design
read_sdc $views/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Arc figures without uncertainty, which the level above applies itself, and with the SDC's derates,
# which the level above applies only to its own cells and wires. Each input arc is taken at every pair
# of clock and data slew below, and each output arc at every pair of clock slew and load.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set clock_slews {0 80}
set data_slews {0 75 150}
set loads {1 4 16 64}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# The worst path of one side through a port and one edge: its slack, the arrival at the port and the
# clocks at both ends
proc port_path {side direction edge port} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set points [get_property $path points]
    set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
    set worst [list $slack [get_property $point arrival] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
  }
  return $worst
}

# Inputs that the SDC bounds by set_max_delay, such as the raw resets, take their setup arcs against
# that bound, which the level above applies to the block's pin in the same way
set bounds {}
set source [open $views/$design.sdc]
foreach {-> value names} [regexp -all -inline {set_max_delay\s+(\S+)[^\n]*-from \[get_ports \{([^\}]*)\}\]} [read $source]] {
  foreach port [get_ports $names] {
    dict set bounds [get_full_name $port] $value
  }
}
close $source

# One line per port, side, edge and table point. Setup counts to the capture clock's next edge, or to
# the port's bound, and hold to the same edge; an output's figure is its arrival.
proc port_figures {file ports first second} {
  global bounds
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [port_path $side $direction $edge $port]
        if {![llength $path]} continue
        lassign $path slack arrival launch capture
        if {$direction eq "output"} {
          set value $arrival
          set clock $launch
        } elseif {$side eq "max" && [dict exists $bounds $name]} {
          set value [expr {[dict get $bounds $name] - $slack - $arrival}]
          set clock $capture
        } elseif {$side eq "max"} {
          set value [expr {[get_property [get_clocks $capture] period] - $slack - $arrival}]
          set clock $capture
        } else {
          set value [expr {$arrival - $slack}]
          set clock $capture
        }
        puts $file [format "%s %s %s %s %s %g %g %.4f" $direction $name $side $edge $clock $first $second $value]
      }
    }
  }
}

set figures [open $views/${design}_$corner.arcs w]
puts $figures "corner $corner clock_slews $clock_slews data_slews $data_slews loads $loads"
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    port_figures $figures $inputs $clock_slew $data_slew
  }
  foreach load $loads {
    set_load $load $outputs
    port_figures $figures $outputs $clock_slew $load
  }
}

# The timer must follow every change of slew and load: the first table point, timed again at the end,
# has to give the same figures
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]
set_input_transition [lindex $data_slews 0] $inputs
set_load [lindex $loads 0] $outputs
set again [open $views/${design}_$corner.arcs.again w]
port_figures $again [lrange $inputs 0 9] [lindex $clock_slews 0] [lindex $data_slews 0]
port_figures $again [lrange $outputs 0 9] [lindex $clock_slews 0] [lindex $loads 0]
close $again
close $figures
puts "view: $views/${design}_$corner.arcs"
