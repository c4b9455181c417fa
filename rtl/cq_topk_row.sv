// The sorted top-8 list of one query row, best first. A candidate goes in above every entry whose
// score is lower, so of two equal scores the entry that came first, with the lower id, stays ahead.
// The first candidate of a pass starts a fresh list, and the valid bits fill from the top as the
// first eight candidates arrive, so the list needs no reset.
module cq_topk_row
  import cq_pkg::*;
#(
  localparam int EXACT_SCORE_BITS = 16 + $clog2(DIMENSIONS)
) (
  input  logic                                  clk,
  input  logic                                  insert,
  input  logic                                  fresh,
  input  logic signed [EXACT_SCORE_BITS-1:0]    candidate_score,
  input  logic [LOCAL_ID_BITS-1:0]              candidate_id,
  output logic [TOPK-1:0][EXACT_SCORE_BITS-1:0] entry_score,
  output logic [TOPK-1:0][LOCAL_ID_BITS-1:0]    entry_id
);

  logic [TOPK-1:0]                       entry_valid;
  logic [TOPK-1:0]                       above;
  logic [TOPK-1:0]                       shift;
  logic [TOPK-1:0][EXACT_SCORE_BITS-1:0] upper_score;
  logic [TOPK-1:0][LOCAL_ID_BITS-1:0]    upper_id;

  // Places where the candidate ranks above the entry
  always_comb begin
    for (int j = 0; j < TOPK; j++) begin
      above[j] = fresh | !entry_valid[j] | (candidate_score > $signed(entry_score[j]));
    end
  end

  // An entry below the candidate takes the one above it
  assign shift = {above[TOPK-2:0], 1'b0};
  assign upper_score = {entry_score[TOPK-2:0], candidate_score};
  assign upper_id = {entry_id[TOPK-2:0], candidate_id};

  always_ff @(posedge clk) begin
    if (insert) begin
      for (int j = 0; j < TOPK; j++) begin
        if (above[j]) begin
          entry_score[j] <= shift[j] ? upper_score[j] : candidate_score;
          entry_id[j] <= shift[j] ? upper_id[j] : candidate_id;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      if (fresh) begin
        entry_valid <= TOPK'(1);
      end else begin
        entry_valid <= {entry_valid[TOPK-2:0], 1'b1};
      end
    end
  end

endmodule
