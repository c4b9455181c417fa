# Slack of every port of a hardened block under its own budgets, at one corner, in a session of its
# own: the block's constraints as the sign-off reads them, driving cells and clock uncertainty
# included, behind the built tree. flow/lib/bound_view.py moves each arc of the budget view by it.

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

# The database and its parasitics come first, as in the hand-off SDC's session, so that each budget
# counts from the register that the hand-off SDC names at the slow corner
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_BUDGET_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The worst path of one side through a port and one edge: slack, arrival at the port, arrival at the
# path's first point, and the capture clock's period
proc budget_path {side direction edge port} {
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
    set arrival [get_property [lindex $points [expr {$direction eq "input" ? 0 : "end"}]] arrival]
    set worst [list $slack $arrival [get_property [lindex $points 0] arrival] \
      [get_property [get_property $path endpoint_clock] period]]
  }
  return $worst
}

# Slack under the budgets, then again without clock uncertainty, whose difference is the uncertainty
set ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend ports $port
  }
}
set figures {}
foreach pass {with without} {
  if {$pass eq "without"} {
    foreach clock [all_clocks] {
      set_clock_uncertainty -setup 0 $clock
      set_clock_uncertainty -hold 0 $clock
    }
  }
  foreach port $ports {
    set direction [get_property $port direction]
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [budget_path $side $direction $edge $port]
        if {[llength $path]} {
          dict lappend figures [list $direction [get_full_name $port] $side $edge] {*}$path
        }
      }
    }
  }
}

# The clock's arrival at the block's clock pin, behind the port's driving cell, from the pins that
# the clock port drives
set clock_loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock_ports]] -filter "direction == input"]
if {![llength $clock_loads]} {
  error "view budget: the clock port drives no pin"
}
set clock_arrival [dict create max [get_property [lindex $clock_loads 0] arrival_max_rise] \
  min [get_property [lindex $clock_loads 0] arrival_min_rise]]

# One line per port, side and edge: slack with and without uncertainty, arrival at the port, the
# clock port's arrival and the capture clock's period
set file [open $views/${design}_$corner.budget w]
puts $file "corner $corner"
set count 0
dict for {key values} $figures {
  if {[llength $values] != 8} {
    error "view budget: [lrange $key 0 3] timed in one pass only"
  }
  lassign $values slack arrival - period slack_without
  puts $file [format "%s %s %s %s %.4f %.4f %.4f %.4f %.4f" {*}$key $slack $slack_without $arrival \
    [dict get $clock_arrival [lindex $key 2]] $period]
  incr count
}
close $file
puts "view budget: $count slacks in $views/${design}_$corner.budget"
