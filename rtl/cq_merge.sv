// Merges the four partitions' top-8 lists of a query into its eight probes, one query a cycle, five
// cycles from the partition list port to the probe outputs. A key is {score, inverted global id} with the
// score's sign bit flipped, so an unsigned compare puts the higher score first and, of equal scores, the
// lower global id. The pair merges leave out the high partition bit, which is the same within a pair, and
// the final merge puts it back.
module cq_merge
  import cq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [PARTITIONS-1:0]                 list_valid,
  input  logic [PARTITIONS-1:0][3:0]            list_query,
  input  logic [PARTITIONS-1:0]                 list_last,
  input  logic [PARTITIONS-1:0][LIST_BITS-1:0]  list_data,
  output logic                                  probe_valid,
  output logic [3:0]                            probe_query,
  output logic                                  probe_last,
  output logic [TOPK*LIST_ID_BITS-1:0]          probe_ids
);

  localparam int KEY_BITS = SCORE_BITS + LIST_ID_BITS;
  localparam int PAIR_KEY_BITS = KEY_BITS - 1;
  localparam int STAGES = 5;

  logic [PARTITIONS-1:0][TOPK-1:0][ENTRY_BITS-1:0] band;
  logic [PARTITIONS-1:0][TOPK-1:0][PAIR_KEY_BITS-1:0] keys;
  logic [TOPK-1:0][PAIR_KEY_BITS-1:0] west;
  logic [TOPK-1:0][PAIR_KEY_BITS-1:0] east;
  logic [TOPK-1:0][KEY_BITS-1:0] west_keys;
  logic [TOPK-1:0][KEY_BITS-1:0] east_keys;
  logic [TOPK-1:0][LIST_ID_BITS-1:0] best;
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] last_pipe;
  logic [STAGES-1:0][3:0] query_pipe;

  // Band registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < TOPK; j++) begin
        band[p][j] <= {~list_data[p][ENTRY_BITS*j+ENTRY_BITS-1],
                       list_data[p][ENTRY_BITS*j+LOCAL_ID_BITS +: SCORE_BITS-1],
                       ~list_data[p][ENTRY_BITS*j +: LOCAL_ID_BITS]};
      end
    end
  end

  // Keys with the low partition bit
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_keys
    for (genvar j = 0; j < TOPK; j++) begin : g_entry
      assign keys[p][j] = {band[p][j][ENTRY_BITS-1:LOCAL_ID_BITS], ~1'(p % 2), band[p][j][LOCAL_ID_BITS-1:0]};
    end
  end

  // Partitions 0 and 1
  cq_merge_top8 #(
    .KEY_BITS  (PAIR_KEY_BITS),
    .KEEP_BITS (PAIR_KEY_BITS)
  ) u_pair_west (
    .clk    (clk),
    .first  (keys[0]),
    .second (keys[1]),
    .merged (west)
  );

  // Partitions 2 and 3
  cq_merge_top8 #(
    .KEY_BITS  (PAIR_KEY_BITS),
    .KEEP_BITS (PAIR_KEY_BITS)
  ) u_pair_east (
    .clk    (clk),
    .first  (keys[2]),
    .second (keys[3]),
    .merged (east)
  );

  // Keys with the high partition bit
  for (genvar j = 0; j < TOPK; j++) begin : g_pair_keys
    assign west_keys[j] = {west[j][PAIR_KEY_BITS-1:LIST_ID_BITS-1], 1'b1, west[j][LIST_ID_BITS-2:0]};
    assign east_keys[j] = {east[j][PAIR_KEY_BITS-1:LIST_ID_BITS-1], 1'b0, east[j][LIST_ID_BITS-2:0]};
  end

  // Both pairs
  cq_merge_top8 #(
    .KEY_BITS  (KEY_BITS),
    .KEEP_BITS (LIST_ID_BITS)
  ) u_final (
    .clk    (clk),
    .first  (west_keys),
    .second (east_keys),
    .merged (best)
  );

  for (genvar j = 0; j < TOPK; j++) begin : g_ids
    assign probe_ids[LIST_ID_BITS*j +: LIST_ID_BITS] = ~best[j];
  end

  // Valid, query and last beside the keys, from partition 0 since the partitions run in step
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], list_valid[0]};
      last_pipe <= {last_pipe[STAGES-2:0], list_valid[0] & list_last[0]};
    end
  end

  always_ff @(posedge clk) begin
    query_pipe <= {query_pipe[STAGES-2:0], list_query[0]};
  end

  assign probe_valid = valid_pipe[STAGES-1];
  assign probe_last = last_pipe[STAGES-1];
  assign probe_query = query_pipe[STAGES-1];

endmodule
