// Top-8 lists of cq_topk against lists sorted in the bench, for many passes of varied scores
module topk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

  localparam int SCORE_WIDTH = 16 + $clog2(DIMENSIONS);
  localparam int SCORE_TOP = (1 << (SCORE_WIDTH - 1)) - 1;
  localparam int SCORE_BOTTOM = -(1 << (SCORE_WIDTH - 1));

  // Kinds of score candidates
  localparam int UNIFORM = 0;
  localparam int WINDOW = 1;
  localparam int FEW_LEVELS = 2;
  localparam int RISING = 3;
  localparam int FALLING = 4;
  localparam int EXTREME = 5;
  localparam int KINDS = 6;

  string kind_names[KINDS] = '{"uniform", "close scores in a window of 32", "two to four levels", "rising",
                               "falling", "extreme scores"};

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic score_valid = 1'b0;
  logic [ROWS-1:0][SCORE_WIDTH-1:0] score = '0;
  logic [3:0] list_query_base = '0;
  logic [ROWS-1:0] list_row_valid = '0;
  logic list_pass_last = 1'b0;
  logic list_valid;
  logic [3:0] list_query;
  logic list_last;
  logic [LIST_BITS-1:0] list_data;

  always #0.5 clk = ~clk;

  cq_topk dut (
    .clk             (clk),
    .reset           (reset),
    .score_valid     (score_valid),
    .score           (score),
    .list_query_base (list_query_base),
    .list_row_valid  (list_row_valid),
    .list_pass_last  (list_pass_last),
    .list_valid      (list_valid),
    .list_query      (list_query),
    .list_last       (list_last),
    .list_data       (list_data)
  );

  // Run settings
  int passes = 1500;
  longint unsigned seed = 64'd1;

  longint unsigned state;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'((state >> 16) % (64'(high) - 64'(low) + 1));
  endfunction

  function automatic int draw_signed(int low, int high);
    return low + int'(draw(0, 32'(high - low)));
  endfunction

  // One row's candidate scores of a pass
  int candidates [ROWS][LOCAL_CENTROIDS];

  function automatic void make_sequence(int r, int kind);
    int base;
    int levels;
    int window;
    int extremes[5] = '{SCORE_BOTTOM, SCORE_BOTTOM + 1, 0, SCORE_TOP - 1, SCORE_TOP};

    base = draw_signed(SCORE_BOTTOM, SCORE_TOP - 2000);
    levels = draw(2, 4);
    window = draw(0, LOCAL_CENTROIDS - 32);
    for (int n = 0; n < LOCAL_CENTROIDS; n++) begin
      case (kind)
        WINDOW: candidates[r][n] = (n >= window && n < window + 32) ? base + 1000 + draw_signed(0, 7)
                                                                  : base + draw_signed(0, 999);
        FEW_LEVELS: candidates[r][n] = base + draw_signed(0, levels - 1);
        RISING: candidates[r][n] = base + n + draw_signed(-3, 3);
        FALLING: candidates[r][n] = base + 1000 - n + draw_signed(-3, 3);
        EXTREME: candidates[r][n] = extremes[draw(0, 4)];
        default: candidates[r][n] = draw_signed(SCORE_BOTTOM, SCORE_TOP);
      endcase
    end
  endfunction

  // Reference list, best first: higher score, then lower local id
  function automatic logic [LIST_BITS-1:0] reference_list(int r);
    int best_score [TOPK];
    int best_id [TOPK];
    int filled = 0;
    int position;
    logic [LIST_BITS-1:0] data;

    for (int n = 0; n < LOCAL_CENTROIDS; n++) begin
      if (filled == TOPK && candidates[r][n] <= best_score[TOPK-1]) continue;
      position = (filled < TOPK) ? filled : TOPK - 1;
      while (position > 0 && best_score[position-1] < candidates[r][n]) begin
        best_score[position] = best_score[position-1];
        best_id[position] = best_id[position-1];
        position--;
      end
      best_score[position] = candidates[r][n];
      best_id[position] = n;
      if (filled < TOPK) filled++;
    end
    for (int j = 0; j < TOPK; j++) begin
      data[ENTRY_BITS*j +: ENTRY_BITS] = {SCORE_BITS'(best_score[j]), LOCAL_ID_BITS'(best_id[j])};
    end
    return data;
  endfunction

  // Lists due
  typedef struct {
    logic [LIST_BITS-1:0] data;
    logic [3:0] query;
    logic last;
    longint deadline;
    int pass;
    int kind;
  } expected_t;

  expected_t expected[$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  int sent_by_kind[KINDS];
  int wrong_by_kind[KINDS];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void report(int pass, string message);
    errors++;
    if (errors <= 10) $display("pass %0d, cycle %0d: %s", pass, cycle, message);
  endfunction

  function automatic string entries(logic [LIST_BITS-1:0] data);
    string text = "";
    for (int j = 0; j < TOPK; j++) begin
      text = {text, $sformatf(" %0d:%0d", $signed(data[ENTRY_BITS*j+LOCAL_ID_BITS +: SCORE_BITS]),
                              data[ENTRY_BITS*j +: LOCAL_ID_BITS])};
    end
    return text;
  endfunction

  // Checker
  always @(negedge clk) begin
    expected_t item;
    if (!reset) begin
      while (expected.size() > 0 && cycle > expected[0].deadline) begin
        item = expected.pop_front();
        report(item.pass, $sformatf("no list for query %0d", item.query));
      end
      if (list_valid) begin
        if (expected.size() == 0) begin
          report(-1, $sformatf("list_valid for query %0d with no list due", list_query));
        end else begin
          item = expected.pop_front();
          checked++;
          if (list_data !== item.data || list_query !== item.query || list_last !== item.last) begin
            wrong_by_kind[item.kind]++;
            report(item.pass, $sformatf("%s: query %0d, last %0b,%s; expected query %0d, last %0b,%s",
                                        kind_names[item.kind], list_query, list_last, entries(list_data),
                                        item.query, item.last, entries(item.data)));
          end
        end
      end
    end
  end

  // One pass: a candidate of each row every fourth cycle, then the lists
  task automatic run_pass(int pass);
    int kind [ROWS];
    int base;
    bit last;
    int last_row;
    expected_t item;

    for (int r = 0; r < ROWS; r++) begin
      kind[r] = draw(0, KINDS - 1);
      make_sequence(r, kind[r]);
    end
    base = draw(0, 7) == 0 ? draw(0, 15) : ROWS * draw(0, QUERIES / ROWS - 1);
    last = draw(0, 3) == 0;

    for (int n = 0; n < LOCAL_CENTROIDS; n++) begin
      @(negedge clk);
      score_valid = 1'b1;
      for (int r = 0; r < ROWS; r++) score[r] = SCORE_WIDTH'(candidates[r][n]);

      // The pass's attributes move to the list side near its end, as at the last centroid word
      if (n == LOCAL_CENTROIDS - 2) begin
        list_query_base = 4'(base);
        last_row = -1;
        for (int r = 0; r < ROWS; r++) begin
          list_row_valid[r] = base + r <= QUERIES - 1;
          if (list_row_valid[r]) last_row = r;
        end
        list_pass_last = last;
      end

      // Lists due from the last candidate on
      if (n == LOCAL_CENTROIDS - 1) begin
        for (int r = 0; r < ROWS; r++) begin
          if (list_row_valid[r]) begin
            item.data = reference_list(r);
            item.query = 4'(base + r);
            item.last = last && r == last_row;
            item.deadline = cycle + 8;
            item.pass = pass;
            item.kind = kind[r];
            expected.push_back(item);
            sent_by_kind[kind[r]]++;
          end
        end
      end

      for (int k = 0; k < 3; k++) begin
        @(negedge clk);
        score_valid = 1'b0;
        score = {ROWS{SCORE_WIDTH'(draw(0, 32'hffffffff))}};
      end
    end

  endtask

  initial begin
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("seed=%d", seed));
    state = seed * 64'h9e3779b97f4a7c15 + 64'd1;

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Passes back to back or with idle cycles between them
    for (int p = 0; p < passes; p++) begin
      run_pass(p);
      if (draw(0, 1) == 0) repeat (draw(1, 20)) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    for (int k = 0; k < KINDS; k++)
      $display("%6d lists, %5d wrong: %s", sent_by_kind[k], wrong_by_kind[k], kind_names[k]);
    if (expected.size() > 0) report(expected[0].pass, $sformatf("%0d lists never came", expected.size()));
    if (checked == 0) begin
      $display("TOPK FAIL: no list checked");
    end else if (errors > 0) begin
      $display("TOPK FAIL: %0d errors in %0d lists checked", errors, checked);
    end else begin
      $display("TOPK PASS: %0d lists of %0d passes checked", checked, passes);
    end
    $finish;
  end

endmodule
