# Partition port budgets against what the top asks of them, flat, one mode and corner a session

set design $::env(BLOCK)
set build $::env(BUILD_DIR)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set budget_sdc $::env(BUDGET_SDC)
set partition_dir $::env(PARTITION_DIR)
set side [dict get {ss max ff min} $corner]
source scripts/load_flat.tcl
if {$unannotated + $partial > 0} {
  error "budgets: [expr {$unannotated + $partial}] drivers have no parasitics or only in part"
}

# Budgets of the partition's hand-off SDC, one write_sdc line per port and side. Every line must be
# one that we know, so that a budget written in another form can't slip past.
set known_commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_load
  set_driving_cell set_timing_derate set_case_analysis}
set delay_line {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
set budgets {}
set constant_ports {}
set handoff_periods {}
set source [open $budget_sdc]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp $delay_line $line -> direction delay clock extreme reference port]} {
    if {[dict exists $budgets $port $extreme]} {
      error "budgets: $budget_sdc:$number gives $port a second -$extreme budget"
    }
    dict set budgets $port $extreme [list $direction $delay $clock $reference]
    continue
  }
  if {[regexp {^set_case_analysis [01] \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend constant_ports $port
    continue
  }
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) } $line -> clock period]} {
    dict set handoff_periods $clock $period
    continue
  }
  if {[lindex [split $line] 0] ni $known_commands} {
    error "budgets: $budget_sdc:$number can't be read: $line"
  }
}
close $source

# Every port of the partition but its clock needs both budgets, and every budget a port
set partition_ports {}
foreach pin [get_pins -of_objects [lindex $partitions 0]] {
  set port [get_property $pin name]
  if {$port eq "clk"} continue
  lappend partition_ports $port
  foreach extreme {min max} {
    if {![dict exists $budgets $port $extreme]} {
      error "budgets: $budget_sdc gives $port no -$extreme budget"
    }
    lassign [dict get $budgets $port $extreme] direction delay clock
    if {$direction ne [get_property $pin direction]} {
      error "budgets: $budget_sdc gives the [get_property $pin direction] $port an $direction delay"
    }
    if {![dict exists $handoff_periods $clock]} {
      error "budgets: $budget_sdc counts $port from $clock, which it does not create"
    }
  }
}
foreach port [dict keys $budgets] {
  if {$port ni $partition_ports} {
    error "budgets: $budget_sdc gives a budget to $port, which $partition_design does not have"
  }
}
puts "ports: [llength $partition_ports] ports of $partition_design from $budget_sdc"

# The budgets count in periods of the partition's clock, which the top must run at the same rate
foreach {clock period} $handoff_periods {
  set top_period [get_property [get_clocks $clock] period]
  if {abs($top_period - $period) > 0.01} {
    error "budgets: $clock runs at $period ps in $budget_sdc and at $top_period ps at $design"
  }
}

proc port_group {port} {
  switch -glob -- $port {
    wr_* { return "write bus" }
    load_* - pass_* - rst { return "controls" }
    list_* - next_ready { return "list outputs" }
    scan_in* - scan_en { return "scan in" }
    scan_out* { return "scan out" }
  }
  error "budgets: $port belongs to no group"
}

# A pin that no path reaches reads INF, or nothing where the top leaves it unconnected
proc finite {values} {
  foreach value $values {
    if {![string is double -strict $value] || [string match *INF* $value]} {
      return 0
    }
  }
  return 1
}

# Each pin in the terms of the SDC's delays: what the top asks (value) and the bound that the
# partition's own paths set (limit). A late budget must lie between the two, at or above the value
# and at or below the limit. An early budget must lie at or below the value and at or above the limit.
# For early outputs the top's earliest allowed arrival after the reference edge is turned around, so
# that it compares with the -min output delay.
proc unloaded {pin} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  expr {[llength $loads] + [llength $ports] == 0}
}

