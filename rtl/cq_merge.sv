// Merges the four partitions' top-8 lists of a query into its eight probes, one query a cycle, three
// cycles from the partition list port to the probe outputs. A key is {score, inverted global id} with the
// score's sign bit flipped, so an unsigned compare puts the higher score first and, of equal scores, the
// lower global id. Each pair of partitions first keeps the better of entry j of one list and entry 7-j of
// the other, which leaves the pair's eight best keys as a bitonic sequence, and the band register holds
// them. A bitonic sort then orders each pair's eight, and the same step across both sorted pairs leaves
// the eight best of all four lists. The probes of a query are a set, so those are not sorted again. The
// pair keys leave out the high partition bit, which is the same within a pair, and the last step puts it
// back.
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
  localparam int PAIRS = PARTITIONS / 2;
  localparam int STAGES = 3;

  logic [PARTITIONS-1:0][TOPK-1:0][PAIR_KEY_BITS-1:0] keys;
  logic [PAIRS-1:0][TOPK-1:0][PAIR_KEY_BITS-1:0] pair_best;
  logic [PAIRS-1:0][TOPK-1:0][PAIR_KEY_BITS-1:0] band;
  logic [PAIRS-1:0][TOPK-1:0][PAIR_KEY_BITS-1:0] sorted;
  logic [TOPK-1:0][KEY_BITS-1:0] west_keys;
  logic [TOPK-1:0][KEY_BITS-1:0] east_keys;
  logic [TOPK-1:0][KEY_BITS-1:0] chosen;
  logic [TOPK-1:0][LIST_ID_BITS-1:0] best;
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] last_pipe;
  logic [STAGES-1:0][3:0] query_pipe;

  // Keys with the low partition bit
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_keys
    for (genvar j = 0; j < TOPK; j++) begin : g_entry
      assign keys[p][j] = {~list_data[p][ENTRY_BITS*j+ENTRY_BITS-1],
                           list_data[p][ENTRY_BITS*j+LOCAL_ID_BITS +: SCORE_BITS-1],
                           ~1'(p % 2),
                           ~list_data[p][ENTRY_BITS*j +: LOCAL_ID_BITS]};
    end
  end

  // Eight best of each pair, partitions 0 and 1 in the west and 2 and 3 in the east
  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    for (genvar j = 0; j < TOPK; j++) begin : g_entry
      assign pair_best[q][j] = (keys[2*q][j] > keys[2*q+1][TOPK-1-j]) ? keys[2*q][j] : keys[2*q+1][TOPK-1-j];
    end

    always_ff @(posedge clk) begin
      band[q] <= pair_best[q];
    end

    cq_bitonic_sort8 #(
      .KEY_BITS (PAIR_KEY_BITS)
    ) u_sort (
      .clk    (clk),
      .keys   (band[q]),
      .sorted (sorted[q])
    );
  end

  // Keys with the high partition bit
  for (genvar j = 0; j < TOPK; j++) begin : g_pair_keys
    assign west_keys[j] = {sorted[0][j][PAIR_KEY_BITS-1:LIST_ID_BITS-1], 1'b1, sorted[0][j][LIST_ID_BITS-2:0]};
    assign east_keys[j] = {sorted[1][j][PAIR_KEY_BITS-1:LIST_ID_BITS-1], 1'b0, sorted[1][j][LIST_ID_BITS-2:0]};
  end

  // Eight best of both pairs
  for (genvar j = 0; j < TOPK; j++) begin : g_final
    assign chosen[j] = (west_keys[j] > east_keys[TOPK-1-j]) ? west_keys[j] : east_keys[TOPK-1-j];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TOPK; j++) begin
      best[j] <= chosen[j][LIST_ID_BITS-1:0];
    end
  end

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
