# Checks that end a stage with an error

# The constraints leave no endpoint, input or output untimed, and no register unclocked
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "constraints: check_setup reports gaps, see $report"
  }
  puts "constraints: check_setup clean"
}

# Each macro is fixed inside the core, on the manufacturing grid, in an allowed orientation,
# and at least one site away from every other macro
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} continue
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
      set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      if {max($gap_x, $gap_y) < $site} {
        lappend faults "[$a getName] and [$b getName] are less than a site apart"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin is on its net, and each supply net is one connected grid. Before legalization
# the grid is checked without the standard cells, which are not on their rows yet.
proc check_supplies {nets {legalized 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins unconnected"
  }
  foreach net $nets {
    if {$legalized} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin connected"
}

# Ports that meet logic with no buffer between: an input that reaches more than one pin, a flop or a
# gate with more inputs than one; an output whose net also feeds cells inside, or that a flop or a
# gate of several inputs drives
proc bare_ports {} {
  set ports {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in $clock_ports} continue
    if {[$bterm getName] eq $::scan_enable} continue
    set loads 0
    set gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
      set inputs 0
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
          incr inputs
        }
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {$inputs > 1 || [regexp {^(SDFH|DFF)} $master]} {
        set gate 1
      }
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$gate || ($input && $loads > 1) || (!$input && $loads > 0)} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc buffer_bare_ports {stage} {
  foreach bterm [bare_ports] {
    # An output's buffer drives the port alone, so that loads inside stay on the net before it
    set net [get_nets [[$bterm getNet] getName]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer -net_name port_net]
    } else {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name port_buffer -net_name port_net]
    }
    # Timing repair would otherwise take the buffer out again as one that only adds delay
    [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
    puts "$stage: port [$bterm getName] buffered by [get_full_name $buffer]"
  }
}
