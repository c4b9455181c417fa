// Invariants of cq_mask_flags, checked from outside the design
module cq_mask_flags_checks (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         swap,
  input  logic         flag_set,
  input  logic         group_clear,
  input  logic [255:0] walking_flags
);

  // The table handed to the marker has been walked empty
  swap_after_walk: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                    swap |-> walking_flags == '0 && !flag_set && !group_clear);

endmodule
