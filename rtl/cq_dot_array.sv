// Scores every centroid against the pass's query rows. Each cycle one centroid word meets the
// matching 16 dimensions of every row, and the rows' products, adder trees and accumulators run as
// a four-stage pipeline behind the operand registers. The valid bits run on the free clock, and all
// datapath registers on one gated clock that is on while a word of the pass is in the pipeline.
module cq_dot_array
  import cq_pkg::*;
#(
  localparam int EXACT_SCORE_BITS = 16 + $clog2(DIMENSIONS)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  word_valid,
  input  logic [1:0]                            word_group,
  input  logic                                  first_word,
  input  logic [127:0]                          centroid_word,
  input  logic [ROWS-1:0][DIMENSIONS*8-1:0]     next_operand,
  output logic                                  score_valid,
  output logic [ROWS-1:0][EXACT_SCORE_BITS-1:0] score
);

  localparam int STAGES = 4;

  logic                 array_enable;
  logic                 array_clock;
  logic                 read_valid;
  logic [1:0]           read_group;
  logic                 read_first;
  logic [STAGES:1]      stage_valid;
  logic [STAGES:1][1:0] stage_group;
  logic [127:0]         centroid_operand;

  // Clock gate, enabled a cycle ahead for every edge that moves a word
  always_ff @(posedge clk) begin
    if (reset) begin
      array_enable <= 1'b0;
    end else begin
      array_enable <= word_valid | read_valid | (|stage_valid[STAGES-1:1]);
    end
  end

  cq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (array_enable),
    .scan_en   (scan_en),
    .gated_clk (array_clock)
  );

  // Valid bits and dimension groups, from the SRAM read on
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      stage_valid <= '0;
      score_valid <= 1'b0;
    end else begin
      read_valid <= word_valid;
      stage_valid <= {stage_valid[STAGES-1:1], read_valid};
      score_valid <= stage_valid[STAGES] & (&stage_group[STAGES]);
    end
  end

  always_ff @(posedge clk) begin
    read_group <= word_group;
    read_first <= first_word;
    stage_group <= {stage_group[STAGES-1:1], read_group};
  end

  // Centroid operand
  always_ff @(posedge array_clock) begin
    centroid_operand <= centroid_word;
  end

  // Rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    cq_dot_row u_row (
      .clk              (array_clock),
      .load             (read_first),
      .next_operand     (next_operand[r]),
      .centroid_operand (centroid_operand),
      .centroid_first   (stage_group[STAGES] == 2'd0),
      .score            (score[r])
    );
  end

endmodule
