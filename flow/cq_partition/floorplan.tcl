# Partition floorplan: bank pairs along the north edge, query buffer in the south-east corner

set db [ord::get_db]
set block [ord::get_db_block]
set bank_master [$db findMaster fakeram_256x128]
set buffer_master [$db findMaster fakeram7_64x256]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Keep-out round every macro, ten sites wide and two rows high
set halo [expr {10 * $site_width}]

# Width: four bank pairs with their pin channels, two sites between the backs of neighbouring pairs
# and one site at each side edge
set channel_width 6.5
set back_gap [expr {2 * $site_width}]
set edge_gap $site_width
set pair_width [expr {2 * $bank_width + $channel_width}]
set die_width [expr {4 * $pair_width + 3 * $back_gap + 2 * $edge_gap}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]

# Cell area once every flop has its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Height: the bank band with its keep-out, and rows for the cells of the first placement at the
# starting utilization beside the query buffer's keep-out. Taps, end caps and repair buffers add
# 6.4% to the netlist's cells by then. At 53% the south band is lower than the buffer, so the
# buffer with its keep-out and the turning rows above it set the height.
set placement_growth 1.064
set band_height [expr {$bank_height + $halo}]
set buffer_keepout [expr {($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo)}]
set row_area [expr {$cell_area * $placement_growth / $utilization}]
set die_height [expr {($row_area + $buffer_keepout) / $die_width + $band_height}]
set die_height [expr {max($die_height, $die_width / $aspect_limit)}]
set die_height [expr {max($die_height, $buffer_height + $halo + $buffer_turn + $band_height)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
puts [format "floorplan: %.3f x %.3f um for %.0f um2 of cells (%.0f um2 at the first placement)" \
  $die_width $die_height $cell_area [expr {$cell_area * $placement_growth}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Bank pairs, west to east by bank group, the even bank mirrored so that both face the channel
set band_bottom [expr {$die_height - $bank_height}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set pair_left [expr {$edge_gap + ($bank / 2) * ($pair_width + $back_gap)}]
  if {$bank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_left $band_bottom] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_left + $bank_width + $channel_width}] $band_bottom] -orientation R0
  }
}

# The pin channels hold the first bank-select level, whose outputs synthesis keeps by name, and
# nothing else, so the rest of each channel is left to the SRAM wires
set channel_regions {}
foreach pair {0 1 2 3} {
  set channel_left [expr {$edge_gap + $pair * ($pair_width + $back_gap) + $bank_width + $halo + 4 * $site_width}]
  set channel_right [expr {$channel_left + $channel_width - 2 * $halo - 8 * $site_width}]
  set box [lmap value [list $channel_left $band_bottom $channel_right $die_height] { ord::microns_to_dbu $value }]
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  lappend channel_regions $region
}
foreach net [$block getNets] {
  if {![regexp {^u_centroid_store\.pair_data\\?\[([0-9]+)\\?\]$} [$net getName] -> bit]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [lindex $channel_regions [expr {$bit / 128}]] addInst [$iterm getInst]
    }
  }
}
foreach region $channel_regions {
  puts "floorplan: [llength [$region getRegionInsts]] select cells in [$region getName]"
}

# No cells 2 um beyond each side of a channel's mouth and eight rows down. The channel's wires turn
# onto M2 and M4 there, and cells under the mouth, whose pins take the same tracks, left the router
# with shorts at the mouths' corners.
set mouth_side 2.0
set mouth_depth 2.16
set mouth_boxes {}
foreach pair {0 1 2 3} {
  set mouth_left [expr {$edge_gap + $pair * ($pair_width + $back_gap) + $bank_width - $mouth_side}]
  set mouth_right [expr {$mouth_left + $channel_width + 2 * $mouth_side}]
  set mouth_top [expr {$band_bottom - $halo}]
  set box [lmap value [list $mouth_left [expr {$mouth_top - $mouth_depth}] $mouth_right $mouth_top] { ord::microns_to_dbu $value }]
  odb::dbBlockage_create $block {*}$box
  lappend mouth_boxes $box
}

# Query buffer upright on the south edge in the south-east corner, its pins facing west, so that
# the south band stays open from edge to edge west of it
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $buffer_master} continue
  set buffer $inst
  set buffer_left [expr {$die_width - $edge_gap - $halo - $buffer_width}]
  set buffer_left [expr {floor($buffer_left / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $buffer_left 0.0] -orientation R0
}

# Rows are cut round the macros, with taps and end caps in what remains
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Taps and end caps under the mouths' keep-outs go too, since no cell stands there
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
  set bbox [$inst getBBox]
  foreach box $mouth_boxes {
    lassign $box x1 y1 x2 y2
    if {[$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "floorplan: $removed taps and end caps taken out from under the mouths"

# Power grid: M1 and M2 rails, M5 and M6 straps with the supply pins on M6, and M5 straps over the
# SRAMs joined to their M4 supply stripes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

foreach {grid master} {sram fakeram_256x128 buffer fakeram7_64x256} {
  define_pdn_grid -name $grid -macro -cells $master -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen

# Manufacturability: the M7 tracks that stay empty, blocked before the pins are placed
block_m7_tracks

# Pins on the south edge west of the query buffer, placed after the grid so that they keep clear of
# its straps. The list port and the clock take the middle third, and each scan chain's pins its own
# quarter of the free edge, since the chains are cut by x.
set pin_right [expr {[ord::dbu_to_microns [[$buffer getBBox] xMin]] - $halo}]
set middle_left [expr {$die_width / 3}]
set middle_right [expr {2 * $die_width / 3}]
set_io_pin_constraint -pin_names [get_ports {list_* next_ready}] -region bottom:$middle_left-$middle_right
set_io_pin_constraint -pin_names [get_ports clk] -region bottom:[expr {$die_width / 2 - 2}]-[expr {$die_width / 2 + 2}]
foreach chain {0 1 2 3} {
  set quarter_left [expr {$chain * $pin_right / 4}]
  set quarter_right [expr {($chain + 1) * $pin_right / 4}]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    -region bottom:$quarter_left-$quarter_right
}

# Pins reach 0.3 um into the block, so that the level above can end a wire on a pin clear of the
# obstruction of its abstract above the pin
set_pin_length -ver_length 0.3
place_pins -hor_layers M4 -ver_layers $pin_layers -exclude top:* -exclude left:* -exclude right:* \
  -exclude bottom:$pin_right-$die_width
