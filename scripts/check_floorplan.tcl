# Holds a placed database and the flow's settings to the floorplan and scan targets of its level.
# Run in the router, with BLOCK, BUILD_DIR and CHECK_DB set; ends with an error on any fault.

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/scan.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $micron)}]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}
proc um {value} {
  format %.3f [expr {double($value) / $::micron}]
}

# Outline and aspect
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "outline: %.3f x %.3f um, aspect %.3f" $width $height $aspect]
if {$aspect > $aspect_limit + 1e-6} {
  fault [format "aspect %.3f is over %.2f" $aspect $aspect_limit]
}

# Macros, sorted west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]

foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    fault "[$inst getName] has orientation [$inst getOrient], not one of $macro_orientations"
  }
}

# Pin channels: a macro whose pins face east (MY) and its nearest eastern neighbours among the
# channel macros that it overlaps in y, with pins facing west (R0); macros stacked in one column are
# all its neighbours. Other neighbours stand back to back. Every channel macro faces a channel.
set channels {}
set banded [lmap inst $macros { if {[[$inst getMaster] getName] in $channel_masters} { set inst } else continue }]
set facing [dict create]
foreach west $banded {
  set west_box [$west getBBox]
  set nearest ""
  set easts {}
  foreach other $banded {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$west_box xMax]} continue
    if {[$west_box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$west_box yMin]} continue
    if {$nearest eq "" || [$other_box xMin] < $nearest} {
      set nearest [$other_box xMin]
      set easts {}
    }
    if {[$other_box xMin] == $nearest} {
      lappend easts $other
    }
  }
  foreach east $easts {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
      lappend channels [list [$west_box xMax] [$east_box xMin] [expr {max([$west_box yMin], [$east_box yMin])}]]
      dict set facing [$west getName] 1
      dict set facing [$east getName] 1
      puts "channel: [um $gap] um between [$west getName] and [$east getName]"
      lassign $channel_limits least most
      if {$gap < round($least * $micron) || $gap > round($most * $micron)} {
        fault "channel of [um $gap] um between [$west getName] and [$east getName], limits $channel_limits"
      }
    } elseif {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"} {
      if {$gap < $site} {
        fault "backs of [$west getName] and [$east getName] are [um $gap] um apart"
      }
    } else {
      fault "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) face no channel"
    }
  }
}
foreach inst $banded {
  if {![dict exists $facing [$inst getName]]} {
    fault "the pins of [$inst getName] face no channel"
  }
}

# Hardened blocks in a row, a channel apart
if {[info exists block_gap_limits]} {
  set blocks [lmap inst $macros { if {[[$inst getMaster] getName] in $block_masters} { set inst } else continue }]
  lassign $block_gap_limits least most
  foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    puts "channel: [um $gap] um between [$west getName] and [$east getName]"
    if {$gap < round($least * $micron) || $gap > round($most * $micron)} {
      fault "channel of [um $gap] um between [$west getName] and [$east getName], limits $block_gap_limits"
    }
  }
}

# No channel opens onto a macro outside the band, unless the level leaves a strip for its wires to
# turn in between the two keep-outs
foreach inst $macros {
  if {[lsearch -exact $banded $inst] >= 0} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left right bottom
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] <= $bottom} {
      set turn [expr {$bottom - [$box yMax] - 2 * round(10 * $site)}]
      if {![info exists buffer_turn] || $buffer_turn <= 0 || $turn < round($buffer_turn * $micron) - 1} {
        fault "channel [um $left]-[um $right] um opens onto [$inst getName] with [um $turn] um to turn in"
      } else {
        puts "channel: [um $left]-[um $right] um opens onto [$inst getName] with [um $turn] um to turn in"
      }
    }
  }
}

# Keep-outs: every macro a site clear of other macros and of every standard cell and row
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [expr {$macro_keepout_sites * $site}]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      fault "[$other getName] lies within the keep-out of [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      fault "row [$row getName] reaches into the keep-out of [$inst getName]"
      break
    }
  }
}

