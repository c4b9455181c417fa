// Invariants of cq_merge, checked from outside the design
module cq_merge_checks
  import cq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       enable,
  input  logic [PARTITIONS-1:0]      list_valid,
  input  logic [PARTITIONS-1:0][3:0] list_query,
  input  logic [PARTITIONS-1:0]      list_last
);

  // The partitions run in step
  for (genvar p = 1; p < PARTITIONS; p++) begin : g_step
    valid_in_step: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                    list_valid[p] == list_valid[0]);
    query_in_step: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                    list_valid[0] |-> list_query[p] == list_query[0]);
    last_in_step: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                   list_valid[0] |-> list_last[p] == list_last[0]);
  end

endmodule
