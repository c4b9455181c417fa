# Partition settings shared by every stage

set design cq_partition
set build $::env(BUILD_DIR)
set netlist $build/1_synth.v
set sdc constraints/cq_partition.func.sdc

# Macros and views
set sram_masters {fakeram_256x128 fakeram7_64x256}
set block_lefs {}
set block_libs {}

# Routing
set signal_layers M2-M5
set trunk_layers M4-M5
set pin_layers {M3}
set supply_nets {VDD VSS}

# Floorplan targets
set utilization 0.53
set aspect_limit 1.25
set macro_orientations {R0 MY}

# Rows between the query buffer's keep-out and the band's, where the 300 wires from the channel
# above the buffer turn west on M2 and M4
set buffer_turn 7.69

# Scan: four chains on clk, each from its scan_in to its scan_out
set scan_enable scan_en
set scan_chains {}
foreach chain {0 1 2 3} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}

# Spares: a cluster within 19.0 um of every row site, on a 26.0 um grid. The clusters hold the
# kinds of gate that the logic uses most, a buffer, AO22 as the mux (the library has no mux cell)
# and a tie-high cell for new constants.
set spare_masters {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R AO32x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 26.0
set spare_reach 19.0
set spare_beside {}

# The select cells stand in the lowest part of their channel, next to their loads in the band (up to
# 28.8 um above the channel's foot in run C7), so the channels get spares only there
set spare_region_depth 30.0

# Placement
set place_density 0.60
set_thread_count $::env(THREADS)

# Floorplan check: macros whose facing pin edges form channels and the channels' widths, edges and
# layers of the pins, sites of padding round macros, and the highest routing layer
set channel_masters {fakeram_256x128}
set channel_limits {6.0 12.0}
set pin_edge bottom
set macro_keepout_sites 1
set top_routing_layer M5
