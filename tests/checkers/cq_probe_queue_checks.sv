// Invariants of cq_probe_queue, checked from outside the design
module cq_probe_queue_checks
  import cq_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(ROWS + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic                  probe_valid,
  input  logic                  take,
  input  logic                  available,
  input  logic [COUNT_BITS-1:0] count
);

  logic full;

  assign full = count == COUNT_BITS'(ROWS);

  // Probes never arrive with the queue full
  no_overflow: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0) probe_valid |-> !full);
  no_underflow: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0) take |-> available);

endmodule
