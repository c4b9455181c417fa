# Top-level settings shared by every stage

set design arad_cq
set build $::env(BUILD_DIR)
set netlist $build/1_synth.v
set sdc constraints/arad_cq.func.sdc

# Macros and views: the partition is a hardened block with its own abstract and timing views. The
# stages time it by its budget views, so that the top keeps to the partition's budgets.
set sram_masters {fakeram_256x128 fakeram7_2048x39}
set partition_views $::env(PARTITION_VIEWS)
set block_lefs [list $partition_views/cq_partition.lef]
set block_libs [list ss $partition_views/cq_partition_ss_budget.lib ff $partition_views/cq_partition_ff_budget.lib \
  tt $partition_views/cq_partition_tt_budget.lib]

# Routing
set signal_layers M2-M7
set trunk_layers M6-M7
set trunk_spacing 0.1
set trunk_net_ranges 1
set pin_layers {M5 M7}
set supply_nets {VDD VSS}

# Floorplan targets
set aspect_limit 3.2
set channel_width 10.0
set macro_orientations {R0 MY}

# Scan: chain 4p+c runs through chain c of partition p and on through a share of the top's clk
# flops, and chain 16 holds the reg_clk flops
set scan_enable scan_en
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list "u_partition[expr {$chain / 4}]/scan_out\[[expr {$chain % 4}]\]" "scan_out\[$chain\]" clk]
}
lappend scan_chains {scan_in[16] scan_out[16] reg_clk}

# Spares: a cluster within 29.0 um of every row site, on a 40.0 um grid. The clusters hold the
# kinds of gate that the logic uses most, a buffer, AO22 as the mux (the library has no mux cell)
# and a tie-high cell for new constants.
set spare_masters {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R AO32x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 40.0
set spare_reach 29.0

# The rows between and beside the partitions hold no logic, since every partition pin is on its
# south edge, so they get no spares
set spare_beside {cq_partition}
set spare_region_depth 0.0

# Placement
set place_density 0.60
set_thread_count $::env(THREADS)

# Floorplan check: the pin channel between the two SRAM columns, partitions a channel apart
set channel_masters {fakeram7_2048x39 fakeram_256x128}
set channel_limits {10.0 12.0}
set pin_edge bottom
set macro_keepout_sites 1
set top_routing_layer M7
set block_masters {cq_partition}
set block_gap_limits {10.0 12.0}