set rows {}
set missing {}
set held {}
set unused {}
foreach instance $partitions {
  set name [get_full_name $instance]
  set clock_pin [get_pins $name/clk]
  foreach port $partition_ports {
    lassign [dict get $budgets $port $side] direction budget clock reference
    set pin [get_pins $name/$port]
    set period [get_property [get_clocks $clock] period]
    set reference_pin [get_pins $name/$reference]
    foreach rf {rise fall} {
      set arrival_$rf [get_property $pin arrival_${side}_$rf]
      set slack_$rf [get_property $pin slack_${side}_$rf]
    }
    set reference_arrival [get_property $reference_pin arrival_${side}_rise]
    set clock_arrival [get_property $clock_pin arrival_${side}_rise]

    # Ports without a path. One that the partition's constraints hold constant, or an output that
    # the top leaves without a load, needs none. Every other one fails, since nothing times its budget.
    if {![finite [list $arrival_rise $arrival_fall $slack_rise $slack_fall]]} {
      if {$port in $constant_ports} {
        lappend held $name/$port
      } elseif {$direction eq "output" && [unloaded $pin]} {
        lappend unused $name/$port
      } else {
        lappend missing $name/$port
      }
      continue
    }

    set latest [expr {max($arrival_rise, $arrival_fall)}]
    set earliest [expr {min($arrival_rise, $arrival_fall)}]
    set required [expr {min($arrival_rise + $slack_rise, $arrival_fall + $slack_fall)}]
    set hold_required [expr {max($arrival_rise - $slack_rise, $arrival_fall - $slack_fall)}]
    switch $direction/$side {
      input/max {
        set value [expr {$latest - $reference_arrival}]
        set from_clock [expr {$latest - $clock_arrival}]
        set limit [expr {$required - $reference_arrival}]
      }
      input/min {
        set value [expr {$earliest - $reference_arrival}]
        set from_clock [expr {$earliest - $clock_arrival}]
        set limit [expr {$hold_required - $reference_arrival}]
      }
      output/max {
        set value [expr {$reference_arrival + $period - $required}]
        set from_clock [expr {$clock_arrival + $period - $required}]
        set limit [expr {$reference_arrival + $period - $latest}]
      }
      output/min {
        set value [expr {$reference_arrival - $hold_required}]
        set from_clock [expr {$clock_arrival - $hold_required}]
        set limit [expr {$reference_arrival - $earliest}]
      }
    }
    if {$side eq "max"} {
      set margin [expr {$budget - $value}]
    } else {
      set margin [expr {$value - $budget}]
    }
    lappend rows [list [port_group $port] $name $port $value $budget $margin $from_clock $limit]
  }
}

# Worst port of each group and instance, with the tightest limit of the partition's side
set check [dict get {max late min early} $side]
set tighter [dict get {max min min max} $side]
puts ""
puts "budgets $mode $corner ($check): the top's value and margin against the port's -$side delay, from the reference register's clock pin"
puts [format "%-13s %-13s %-16s %9s %9s %9s %9s %9s" group instance "worst port" value budget margin "from clk" partition]
set worst {}
set limits {}
foreach row $rows {
  lassign $row group name port value budget margin from_clock limit
  set key [list $group $name]
  if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 5]} {
    dict set worst $key $row
  }
  if {![dict exists $limits $key] || [tcl::mathfunc::$tighter $limit [lindex [dict get $limits $key] 1]] == $limit} {
    dict set limits $key [list $port $limit]
  }
}
set groups {"write bus" controls "list outputs" "scan in" "scan out"}
foreach group $groups {
  foreach instance $partitions {
    set key [list $group [get_full_name $instance]]
    if {[dict exists $worst $key]} {
      puts [format "%-13s %-13s %-16s %9.1f %9.1f %9.1f %9.1f %9.1f" {*}[lrange [dict get $worst $key] 0 6] \
        [lindex [dict get $limits $key] 1]]
    }
  }
}
puts ""

# Room for one budget per group across every instance: from the top's worst value to the partition's
# tightest limit
foreach group $groups {
  set members [lsearch -all -inline -index 0 -exact $rows $group]
  if {![llength $members]} continue
  if {$side eq "max"} {
    set asked [lindex [lsort -real -decreasing -index 3 $members] 0]
    set bound [lindex [lsort -real -increasing -index 7 $members] 0]
  } else {
    set asked [lindex [lsort -real -increasing -index 3 $members] 0]
    set bound [lindex [lsort -real -decreasing -index 7 $members] 0]
  }
  puts [format "window %s %s %s: top %.1f ps (%s/%s), partition %.1f ps (%s/%s), room %.1f ps" \
    $mode $corner $group [lindex $asked 3] [lindex $asked 1] [lindex $asked 2] \
    [lindex $bound 7] [lindex $bound 1] [lindex $bound 2] \
    [expr {$side eq "max" ? [lindex $bound 7] - [lindex $asked 3] : [lindex $asked 3] - [lindex $bound 7]}]]
}
puts ""

foreach pin $held {
  puts "held constant, no path: $pin"
}
foreach pin $unused {
  puts "no load at the top, no path: $pin"
}
foreach pin $missing {
  puts "NO PATH: $pin"
}

set over [lmap row $rows { if {[lindex $row 5] < 0} { set row } else continue }]
lassign [lindex [lsort -real -index 5 $rows] 0] group name port value budget margin
puts [format "budgets: %s %s %s: %d pins checked, %d over budget, %d without a path, %d held constant, %d unloaded; worst margin %.1f ps at %s/%s (%s)" \
  $mode $corner $check [llength $rows] [llength $over] [llength $missing] [llength $held] [llength $unused] \
  $margin $name $port $group]

if {[llength $over] || [llength $missing]} {
  error [format "budgets: %s %s %s: %d pins over budget, %d without a path" $mode $corner $check [llength $over] [llength $missing]]
}
