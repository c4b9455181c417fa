// One query row of the dot-product array. The row's 512-bit query turns by 128 bits a cycle, so its
// low 16 bytes always hold the dimensions of the centroid word beside it. Sixteen signed products,
// two adder levels of four and the accumulator follow, one register stage each, and the accumulator
// restarts on the first word of every centroid.
module cq_dot_row
  import cq_pkg::*;
#(
  localparam int EXACT_SCORE_BITS = 16 + $clog2(DIMENSIONS)
) (
  input  logic                               clk,
  input  logic                               load,
  input  logic [DIMENSIONS*8-1:0]            next_operand,
  input  logic [127:0]                       centroid_operand,
  input  logic                               centroid_first,
  output logic signed [EXACT_SCORE_BITS-1:0] score
);

  localparam int LANES = 16;

  logic [DIMENSIONS*8-1:0]            query_operand;
  logic signed [15:0]                 product [LANES];
  logic signed [17:0]                 partial [LANES/4];
  logic signed [19:0]                 sum;
  logic signed [EXACT_SCORE_BITS-1:0] score_base;

  // Query operand, loaded with the first word of a pass
  always_ff @(posedge clk) begin
    if (load) begin
      query_operand <= next_operand;
    end else begin
      query_operand <= {query_operand[127:0], query_operand[DIMENSIONS*8-1:128]};
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product[k] <= $signed(centroid_operand[8*k +: 8]) * $signed(query_operand[8*k +: 8]);
    end
  end

  // Adder tree
  always_ff @(posedge clk) begin
    for (int q = 0; q < LANES / 4; q++) begin
      partial[q] <= 18'(product[4*q]) + 18'(product[4*q+1]) + 18'(product[4*q+2]) + 18'(product[4*q+3]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);
  end

  // Accumulator. A score lies between -64 x 128 x 127 and 64 x 128 x 128, so 22 bits hold it.
  assign score_base = centroid_first ? '0 : score;

  always_ff @(posedge clk) begin
    score <= score_base + EXACT_SCORE_BITS'(sum);
  end

endmodule
