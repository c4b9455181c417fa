# Manufacturability rules of the requirements, taken from the kit as loaded

# Masters that get one site of padding on each side: standard cells with five or more signal pins
# (supply pins aside) that are not flops. A flop is a cell whose Liberty has a clock-to-output arc.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || ![$master isCore]} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins < 5} continue
      set lib_cell [get_lib_cells -quiet */[$master getName]]
      if {$lib_cell eq ""} continue
      set roles [lmap arcs [[lindex $lib_cell 0] timing_arc_sets] { $arcs role }]
      if {"Reg Clk to Q" in $roles} continue
      lappend names [$master getName]
    }
  }
  return [lsort -unique $names]
}

# Called before every global placement and legalization, since the padding is not kept in the database
proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "padding: one site each side on [llength $masters] masters"
}

# One M7 track in four is kept empty over the whole outline by routing blockages on the track
proc block_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set half_width [expr {[$layer getWidth] / 2}]
  set index 0
  set count 0
  foreach x [$grid getGridX] {
    if {$index % 4 == 0} {
      odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
      incr count
    }
    incr index
  }
  puts "M7: $count of [llength [$grid getGridX]] tracks blocked"
}

# Clock trunks route on their own layer pair, and leaf nets at the registers on the signal layers.
# The clock range of set_routing_layers binds only the global router. Where the detailed router
# still leaves the pair (trunk_net_ranges in the level's setup), each trunk net also gets the pair
# as a range of its own, which the detailed router keeps to outside the way into a pin.
proc set_clock_trunk_layers {signal_layers trunk_layers} {
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  set ranges 0
  if {[info exists ::trunk_net_ranges] && $::trunk_net_ranges} {
    set names [lmap net [clock_trunk_nets] { $net getName }]
    set_net_routing -layers $trunk_layers [get_nets $names]
    set ranges [llength $names]
  }
  puts "clock trunks: $trunk_layers, $ranges nets with a range of their own, signals: $signal_layers"
}

# Clock nets from the clock ports through buffers, inverters and clock gates that reach no register,
# macro or clock gate; a clock gate is a sink of the tree above it and the root of the tree below
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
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
  set trunks {}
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
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Wide spacing for the trunk nets on the layers below their pair, which they use only in the way
# into a pin. Setup after routing at the top is better with the rule than without it.
proc set_clock_trunk_spacing {trunk_layers spacing} {
  set tech [ord::get_db_tech]
  set low_level [[$tech findLayer [lindex [split $trunk_layers -] 0]] getRoutingLevel]
  set below {}
  set widths {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend widths [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
    if {[$layer getRoutingLevel] > 1 && [$layer getRoutingLevel] < $low_level} {
      lappend below [$layer getName] $spacing
    }
  }
  create_ndr -name clock_trunk -spacing $below -width $widths
  set nets [clock_trunk_nets]
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock trunks: spacing $spacing um on [join [dict keys $below] {, }] for [llength $nets] nets"
}