# Utilization: function cells over the rows outside the pin channels, taps, fill and spares aside
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_width [$row_box dx]
  foreach channel $channels {
    lassign $channel left right bottom
    if {[$row_box yMin] >= $bottom} {
      set overlap [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
      set row_width [expr {$row_width - max(0, $overlap)}]
    }
  }
  set row_area [expr {$row_area + $row_width * double([$row_box dy])}]
}
set used [expr {$cell_area / $row_area}]
set floor_height [expr {ceil($width / $aspect_limit / $row_height - 1e-6) * $row_height}]

# The second floor of the height: the macro below the band with its keep-outs and the strip where a
# channel's wires turn
if {[info exists buffer_turn]} {
  foreach inst $macros {
    if {[lsearch -exact $banded $inst] >= 0} continue
    set below [expr {[[$inst getBBox] yMax] / double($micron) + 2 * 10 * $site_width + $buffer_turn}]
    set band [expr {($height - [tcl::mathfunc::min {*}[lmap bank $banded { expr {[[$bank getBBox] yMin] / double($micron)} }]])}]
    set floor_height [expr {max($floor_height, ceil(($below + $band) / $row_height - 1e-6) * $row_height)}]
  }
}
puts [format "utilization: %.1f%% of %.0f um2 outside macros, keep-outs and channels, %.1f%% with the spares" [expr {100 * $used}] \
  [expr {$row_area / $micron / $micron}] [expr {100 * ($cell_area + $spare_area) / $row_area}]]
if {[info exists utilization]} {
  if {$used > $utilization + 0.02} {
    fault [format "utilization %.1f%% is over the target of %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
  }
  if {$used < $utilization - 0.02 && $height > $floor_height + $row_height / 2} {
    fault [format "utilization %.1f%% is under the target of %.0f%%, and neither the aspect limit nor the macro below the band sets the height" \
      [expr {100 * $used}] [expr {100 * $utilization}]]
  }
}

# Pins on their edge and layers
set edge_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [dict get [dict create bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]] $pin_edge]
      if {!$on_edge || $layer ni $pin_layers} {
        if {[incr edge_faults] <= 10} {
          fault "pin [$bterm getName] is on $layer at ([um [$box xMin]], [um [$box yMin]]), not on the $pin_edge edge on $pin_layers"
        }
      }
    }
  }
}
if {$edge_faults > 10} {
  fault "[expr {$edge_faults - 10}] more pins off the $pin_edge edge or its layers"
}

# Routing layers of the flow, and of any wire already routed
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach range [list $signal_layers $trunk_layers] {
  set highest [lindex [split $range -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fault "the flow routes on $range, above $top_routing_layer"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fault "$high_wires nets have wires above $top_routing_layer"
}

# Spares: each cluster's tie cell drives a net that only its own spares' inputs load, and every spare
# gate has all inputs on that net and its outputs open. Spares are fixed and do-not-touch, and none
# is a flop, since a spare flop would have to be clocked and on a chain.
set spare_start [llength $faults]
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_(\d+|tie)$} $name -> cluster index]} {
    fault "$name is named neither spare_<cluster>_<index> nor spare_<cluster>_tie"
    continue
  }
  dict set spares $cluster $index $inst
}

