# Partition clock tree: LVT buffers and wires priced as M5, where the trunks will route. The slew
# at the register pins is held to 60 ps at the slow corner, so that it stays under sign-off's 60 ps
# at the typical one.

set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 24 -max_skew 30 -max_sink_slew 60

# SRAMs clocked from a buffer beside each clock pin, ahead of the registers that drive them
source flow/lib/sram_clock.tcl
clock_srams_early $sram_masters BUFx12f_ASAP7_75t_L ICGx4_ASAP7_75t_L 3
