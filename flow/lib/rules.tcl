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

# Clock trunks route on their own layer pair, and leaf nets at the registers on the signal layers
proc set_clock_trunk_layers {signal_layers trunk_layers} {
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  puts "clock trunks: $trunk_layers, signals: $signal_layers"
}
