// Sorts a bitonic sequence of eight keys best first with three half-cleaner levels. Levels at distance 4
// and 2 end in the pipeline register, and the level at distance 1 follows it, so the sorted keys come out
// one cycle after the sequence goes in and still ahead of the next register.
module cq_bitonic_sort8 #(
  parameter int KEY_BITS = 34
) (
  input  logic                     clk,
  input  logic [7:0][KEY_BITS-1:0] keys,
  output logic [7:0][KEY_BITS-1:0] sorted
);

  logic [7:0][KEY_BITS-1:0] level1;
  logic [7:0][KEY_BITS-1:0] level2;
  logic [7:0][KEY_BITS-1:0] stage;

  // Distance 4
  for (genvar i = 0; i < 4; i++) begin : g_level1
    cq_compare_exchange #(
      .WIDTH (KEY_BITS)
    ) u_exchange (
      .first  (keys[i]),
      .second (keys[i+4]),
      .high   (level1[i]),
      .low    (level1[i+4])
    );
  end

  // Distance 2
  for (genvar i = 0; i < 4; i++) begin : g_level2
    localparam int UPPER = 4 * (i / 2) + (i % 2);

    cq_compare_exchange #(
      .WIDTH (KEY_BITS)
    ) u_exchange (
      .first  (level1[UPPER]),
      .second (level1[UPPER+2]),
      .high   (level2[UPPER]),
      .low    (level2[UPPER+2])
    );
  end

  always_ff @(posedge clk) begin
    stage <= level2;
  end

  // Distance 1
  for (genvar i = 0; i < 4; i++) begin : g_level3
    cq_compare_exchange #(
      .WIDTH (KEY_BITS)
    ) u_exchange (
      .first  (stage[2*i]),
      .second (stage[2*i+1]),
      .high   (sorted[2*i]),
      .low    (sorted[2*i+1])
    );
  end

endmodule
