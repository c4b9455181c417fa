# Cell area at the first placement over the netlist's cell area with scan flops, from run M (3,040
# and 2,858 um2): taps, end caps and repair buffers
set placement_growth 1.064

# Floorplan attempts aimed at the starting utilization (runs P1 to P10), chosen by FLOORPLAN. P5,
# P6, P9 and P10, the routable ones, reach 39 to 41.5%, and P7 to P10 keep within the outline goal.
# Each sets the width of the pin channels, a strip above the bank band (rows, or a routing strip
# without rows), and how the query buffer stands at the east end of the south band: turned a
# quarter (R270) with its pins facing north, or upright (R0) with its pins facing west. P9 and P10
# also keep cells out from under the channels' mouths.
# Channel width from run M's busiest mouth: 300 nets on M3 and M5, at 27.8 and 20.8 tracks a micron
# less 1.1 for the M5 straps, is 6.3 um at full use.
set buffer_turn 0.0
set buffer_drop 0.0
set mouth_keepout {}
switch $floorplan_variant {
  P1 {
    # One mouth per channel, at 88% of its vertical tracks
    set channel_width 7.2
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R270
  }
  P2 {
    # Two mouths per channel: write data and address, whose pins lie in the upper half of each
    # bank's pin edge, can run north over the banks on M5 and enter the channel from the strip
    set channel_width 6.0
    set north_strip 5.4
    set north_rows 1
    set buffer_orientation R270
  }
  P3 {
    # The buffer upright with its pins along its whole west edge, as in run M; two mouths per
    # channel, the north one on a routing strip without rows
    set channel_width 6.0
    set north_strip 6.0
    set north_rows 0
    set buffer_orientation R0
  }
  P4 {
    # As P3, with channels at 88% of one mouth's tracks
    set channel_width 7.2
    set north_strip 6.0
    set north_rows 0
    set buffer_orientation R0
  }
  P5 {
    # The buffer upright, one mouth per channel at 88% of its tracks, and rows between the buffer and
    # the band where the wires from the channel above the buffer turn west: 300 nets at 43 tracks a
    # micron on M2 and M4, at 80%
    set channel_width 7.2
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R0
    set buffer_turn 9.0
  }
  P6 {
    # P5 with channels of 7.1 um, so that the partition is at most 162.8 um wide and stands on the
    # top's 2.304 um grid with channels of at least 10 um between neighbours
    set channel_width 7.1
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R0
    set buffer_turn 9.0
  }
  P7 {
    # Within the outline goal: the buffer down on the south edge (its keep-out below it lay outside
    # the die), channels of 6.0 um, the full-use width of the busiest mouth on M3 and M5 in the
    # channel alone, since M5 over the banks also reaches the pins, and 9.5 um to turn
    set channel_width 6.0
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R0
    set buffer_turn 9.5
    set buffer_drop 0.576
  }
  P8 {
    # Within the outline goal, with the width on the top's grid at 10.3 um between neighbours:
    # channels of 6.5 um and 7.7 um to turn, the buffer down on the south edge
    set channel_width 6.5
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R0
    set buffer_turn 7.69
    set buffer_drop 0.576
  }
  P9 {
    # P8 with no cells right under each channel's mouth, where P8's last router violations stood
    # (M3 to M5 at the mouths' corners, y = 55.3 to 56.4 um): 2 um beyond each side of the channel
    # and eight rows down, so that the channel's wires turn on M2 and M4 clear of cell pins
    set channel_width 6.5
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R0
    set buffer_turn 7.69
    set buffer_drop 0.576
    set mouth_keepout {2.0 2.16}
  }
  P10 {
    # As P9 with wider and deeper keep-outs under the mouths: 4 um beyond each side, twelve rows
    set channel_width 6.5
    set north_strip 0.0
    set north_rows 1
    set buffer_orientation R0
    set buffer_turn 7.69
    set buffer_drop 0.576
    set mouth_keepout {4.0 3.24}
  }
  default {
    error "setup: unknown floorplan $floorplan_variant"
  }
}
puts "floorplan: attempt $floorplan_variant, channels $channel_width um, north strip $north_strip um (rows $north_rows), query buffer $buffer_orientation"

unset crossing_height buffer_gap
set macro_orientations [lsort -unique [list R0 MY $buffer_orientation]]
# Channels may be narrower than run M's, down to the full-use width of the busiest mouth
set channel_limits {6.0 12.0}
