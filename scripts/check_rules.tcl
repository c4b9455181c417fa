# Checks a routed database for the three manufacturability rules of the requirements: padding
# beside cells of five or more signal pins and round macros, one M7 track in four empty over the
# whole outline, and clock trunks on their layer pair. Run in the router with BLOCK, BUILD_DIR and
# CHECK_DB set; ends with an error on any violation.

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/rules.tcl
read_db $::env(CHECK_DB)
read_sdc $sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $micron)}]
set row [expr {round($row_height * $micron)}]
set violations 0
proc violation {rule text} {
  incr ::violations
  if {[incr ::shown($rule)] <= 20} {
    puts "VIOLATION $rule: $text"
  }
}
proc um {value} {
  format %.3f [expr {double($value) / $::micron}]
}
set ::shown(padding) 0
set ::shown(m7) 0
set ::shown(trunk) 0

# Padding: the cells that the flow pads, by the same selection, keep a free site on each side in
# their row; fill and decap cells added after placement do not count as neighbours
set padded [dict create]
foreach master [padded_masters] {
  dict set padded $master 1
}
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set checked 0
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $members $index] x1 x2 inst
    if {![dict exists $padded [[$inst getMaster] getName]]} continue
    incr checked
    if {$index > 0 && $x1 - [lindex $members $index-1 1] < $site} {
      violation padding "[$inst getName] ([[$inst getMaster] getName]) has [[lindex $members $index-1 2] getName] within a site on its left"
    }
    if {$index < $count - 1 && [lindex $members $index+1 0] - $x2 < $site} {
      violation padding "[$inst getName] ([[$inst getMaster] getName]) has [[lindex $members $index+1 2] getName] within a site on its right"
    }
  }
}
puts "padding: $checked padded cells checked"

# Macros and hardened blocks keep a site clear on each side, of each other and of every cell
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $site}]
  set x2 [expr {[$box xMax] + $site}]
  set y1 [expr {[$box yMin] - $site}]
  set y2 [expr {[$box yMax] + $site}]
  foreach other [$block getInsts] {
    if {$other eq $inst || [regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      violation padding "[$other getName] lies within a site of macro [$inst getName]"
    }
  }
}
puts "padding: [llength $macros] macros checked"

# M7: every fourth track of the outline's M7 grid, from the first, holds no shape of any net, pin or
# supply wire
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set positions [$grid getGridX]
set origin [lindex $positions 0]
set pitch [expr {[lindex $positions 1] - $origin}]
set half_width [expr {[$m7 getWidth] / 2}]
proc on_blocked_track {x1 x2} {
  set low [expr {int(ceil(double($x1 - $::half_width - $::origin) / $::pitch))}]
  set high [expr {int(floor(double($x2 + $::half_width - $::origin) / $::pitch))}]
  for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
    set center [expr {$::origin + $index * $::pitch}]
    if {$index % 4 == 0 && $x1 < $center + $::half_width && $x2 > $center - $::half_width} {
      return 1
    }
  }
  return 0
}

# Boxes of one net's routing on each layer, vias included, as {layer x1 y1 x2 y2}
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $boxes
}

set m7_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            incr m7_shapes
            if {[on_blocked_track [$box xMin] [$box xMax]]} {
              violation m7 "supply via of [$net getName] at ([um [$box xMin]], [um [$box yMin]]) on a blocked track"
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
          incr m7_shapes
          if {[on_blocked_track [$sbox xMin] [$sbox xMax]]} {
            violation m7 "supply wire of [$net getName] at ([um [$sbox xMin]], [um [$sbox yMin]]) on a blocked track"
          }
        }
      }
    }
  }
  foreach box [wire_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne "M7"} continue
    incr m7_shapes
    if {[on_blocked_track $x1 $x2]} {
      violation m7 "[$net getName] at ([um $x1], [um $y1]) on a blocked track"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      incr m7_shapes
      if {[on_blocked_track [$box xMin] [$box xMax]]} {
        violation m7 "pin [$bterm getName] at ([um [$box xMin]], [um [$box yMin]]) on a blocked track"
      }
    }
  }
}
puts "m7: $m7_shapes shapes checked against [expr {([llength $positions] + 3) / 4}] blocked tracks"

# Clock trunks: nets of the clock network, from the clock ports through buffers, inverters and clock
# gates, that reach no clock pin of a register, macro or clock gate; a clock gate is a sink of the
# tree above it and the root of the tree below. Their wires lie on the trunk layers, and only vias
# and wire pieces under a micron, for via stacks and pin access, may leave them.
lassign [split $trunk_layers -] trunk_low trunk_high
set low_level [[$tech findLayer $trunk_low] getRoutingLevel]
set high_level [[$tech findLayer $trunk_high] getRoutingLevel]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
set seen [dict create]
set trunk_length [dict create]
set off_pieces 0
set longest_off_piece 0
set trunks 0
set leaves 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF)} $master]} {
      set leaf 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master -> kind]} {
      if {$kind eq "ICG"} {
        set leaf 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$leaf} {
    incr leaves
    continue
  }
  incr trunks
  foreach box [wire_boxes $net] {
    lassign $box layer x1 y1 x2 y2 kind
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$kind eq "wire"} {
      dict incr trunk_length $layer $length
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $low_level && $level <= $high_level} continue
    if {$kind eq "via" || $length < $micron} continue
    incr off_pieces
    set longest_off_piece [expr {max($longest_off_piece, $length)}]
    violation trunk "[$net getName] runs [um $length] um on $layer at ([um $x1], [um $y1])"
  }
}
puts "clock: $trunks trunk nets and $leaves leaf nets, trunks on $trunk_layers"
puts "clock: $off_pieces trunk pieces of a micron or more off the trunk layers, longest [um $longest_off_piece] um"
puts "clock: trunk wire [join [lmap {layer length} [lsort -stride 2 $trunk_length] { format "%s %.1f um" $layer [expr {$length / double($micron)}] }] {, }]"

if {$violations} {
  error "rule check: $violations violations"
}
puts "rule check: passed"
