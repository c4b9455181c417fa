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
# of a known form, so that a budget written in another form can't slip past.
set known_commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_load
  set_driving_cell set_timing_derate set_case_analysis}
set delay_line {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
set budgets {}
set constant_ports {}
set handoff_periods {}
set uncertainties {}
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
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> check value clock]} {
    dict set uncertainties $check $value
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
foreach check {setup hold} {
  if {![dict exists $uncertainties $check]} {
    error "budgets: $budget_sdc sets no $check uncertainty"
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
# A hierarchical pin has no timing point of its own, so an input is measured at its leaf loads inside
# the instance (after the top's wire) and an output at its driver inside, with the required time of
# the worst path through the instance pin, so that the driver's loads inside the instance don't count.
# A port that the partition's netlist joins to an inner net by an assign has that net inside
set port_nets {}
set source [open $partition_dir/6_final.v]
foreach {-> left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} [read $source]] {
  foreach {port net} [list $left $right $right $left] {
    if {[regexp {^[a-z_]+(\[\d+\])?$} $port] && ![string match _* $port]} {
      dict set port_nets $port $net
    }
  }
}
close $source

proc inside_pins {instance port direction} {
  global port_nets
  set inner $port
  if {[dict exists $port_nets $port]} {
    set inner [dict get $port_nets $port]
  }
  set net [get_nets -quiet $instance/$inner]
  if {$net eq ""} {
    error "budgets: $instance/$port has no net inside the instance"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {[string first $instance/ [get_full_name $pin]] == 0 && [get_full_name $pin] ne "$instance/$port"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc outside_loads {instance port} {
  set net [get_nets -quiet -of_objects [get_pins $instance/$port]]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $ports]}
}

# Required time at an output's driver from the worst path of one edge that leaves through the
# instance pin: late is the driver's arrival plus slack, early its arrival minus hold slack
proc boundary_required {pin driver side rf} {
  set ends [find_timing_paths -path_delay $side -${rf}_through $pin]
  if {![llength $ends]} {
    return ""
  }
  set slack [get_property [lindex $ends 0] slack]
  set arrival [get_property $driver arrival_${side}_$rf]
  if {![finite [list $slack $arrival]]} {
    return ""
  }
  expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}
}

proc extreme_arrival {pins side} {
  set values {}
  foreach pin $pins {
    foreach rf {rise fall} {
      lappend values [get_property $pin arrival_${side}_$rf]
    }
  }
  if {![finite $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

set rows {}
set missing {}
set held {}
set unused {}
foreach instance $partitions {
  set name [get_full_name $instance]
  set clock_loads [inside_pins $name clk input]
  if {![llength $clock_loads]} {
    error "budgets: $name/clk has no load inside the instance"
  }
  set clock_arrival [get_property [lindex $clock_loads 0] arrival_${side}_rise]
  foreach port $partition_ports {
    lassign [dict get $budgets $port $side] direction budget clock reference
    set pin [get_pins $name/$port]
    set period [get_property [get_clocks $clock] period]
    set reference_arrival [get_property [get_pins $name/$reference] arrival_${side}_rise]

    # Arrival and required time at the partition's side of the pin
    set arrival ""
    set required ""
    if {$direction eq "input"} {
      set loads [inside_pins $name $port input]
      if {[llength $loads]} {
        set arrival [extreme_arrival $loads $side]
        set ends {}
        foreach load $loads {
          foreach rf {rise fall} {
            set time [get_property $load arrival_${side}_$rf]
            set slack [get_property $load slack_${side}_$rf]
            if {[finite [list $time $slack]]} {
              lappend ends [expr {$side eq "max" ? $time + $slack : $time - $slack}]
            }
          }
        }
        if {[llength $ends]} {
          set required [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$ends]
        }
      }
    } else {
      set drivers [inside_pins $name $port output]
      if {[llength $drivers] > 1} {
        error "budgets: $name/$port has [llength $drivers] drivers inside the instance"
      }
      if {[llength $drivers] && [outside_loads $name $port]} {
        set arrival [extreme_arrival $drivers $side]
        set ends {}
        foreach rf {rise fall} {
          set time [boundary_required $pin [lindex $drivers 0] $side $rf]
          if {$time ne ""} {
            lappend ends $time
          }
        }
        if {[llength $ends]} {
          set required [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$ends]
        }
      }
    }

    # Ports without a path. One that the partition's constraints hold constant, or an output that
    # the top leaves without a load, needs none. Every other one fails, since nothing times its budget.
    if {$arrival eq "" || $required eq ""} {
      if {$port in $constant_ports} {
        lappend held $name/$port
      } elseif {$direction eq "output" && ![outside_loads $name $port]} {
        lappend unused $name/$port
      } else {
        lappend missing $name/$port
      }
      continue
    }

    if {$direction eq "input"} {
      set value [expr {$arrival - $reference_arrival}]
      set from_clock [expr {$arrival - $clock_arrival}]
      set limit [expr {$required - $reference_arrival}]
    } elseif {$side eq "max"} {
      # The partition's own check of an output applies the clock uncertainty, so the top's share of
      # the period is taken without it
      set required [expr {$required + [dict get $uncertainties setup]}]
      set value [expr {$reference_arrival + $period - $required}]
      set from_clock [expr {$clock_arrival + $period - $required}]
      set limit [expr {$reference_arrival + $period - $arrival}]
    } else {
      set required [expr {$required - [dict get $uncertainties hold]}]
      set value [expr {$reference_arrival - $required}]
      set from_clock [expr {$clock_arrival - $required}]
      set limit [expr {$reference_arrival - $arrival}]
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

# What the top needs of each port, worst over the instances, from which the budgets are set. A session
# that writes them judges only the missing paths.
if {[info exists ::env(BUDGET_NEEDS)]} {
  set file [open $::env(BUDGET_NEEDS).tmp w]
  puts $file "# needs $mode $corner -$side: port direction need (ps from the reference register's clock pin) instance"
  foreach port $partition_ports {
    set members [lsearch -all -inline -index 2 -exact $rows $port]
    set direction [lindex [dict get $budgets $port $side] 0]
    if {[llength $members]} {
      set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
      lassign [lindex [lsort -real $order -index 3 $members] 0] group name port value
      puts $file [format "%s %s %.1f %s" $port $direction $value $name]
    } elseif {[lsearch -glob $missing */$port] >= 0} {
      puts $file "$port $direction none missing"
    } elseif {[lsearch -glob $held */$port] >= 0} {
      puts $file "$port $direction none held"
    } else {
      puts $file "$port $direction none unloaded"
    }
  }
  close $file
  file rename -force $::env(BUDGET_NEEDS).tmp $::env(BUDGET_NEEDS)
  puts "needs: [llength $partition_ports] ports to $::env(BUDGET_NEEDS)"
  set over {}
}

if {[llength $over] || [llength $missing]} {
  error [format "budgets: %s %s %s: %d pins over budget, %d without a path" $mode $corner $check [llength $over] [llength $missing]]
}
