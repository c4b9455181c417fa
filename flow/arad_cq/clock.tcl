# Top clock trees for clk and reg_clk: LVT buffers, wires priced as M7, where the trunks will
# route. The partitions' clock pins count as sinks with the insertion delay of their views, and the
# slew at register pins is held to 60 ps at the slow corner, sign-off's limit at the typical one.

set_wire_rc -clock -layer M7
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -max_skew 30 -max_sink_slew 60
