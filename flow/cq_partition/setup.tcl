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
