// Invariants of cq_walker, checked from outside the design
module cq_walker_checks (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         walk_running,
  input  logic [255:0] flags,
  input  logic         walk_last,
  input  logic         head_valid,
  input  logic [7:0]   head_lanes,
  input  logic [15:0]  group_pending,
  input  logic         word_inflight
);

  // A flagged word always has a nonzero lane
  head_has_lane: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                  head_valid |-> head_lanes != '0);

  // The flags are all clear by the last descriptor
  flags_clear_at_end: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                       walk_last |-> flags == '0);

  // Nothing is left over once a walk has ended
  idle_after_walk: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                    !walk_running |-> group_pending == '0 && !word_inflight && !head_valid);

endmodule
