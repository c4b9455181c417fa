// Merge network against the eight best of its four input lists, with many tied scores
module merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

  localparam int SCORE_MAX = (1 << (SCORE_BITS - 1)) - 1;
  localparam int SCORE_MIN = -(1 << (SCORE_BITS - 1));
  localparam int ENTRIES = PARTITIONS * TOPK;
  localparam int ID_BITS = TOPK * LIST_ID_BITS;

  // Kinds of score and id patterns
  localparam int RANDOM = 0;
  localparam int FEW_SCORES = 1;
  localparam int ALL_EQUAL = 2;
  localparam int BOUNDARY = 3;
  localparam int EXTREME = 4;
  localparam int PARTITION_LEVELS = 5;
  localparam int KINDS = 6;

  localparam int IDS_RANDOM = 0;
  localparam int IDS_WINDOW = 1;
  localparam int IDS_NEIGHBOURS = 2;

  string kind_names[KINDS] = '{"random", "few scores", "all equal", "rank-8 boundary in a tie",
                               "extreme scores", "one level per partition"};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [PARTITIONS-1:0] list_valid = '0;
  logic [PARTITIONS-1:0][3:0] list_query = '0;
  logic [PARTITIONS-1:0] list_last = '0;
  logic [PARTITIONS-1:0][LIST_BITS-1:0] list_data = '0;
  logic probe_valid;
  logic [3:0] probe_query;
  logic probe_last;
  logic [ID_BITS-1:0] probe_ids;

  always #0.5 clk = ~clk;

  cq_merge dut (
    .clk         (clk),
    .rst         (rst),
    .list_valid  (list_valid),
    .list_query  (list_query),
    .list_last   (list_last),
    .list_data   (list_data),
    .probe_valid (probe_valid),
    .probe_query (probe_query),
    .probe_last  (probe_last),
    .probe_ids   (probe_ids)
  );

  // Run settings
  int queries = 200000;
  int latency = 3;
  longint unsigned seed = 64'd1;

  // Fixed-seed generator, so that a run does not depend on the simulator's seed
  longint unsigned state;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'((state >> 16) % (64'(high) - 64'(low) + 1));
  endfunction

  // One query's four lists
  int score[PARTITIONS][TOPK];
  int local_id[PARTITIONS][TOPK];

  function automatic bit ranks_before(int score_a, int id_a, int score_b, int id_b);
    return score_a > score_b || (score_a == score_b && id_a < id_b);
  endfunction

  function automatic int clamp(int value);
    if (value > SCORE_MAX) return SCORE_MAX;
    if (value < SCORE_MIN) return SCORE_MIN;
    return value;
  endfunction

  // Lowest of `levels` adjacent scores, often at either end of the range
  function automatic int pick_base(int levels);
    case (draw(0, 4))
      0: return SCORE_MIN;
      1: return SCORE_MAX - levels + 1;
      2: return int'(draw(0, 4)) - 2;
      default: return int'(draw(0, (1 << SCORE_BITS) - levels)) + SCORE_MIN;
    endcase
  endfunction

  function automatic void make_scores(int kind);
    int base;
    int levels;
    int room;
    int above;
    int below;
    int extremes[7] = '{SCORE_MIN, SCORE_MIN + 1, -1, 0, 1, SCORE_MAX - 1, SCORE_MAX};

    case (kind)
      FEW_SCORES: begin
        levels = draw(2, 4);
        base = pick_base(levels);
        for (int p = 0; p < PARTITIONS; p++)
          for (int j = 0; j < TOPK; j++)
            score[p][j] = base + int'(draw(0, levels - 1));
      end

      ALL_EQUAL: begin
        base = pick_base(1);
        for (int p = 0; p < PARTITIONS; p++)
          for (int j = 0; j < TOPK; j++)
            score[p][j] = base;
      end

      // A run of equal scores from above rank 8 to below it
      BOUNDARY: begin
        base = pick_base(1);
        room = 7;
        for (int p = 0; p < PARTITIONS; p++) begin
          above = draw(0, 2);
          if (above > room || base == SCORE_MAX) above = 0;
          room -= above;
          below = base == SCORE_MIN ? 0 : draw(0, 2);
          for (int j = 0; j < TOPK; j++) begin
            if (j < above)
              score[p][j] = clamp(base + int'(draw(1, 3)));
            else if (j >= TOPK - below)
              score[p][j] = clamp(base - int'(draw(1, 3)));
            else
              score[p][j] = base;
          end
        end
      end

      EXTREME: begin
        for (int p = 0; p < PARTITIONS; p++)
          for (int j = 0; j < TOPK; j++)
            score[p][j] = extremes[draw(0, 6)];
      end

      PARTITION_LEVELS: begin
        base = pick_base(2);
        for (int p = 0; p < PARTITIONS; p++) begin
          levels = draw(0, 1);
          for (int j = 0; j < TOPK; j++)
            score[p][j] = base + levels;
        end
      end

      default: begin
        for (int p = 0; p < PARTITIONS; p++)
          for (int j = 0; j < TOPK; j++)
            score[p][j] = int'(draw(0, (1 << SCORE_BITS) - 1)) + SCORE_MIN;
      end
    endcase
  endfunction

  // Distinct local ids of one partition
  function automatic void make_ids(int p, int kind);
    int masks[14] = '{0, 1, 2, 4, 8, 16, 3, 5, 6, 9, 10, 12, 17, 24};
    int base;
    int candidate;
    bit taken;

    base = kind == IDS_WINDOW ? 16 * int'(draw(0, 31)) : int'(draw(0, 511));
    for (int j = 0; j < TOPK; j++) begin
      do begin
        case (kind)
          IDS_WINDOW: candidate = base + int'(draw(0, 15));
          IDS_NEIGHBOURS: candidate = base ^ masks[draw(0, 13)];
          default: candidate = draw(0, 511);
        endcase
        taken = 1'b0;
        for (int k = 0; k < j; k++)
          if (local_id[p][k] == candidate) taken = 1'b1;
      end while (taken);
      local_id[p][j] = candidate;
    end
  endfunction

  // Each list best first, as a partition gives it
  function automatic void sort_lists();
    int held_score;
    int held_id;
    int k;

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 1; j < TOPK; j++) begin
        held_score = score[p][j];
        held_id = local_id[p][j];
        k = j - 1;
        while (k >= 0 && ranks_before(held_score, held_id, score[p][k], local_id[p][k])) begin
          score[p][k+1] = score[p][k];
          local_id[p][k+1] = local_id[p][k];
          k--;
        end
        score[p][k+1] = held_score;
        local_id[p][k+1] = held_id;
      end
    end
  endfunction

  // Guard on the stimulus itself
  function automatic bit lists_are_valid();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < TOPK; j++) begin
        if (score[p][j] > SCORE_MAX || score[p][j] < SCORE_MIN || local_id[p][j] > 511 || local_id[p][j] < 0)
          return 1'b0;
        if (j > 0 && !ranks_before(score[p][j-1], local_id[p][j-1], score[p][j], local_id[p][j]))
          return 1'b0;
        for (int k = 0; k < j; k++)
          if (local_id[p][k] == local_id[p][j]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [PARTITIONS-1:0][LIST_BITS-1:0] pack_lists();
    logic [PARTITIONS-1:0][LIST_BITS-1:0] data;
    for (int p = 0; p < PARTITIONS; p++)
      for (int j = 0; j < TOPK; j++)
        data[p][ENTRY_BITS*j +: ENTRY_BITS] = {SCORE_BITS'(score[p][j]), LOCAL_ID_BITS'(local_id[p][j])};
    return data;
  endfunction

  // Eight ids in ascending order, so that two sets compare as vectors
  function automatic logic [ID_BITS-1:0] sort_ids(logic [ID_BITS-1:0] ids);
    int value[TOPK];
    int held;
    int k;
    logic [ID_BITS-1:0] sorted;

    for (int j = 0; j < TOPK; j++) value[j] = int'(ids[LIST_ID_BITS*j +: LIST_ID_BITS]);
    for (int j = 1; j < TOPK; j++) begin
      held = value[j];
      k = j - 1;
      while (k >= 0 && value[k] > held) begin
        value[k+1] = value[k];
        k--;
      end
      value[k+1] = held;
    end
    for (int j = 0; j < TOPK; j++) sorted[LIST_ID_BITS*j +: LIST_ID_BITS] = LIST_ID_BITS'(value[j]);
    return sorted;
  endfunction

  // Reference: the eight best of all 32 entries by score, then by lower global id
  function automatic logic [ID_BITS-1:0] reference_ids();
    int all_score[ENTRIES];
    int all_id[ENTRIES];
    int best;
    int held;
    logic [ID_BITS-1:0] ids;

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < TOPK; j++) begin
        all_score[TOPK*p+j] = score[p][j];
        all_id[TOPK*p+j] = 512 * p + local_id[p][j];
      end
    end
    for (int r = 0; r < TOPK; r++) begin
      best = r;
      for (int e = r + 1; e < ENTRIES; e++)
        if (ranks_before(all_score[e], all_id[e], all_score[best], all_id[best])) best = e;
      held = all_score[r];
      all_score[r] = all_score[best];
      all_score[best] = held;
      held = all_id[r];
      all_id[r] = all_id[best];
      all_id[best] = held;
      ids[LIST_ID_BITS*r +: LIST_ID_BITS] = LIST_ID_BITS'(all_id[r]);
    end
    return sort_ids(ids);
  endfunction

  // Queries in flight
  typedef struct packed {
    logic [ID_BITS-1:0] ids;
    logic [3:0] query;
    logic last;
    logic [31:0] cycle;
    logic [31:0] number;
    logic [7:0] kind;
  } expected_t;

  expected_t expected[$];
  longint cycle = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int first_error = -1;
  int sent_by_kind[KINDS];
  int wrong_by_kind[KINDS];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic string id_list(logic [ID_BITS-1:0] ids);
    string text = "";
    for (int j = 0; j < TOPK; j++) text = {text, $sformatf(" %0d", ids[LIST_ID_BITS*j +: LIST_ID_BITS])};
    return text;
  endfunction

  function automatic void report(int number, string message);
    errors++;
    if (first_error < 0) first_error = number;
    if (errors <= 10) $display("query %0d: %s", number, message);
  endfunction

  // Checker
  always @(negedge clk) begin
    expected_t item;
    logic [ID_BITS-1:0] got;

    if (!rst) begin
      while (expected.size() > 0 && cycle > 64'(expected[0].cycle) + 64'(latency)) begin
        item = expected.pop_front();
        report(int'(item.number), $sformatf("no probe_valid %0d cycles after its list", latency));
      end

      if (probe_valid) begin
        if (expected.size() == 0 || cycle != 64'(expected[0].cycle) + 64'(latency)) begin
          report(checked, $sformatf("probe_valid in cycle %0d with no list %0d cycles before", cycle, latency));
        end else begin
          item = expected.pop_front();
          got = sort_ids(probe_ids);
          checked++;
          if (got != item.ids || probe_query != item.query || probe_last != item.last) begin
            wrong_by_kind[item.kind]++;
            report(int'(item.number), $sformatf("%s: ids%s, query %0d, last %0b, expected ids%s, query %0d, last %0b",
                                                kind_names[item.kind], id_list(got), probe_query, probe_last,
                                                id_list(item.ids), item.query, item.last));
          end
        end
      end
    end
  end

  // Driver
  task automatic send_query();
    int kind;
    int id_kind;
    expected_t item;
    logic [3:0] query;
    logic last;

    kind = draw(0, KINDS - 1);
    make_scores(kind);
    id_kind = draw(0, 2);
    for (int p = 0; p < PARTITIONS; p++) begin
      // Previous partition's local ids a quarter of the time
      if (p > 0 && draw(0, 3) == 0)
        local_id[p] = local_id[p-1];
      else
        make_ids(p, id_kind);
    end
    sort_lists();
    if (!lists_are_valid()) $fatal(1, "query %0d: the testbench made an invalid list", sent);

    query = 4'(draw(0, 15));
    last = draw(0, 7) == 0;
    list_valid = '1;
    list_query = {PARTITIONS{query}};
    list_last = {PARTITIONS{last}};
    list_data = pack_lists();

    item.ids = reference_ids();
    item.query = query;
    item.last = last;
    item.cycle = 32'(cycle);
    item.number = sent;
    item.kind = 8'(kind);
    expected.push_back(item);
    sent_by_kind[kind]++;
    sent++;
  endtask

  // Noise on every input but list_valid between lists
  task automatic send_gap();
    list_valid = '0;
    list_query = {PARTITIONS{4'(draw(0, 15))}};
    list_last = {PARTITIONS{draw(0, 1) == 1}};
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < LIST_BITS; w += 32)
        list_data[p][w +: 32] = draw(0, 32'hffffffff);
  endtask

  initial begin
    int burst;
    int gap;

    void'($value$plusargs("queries=%d", queries));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("seed=%d", seed));
    state = seed * 64'h9e3779b97f4a7c15 + 64'd1;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Bursts back to back and with gaps
    while (sent < queries) begin
      burst = draw(0, 7) == 0 ? draw(100, 1000) : draw(1, 40);
      for (int b = 0; b < burst && sent < queries; b++) begin
        @(negedge clk);
        send_query();
      end
      gap = draw(0, 2) == 0 ? 0 : draw(1, 5);
      for (int g = 0; g < gap; g++) begin
        @(negedge clk);
        send_gap();
      end
    end
    @(negedge clk);
    send_gap();
    repeat (latency + 4) @(negedge clk);

    for (int k = 0; k < KINDS; k++)
      $display("%6d queries, %5d wrong: %s", sent_by_kind[k], wrong_by_kind[k], kind_names[k]);
    if (expected.size() > 0) report(int'(expected[0].number), $sformatf("%0d lists never gave probes", expected.size()));
    if (checked == 0) begin
      $display("MERGE FAIL: no query checked");
    end else if (errors > 0) begin
      $display("MERGE FAIL: %0d errors in %0d queries checked, the first at query %0d", errors, checked, first_error);
    end else begin
      $display("MERGE PASS: %0d queries checked", checked);
    end
    $finish;
  end

endmodule
