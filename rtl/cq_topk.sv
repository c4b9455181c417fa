// Keeps one top-8 list per query row and sends the lists out on the list port after each pass.
// Candidates arrive in centroid order, one per row every fourth cycle, and a counter gives their
// local ids. The rows' lists leave one a cycle straight from the list registers, with no snapshot:
// the next pass inserts its first candidate four cycles after this pass's last one at the earliest,
// and by then the lists of up to four rows have been taken.
module cq_topk
  import cq_pkg::*;
#(
  localparam int EXACT_SCORE_BITS = 16 + $clog2(DIMENSIONS)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  score_valid,
  input  logic [ROWS-1:0][EXACT_SCORE_BITS-1:0] score,
  input  logic [3:0]                            list_query_base,
  input  logic [ROWS-1:0]                       list_row_valid,
  input  logic                                  list_pass_last,
  output logic                                  list_valid,
  output logic [3:0]                            list_query,
  output logic                                  list_last,
  output logic [LIST_BITS-1:0]                  list_data
);

  logic [LOCAL_ID_BITS-1:0]                        candidate_id;
  logic                                            fresh;
  logic                                            finished;
  logic [ROWS-1:0][TOPK-1:0][EXACT_SCORE_BITS-1:0] entry_score;
  logic [ROWS-1:0][TOPK-1:0][LOCAL_ID_BITS-1:0]    entry_id;
  logic [ROWS-1:0]                                 row_last;

  logic [ROWS-1:0]                                 send_row;
  logic [TOPK-1:0][EXACT_SCORE_BITS-1:0]           send_score;
  logic [TOPK-1:0][LOCAL_ID_BITS-1:0]              send_id;
  logic [TOPK-1:0][EXACT_SCORE_BITS-1:0]           port_score;
  logic [TOPK-1:0][LOCAL_ID_BITS-1:0]              port_id;

  // Candidate ids, 512 to a pass
  assign fresh = (candidate_id == '0);
  assign finished = score_valid & (&candidate_id);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_id <= '0;
    end else if (score_valid) begin
      candidate_id <= candidate_id + 1'b1;
    end
  end

  // Lists
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    cq_topk_row u_row (
      .clk             (clk),
      .insert          (score_valid),
      .fresh           (fresh),
      .candidate_score (score[r]),
      .candidate_id    (candidate_id),
      .entry_score     (entry_score[r]),
      .entry_id        (entry_id[r])
    );
  end

  // One-hot row in send order, empty between passes
  always_ff @(posedge clk) begin
    if (reset) begin
      send_row <= '0;
    end else if (finished) begin
      send_row <= ROWS'(1);
    end else begin
      send_row <= send_row << 1;
    end
  end

  always_comb begin
    send_score = '0;
    send_id = '0;
    for (int r = 0; r < ROWS; r++) begin
      send_score = send_score | (entry_score[r] & {TOPK*EXACT_SCORE_BITS{send_row[r]}});
      send_id = send_id | (entry_id[r] & {TOPK*LOCAL_ID_BITS{send_row[r]}});
    end
  end

  // The last valid row of the pass carries list_last
  assign row_last = list_row_valid & ~(list_row_valid >> 1);

  // List port
  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
      list_last <= 1'b0;
    end else begin
      list_valid <= |(send_row & list_row_valid);
      list_last <= list_pass_last & (|(send_row & row_last));
    end
  end

  always_ff @(posedge clk) begin
    if (send_row[0]) begin
      list_query <= list_query_base;
    end else if (|send_row) begin
      list_query <= list_query + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    port_score <= send_score;
    port_id <= send_id;
  end

  // Scores widen to 24 bits at the port
  for (genvar j = 0; j < TOPK; j++) begin : g_entry
    assign list_data[ENTRY_BITS*j +: ENTRY_BITS] = {SCORE_BITS'(signed'(port_score[j])), port_id[j]};
  end

endmodule
