// Invariants of cq_scheduler, checked from outside the design
module cq_scheduler_checks (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       walk_enable,
  input  logic       walk_running,
  input  logic       walk_last,
  input  logic       swap,
  input  logic       mark_enable,
  input  logic [1:0] batch_filled,
  input  logic       batch_start,
  input  logic       table_write,
  input  logic       descriptor_read
);

  // The walker reads its table only during a walk
  walk_reads_in_walk: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                       walk_enable |-> walk_running);

  // No swap while a walk runs, and no marking of the next batch before the swap
  swap_when_idle: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                   swap |-> !walk_running && !mark_enable);

  // Every walk has its batch's tag, and no third batch starts before the oldest walk ends
  swap_has_batch: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                   swap |-> batch_filled[0]);
  two_batches_at_most: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                        batch_start |-> !batch_filled[1] || walk_last);

  // The ingress writes the descriptor table only while no walk reads it
  table_write_alone: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0)
                                      !(table_write && descriptor_read));

endmodule
