// Invariants of cq_descriptor_buffer, checked from outside the design
module cq_descriptor_buffer_checks (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       push,
  input  logic [2:0] remaining
);

  // A read starts only with room for its result
  read_has_room: assert property (@(posedge clk) disable iff (!enable || rst !== 1'b0) push |-> !remaining[2]);

endmodule
