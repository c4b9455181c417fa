// Keeps the eight best of two key lists, each sorted best first, and sorts them best first. The first
// level keeps the larger of first[i] and second[7-i], which leaves the eight best keys as a bitonic
// sequence, and three half-cleaner levels sort that sequence. Levels 1 and 2 end in the first pipeline
// register, levels 3 and 4 in the second, which keeps only the low KEEP_BITS of each key.
module cq_merge_top8 #(
  parameter int KEY_BITS = 35,
  parameter int KEEP_BITS = 35
) (
  input  logic                     clk,
  input  logic [7:0][KEY_BITS-1:0] first,
  input  logic [7:0][KEY_BITS-1:0] second,
  output logic [7:0][KEEP_BITS-1:0] merged
);

  logic [7:0][KEY_BITS-1:0] level1;
  logic [7:0][KEY_BITS-1:0] level2;
  logic [7:0][KEY_BITS-1:0] stage1;
  logic [7:0][KEY_BITS-1:0] level3;
  logic [7:0][KEY_BITS-1:0] level4;

  // Level 1: best half of the bitonic sequence
  for (genvar i = 0; i < 8; i++) begin : g_level1
    assign level1[i] = (first[i] > second[7-i]) ? first[i] : second[7-i];
  end

  // Level 2: distance 4
  for (genvar i = 0; i < 4; i++) begin : g_level2
    cq_compare_exchange #(
      .WIDTH (KEY_BITS)
    ) u_exchange (
      .first  (level1[i]),
      .second (level1[i+4]),
      .high   (level2[i]),
      .low    (level2[i+4])
    );
  end

  always_ff @(posedge clk) begin
    stage1 <= level2;
  end

  // Level 3: distance 2
  for (genvar i = 0; i < 4; i++) begin : g_level3
    localparam int UPPER = 4 * (i / 2) + (i % 2);

    cq_compare_exchange #(
      .WIDTH (KEY_BITS)
    ) u_exchange (
      .first  (stage1[UPPER]),
      .second (stage1[UPPER+2]),
      .high   (level3[UPPER]),
      .low    (level3[UPPER+2])
    );
  end

  // Level 4: distance 1
  for (genvar i = 0; i < 4; i++) begin : g_level4
    cq_compare_exchange #(
      .WIDTH (KEY_BITS)
    ) u_exchange (
      .first  (level3[2*i]),
      .second (level3[2*i+1]),
      .high   (level4[2*i]),
      .low    (level4[2*i+1])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      merged[i] <= level4[i][KEEP_BITS-1:0];
    end
  end

endmodule
