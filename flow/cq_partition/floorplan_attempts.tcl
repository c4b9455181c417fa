# Floorplan attempts at the starting utilization: bank pairs along the north edge, the query buffer
# in the south-east corner, logic and pins in the south band

set db [ord::get_db]
set block [ord::get_db_block]
set bank_master [$db findMaster fakeram_256x128]
set buffer_master [$db findMaster fakeram7_64x256]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
# A buffer turned a quarter (R270) is its master's height wide
if {$buffer_orientation eq "R270"} {
  set buffer_width [ord::dbu_to_microns [$buffer_master getHeight]]
  set buffer_height [ord::dbu_to_microns [$buffer_master getWidth]]
} else {
  set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
  set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
}

# Keep-out round every macro, ten sites wide and two rows high
set halo [expr {10 * $site_width}]

# Width: four pairs of banks with their pin channels, two sites between the backs of neighbouring
# pairs and one site at each side edge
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

# Height: the bank band with its halo, and the rows outside it (the north strip and the south band
# beside the query buffer) sized for the cells of the first placement at the starting utilization.
# Two floors: the aspect limit, and a south band that holds the query buffer with its halo.
set band_height [expr {$bank_height + $halo}]
set buffer_keepout [expr {($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo)}]
set row_area [expr {$cell_area * $placement_growth / $utilization}]
set die_height [expr {($row_area + $buffer_keepout) / $die_width + $band_height}]
if {!$north_rows} {
  set die_height [expr {$die_height + $north_strip}]
}
set die_height [expr {max($die_height, $die_width / $aspect_limit)}]
set die_height [expr {max($die_height, $band_height + $north_strip + $buffer_height + 2 * $halo + 0.048 + $buffer_turn - $buffer_drop)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
puts [format "floorplan: %.3f x %.3f um for %.0f um2 of cells (%.0f um2 at the first placement)" \
  $die_width $die_height $cell_area [expr {$cell_area * $placement_growth}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Bank pairs, west to east by bank group: the even bank mirrored (MY) so that the pins of both
# banks face the pair's channel. A strip of rows may stand above the band.
set band_top [expr {floor(($die_height - $north_strip) / $row_height + 1e-6) * $row_height}]
set band_bottom [expr {$band_top - $bank_height}]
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
# nothing else: the rest of each channel is left to the SRAM wires that leave through its mouths
set channel_regions {}
foreach pair {0 1 2 3} {
  set channel_left [expr {$edge_gap + $pair * ($pair_width + $back_gap) + $bank_width + $halo + 4 * $site_width}]
  set channel_right [expr {$channel_left + $channel_width - 2 * $halo - 8 * $site_width}]
  set box [lmap value [list $channel_left $band_bottom $channel_right $band_top] { ord::microns_to_dbu $value }]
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

# No cells under the channels' mouths, where the channel's wires turn into the band
set mouth_boxes {}
if {[llength $mouth_keepout] == 2} {
  lassign $mouth_keepout mouth_side mouth_depth
  foreach pair {0 1 2 3} {
    set mouth_left [expr {$edge_gap + $pair * ($pair_width + $back_gap) + $bank_width - $mouth_side}]
    set mouth_right [expr {$mouth_left + $channel_width + 2 * $mouth_side}]
    set mouth_top [expr {$band_bottom - $halo}]
    set box [lmap value [list $mouth_left [expr {$mouth_top - $mouth_depth}] $mouth_right $mouth_top] { ord::microns_to_dbu $value }]
    odb::dbBlockage_create $block {*}$box
    lappend mouth_boxes $box
  }
  puts "floorplan: no cells $mouth_side um beyond each side of the channels' mouths and $mouth_depth um down"
}

foreach region $channel_regions {
  puts "floorplan: [llength [$region getRegionInsts]] select cells in [$region getName]"
}

# Query buffer in the south-east corner, out of the way of the wires along the south band. Upright
# (R0) its pins face west along its whole height. Turned (R270) they face north, and it is shifted
# west by up to one M5 pitch so that they stand on M5 tracks, which reach them by a via from above.
set m5_pitch 0.048
set m5_offset 0.012
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $buffer_master} continue
  set buffer_inst $inst
  set buffer_left [expr {$die_width - $edge_gap - $halo - $buffer_width}]
  set buffer_left [expr {floor($buffer_left / $site_width + 1e-6) * $site_width}]
  # Upright, it stands one keep-out above the edge (P7 and later: on the edge), on a multiple of the
  # M4 pitch so its pins lie on tracks
  set buffer_bottom [expr {$buffer_orientation eq "R0" ? 0.576 - $buffer_drop : 0.0}]
  place_macro -macro_name [$inst getName] -location [list $buffer_left $buffer_bottom] -orientation $buffer_orientation
  if {$buffer_orientation eq "R270"} {
    set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set shift [expr {fmod($pin_x - $m5_offset, $m5_pitch)}]
    set buffer_left [expr {round(($buffer_left - $shift) * 1000) / 1000.0}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $buffer_left $buffer_bottom] -orientation R270
  }
  set box [$inst getBBox]
  puts [format "floorplan: query buffer at %.3f %.3f to %.3f %.3f, %s" [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $buffer_orientation]
}

# A routing strip above the band holds no rows
if {$north_strip > 0 && !$north_rows} {
  set removed 0
  foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMin]] >= $band_top - 1e-3} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: $removed rows taken out of the routing strip above the band"
}

# Rows are cut round the macros, with taps and end caps in what remains
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Taps and end caps of the rows under the mouths' keep-outs go, since no cell stands there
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
if {[llength $mouth_boxes]} {
  puts "floorplan: $removed taps and end caps taken out from under the mouths' keep-outs"
}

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

define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Turned, the buffer's M4 supply stripes run north-south, under the M6 straps
define_pdn_grid -name buffer -macro -cells fakeram7_64x256 -halo [list $halo $halo $halo $halo]
if {$buffer_orientation eq "R270"} {
  add_pdn_connect -grid buffer -layers {M4 M6}
} else {
  add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid buffer -layers {M4 M5}
  add_pdn_connect -grid buffer -layers {M5 M6}
}
pdngen

# Manufacturability: the M7 tracks that stay empty, blocked before the pins are placed
block_m7_tracks

# Pins on the south edge only, west of the query buffer, placed after the grid so that they keep
# clear of its straps. The list port and the clock take the middle third of the die, and each scan
# chain's pins its own quarter of the free edge, since the chains are cut by x.
set pin_right [expr {[ord::dbu_to_microns [[$buffer_inst getBBox] xMin]] - $halo}]
set middle_left [expr {$die_width / 3}]
set middle_right [expr {min(2 * $die_width / 3, $pin_right)}]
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