set spare_cells 0
set tie_nets [dict create]
dict for {cluster members} $spares {
  set low ""
  if {![dict exists $members tie]} {
    fault "spare cluster $cluster has no tie cell spare_${cluster}_tie"
  } else {
    set tie [dict get $members tie]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      fault "spare_${cluster}_tie is a [[$tie getMaster] getName], not a tie cell"
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set low [$iterm getNet]
      }
    }
    if {$low eq "" || $low eq "NULL"} {
      fault "spare_${cluster}_tie drives no net"
      set low ""
    } else {
      dict set tie_nets [$low getName] 1
      if {![$low isDoNotTouch]} {
        fault "spare net [$low getName] is not do-not-touch"
      }
      if {[llength [$low getBTerms]]} {
        fault "spare net [$low getName] reaches a port"
      }
      foreach iterm [$low getITerms] {
        set load [$iterm getInst]
        if {$load eq $tie} continue
        if {![regexp "^spare_${cluster}_\\d+\$" [$load getName]] || ![$iterm isInputSignal]} {
          fault "spare net [$low getName] reaches [$load getName] pin [[$iterm getMTerm] getName]"
        }
      }
    }
  }

  set masters {}
  dict for {index inst} $members {
    incr spare_cells
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lappend masters $master
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      fault "$name is not do-not-touch"
    }
    if {[[$inst getMaster] isSequential] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      fault "$name is a flop ($master), and spares hold no flops"
    }
    if {$index eq "tie"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($low eq "" || $net ne $low)} {
        fault "$name pin $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its cluster's tie net"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        fault "$name pin $pin drives [$net getName], not left open"
      }
    }
  }

  # The level's own list of masters, where its setup gives one
  if {[info exists spare_masters]} {
    set missing {}
    foreach master [concat [list $spare_tie] $spare_masters] {
      set found [lsearch -exact $masters $master]
      if {$found < 0} {
        lappend missing $master
      } else {
        set masters [lreplace $masters $found $found]
      }
    }
    if {[llength $missing] || [llength $masters]} {
      fault "spare cluster $cluster lacks {$missing} and has {$masters} beyond the level's list"
    }
  }
}

# No other cell on a spare net
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]] || [dict exists $tie_nets [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      fault "spare net [$net getName] reaches [[$iterm getInst] getName] pin [[$iterm getMTerm] getName]"
    }
  }
}

if {$spare_cells == 0 && [info exists spare_masters]} {
  fault "no spare cells, though the level's setup lists them"
}
if {[llength $faults] == $spare_start} {
  puts "spares: $spare_cells cells in [dict size $spares] clusters, tied and open"
} else {
  puts "spares: $spare_cells cells in [dict size $spares] clusters, [expr {[llength $faults] - $spare_start}] faults"
}

# Scan chains, once stitched: each from its scan_in through SI and QN to its scan_out, every flop a
# scan flop on exactly one chain, and the chains within one flop of each other in length
# The flop whose SI a net reaches, through buffers and inverters that repair may have put on the
# chain, and the last net passed; an empty flop where the chain leaves for a port
proc next_on_chain {net} {
  set nets [list $net]
  set last $net
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      set last $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $net]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list "" $last]
}

proc driven_through_buffers {net source} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}

# Whether a net carries a port's own value, through buffers and pairs of inverters
proc driven_by_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind in {INV CKINV}} {
      incr inverted
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}
set flops [lmap inst [$block getInsts] { if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { set inst } else continue }]
set stitched [expr {[[[lindex $flops 0] findITerm SI] getNet] ne "NULL"}]
if {$stitched} {
  set seen [dict create]
  set lengths [dict create]
  foreach chain $scan_chains {
    lassign $chain start end clock
    lassign [chain_end $start] net
    set length 0
    while {1} {
      lassign [next_on_chain $net] next
      if {$next eq ""} break
      if {[dict exists $seen [$next getName]]} {
        fault "[$next getName] is on two chains"
        break
      }
      dict set seen [$next getName] 1
      if {[clock_source $next] ne $clock} {
        fault "[$next getName] on the $clock chain to $end is clocked by [clock_source $next]"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {![driven_through_buffers [[$block findBTerm $end] getNet] $net]} {
      fault "the chain from $start does not end at $end"
    }
    dict lappend lengths $clock $length
  }
  dict for {clock counts} $lengths {
    puts "scan: chains on $clock of [join $counts {, }] flops"
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
      fault "chains on $clock differ by more than two flops: $counts"
    }
  }
  foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fault "[$inst getName] is no scan flop"
    } elseif {![dict exists $seen [$inst getName]]} {
      fault "[$inst getName] is on no chain"
    } elseif {![driven_by_port [[$inst findITerm SE] getNet] $scan_enable]} {
      fault "[$inst getName] has SE off $scan_enable"
    }
  }
} else {
  puts "scan: not stitched yet"
}

if {[llength $faults]} {
  error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: passed"
