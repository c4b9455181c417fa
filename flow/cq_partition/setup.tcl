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
set channel_width 10.0

# Floorplan P9, the routable attempt within the outline goal; FLOORPLAN=M gives run M
set floorplan_variant [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "P9"}]

# Routing room beside the query buffer for the wires across the south band, half above it and half
# below. With 30 um in all, detailed routing left violations above the buffer.
set crossing_height 32.0
set buffer_gap 16.0
set macro_orientations {R0 MY}

# Scan: four chains on clk, each from its scan_in to its scan_out
set scan_enable scan_en
set scan_chains {}
foreach chain {0 1 2 3} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}

# Placement
set place_density 0.60
set_thread_count $::env(THREADS)

# Floorplan check: macros whose facing pin edges form channels, edges and layers of the pins,
# sites of padding round macros, and the highest routing layer
set channel_masters {fakeram_256x128}
set channel_limits {10.0 1000.0}
set pin_edge bottom
set macro_keepout_sites 1
set top_routing_layer M5

if {$floorplan_variant ne "M"} {
  source flow/cq_partition/attempts.tcl
}
