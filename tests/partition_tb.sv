// One partition on its own ports, against top-8 lists computed here from its centroid and query tables
module partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

  localparam int PASS_CYCLES = WORDS;
  localparam int READY_TIMEOUT = 64;
  localparam int MAX_STEPS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic wr_centroid = 1'b0;
  logic wr_query = 1'b0;
  logic [10:0] wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic load_start = 1'b0;
  logic load_half = 1'b0;
  logic [3:0] load_base = '0;
  logic next_ready;
  logic pass_start = 1'b0;
  logic pass_last = 1'b0;
  logic list_valid;
  logic [3:0] list_query;
  logic list_last;
  logic [LIST_BITS-1:0] list_data;

  always #0.5 clk = ~clk;

  cq_partition dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .wr_centroid (wr_centroid),
    .wr_query    (wr_query),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .load_start  (load_start),
    .load_half   (load_half),
    .load_base   (load_base),
    .next_ready  (next_ready),
    .pass_start  (pass_start),
    .pass_last   (pass_last),
    .list_valid  (list_valid),
    .list_query  (list_query),
    .list_last   (list_last),
    .list_data   (list_data)
  );

  // Fixed-seed generator, so that a run does not depend on the simulator's seed
  longint unsigned seed = 64'd1;
  longint unsigned state;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'((state >> 16) % (64'(high) - 64'(low) + 1));
  endfunction

  function automatic logic [31:0] draw_word();
    return 32'(draw(0, 32'hffffffff));
  endfunction

  // Tables as written through the ports
  logic [127:0] centroid_table [WORDS];
  logic [255:0] query_table [64];

  function automatic int centroid_byte(int c, int d);
    logic [127:0] word = centroid_table[4 * c + d / 16];
    return int'($signed(word[8 * (d % 16) +: 8]));
  endfunction

  function automatic int query_byte(int half, int q, int d);
    logic [255:0] row = query_table[32 * half + 2 * q + d / 32];
    return int'($signed(row[8 * (d % 32) +: 8]));
  endfunction

  // Lists in flight, in the order they must leave
  typedef struct {
    int query;
    bit last;
    int pass;
    int score[TOPK];
    int id[TOPK];
  } list_t;

  list_t expected[$];
  longint cycle = 0;
  int passes = 0;
  int lists_checked = 0;
  int errors = 0;
  int worst_latency = 0;
  longint pass_cycle[MAX_STEPS];
  int last_query[16];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void report(string message);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit ranks_before(int score_a, int id_a, int score_b, int id_b);
    return score_a > score_b || (score_a == score_b && id_a < id_b);
  endfunction

  // Eight best local centroids of one query, best first
  function automatic list_t reference_list(int half, int query, bit last, int pass);
    list_t item;
    int score;
    int k;

    item.query = query;
    item.last = last;
    item.pass = pass;
    for (int j = 0; j < TOPK; j++) begin
      item.score[j] = 0;
      item.id[j] = -1;
    end
    for (int c = 0; c < LOCAL_CENTROIDS; c++) begin
      score = 0;
      for (int d = 0; d < DIMENSIONS; d++) score += query_byte(half, query, d) * centroid_byte(c, d);
      k = TOPK;
      while (k > 0 && (item.id[k-1] < 0 || ranks_before(score, c, item.score[k-1], item.id[k-1]))) k--;
      if (k < TOPK) begin
        for (int j = TOPK - 1; j > k; j--) begin
          item.score[j] = item.score[j-1];
          item.id[j] = item.id[j-1];
        end
        item.score[k] = score;
        item.id[k] = c;
      end
    end
    return item;
  endfunction

  function automatic string entries(int score[TOPK], int id[TOPK]);
    string text = "";
    for (int j = 0; j < TOPK; j++) text = {text, $sformatf(" %0d:%0d", id[j], score[j])};
    return text;
  endfunction

  // List port
  always @(negedge clk) begin
    list_t item;
    int score[TOPK];
    int id[TOPK];
    bit same;

    if (list_valid) begin
      for (int j = 0; j < TOPK; j++) begin
        score[j] = int'($signed(list_data[ENTRY_BITS*j + LOCAL_ID_BITS +: SCORE_BITS]));
        id[j] = int'(list_data[ENTRY_BITS*j +: LOCAL_ID_BITS]);
      end
      if (expected.size() == 0) begin
        report($sformatf("list_valid with no list due (query %0d)", list_query));
      end else begin
        item = expected.pop_front();
        lists_checked++;
        if (int'(cycle - pass_cycle[item.pass]) > worst_latency) worst_latency = int'(cycle - pass_cycle[item.pass]);
        same = int'(list_query) == item.query && list_last == item.last;
        for (int j = 0; j < TOPK; j++) same &= score[j] == item.score[j] && id[j] == item.id[j];
        if (!same)
          report($sformatf("pass %0d: query %0d, last %0b,%s; expected query %0d, last %0b,%s", item.pass, list_query,
                           list_last, entries(score, id), item.query, item.last, entries(item.score, item.id)));
      end
    end else if (list_last) begin
      report("list_last without list_valid");
    end
  end

  // Noise on the address, data and held inputs while their strobes are low
  task automatic idle_inputs();
    wr_centroid = 1'b0;
    wr_query = 1'b0;
    wr_addr = 11'(draw(0, 2047));
    for (int w = 0; w < 256; w += 32) wr_data[w +: 32] = draw_word();
    load_start = 1'b0;
    load_half = draw(0, 1) == 1;
    load_base = 4'(draw(0, 15));
    pass_start = 1'b0;
    pass_last = draw(0, 1) == 1;
  endtask

  // Query writes into the half that the load is not reading, which win the buffer port
  int pending_half = 0;
  int pending_base = 0;
  int burst_wait = 0;
  int burst_left = 0;

  function automatic logic [255:0] random_query_row();
    return {draw_word(), draw_word(), draw_word(), draw_word(), draw_word(), draw_word(), draw_word(), draw_word()};
  endfunction

  task automatic tick();
    int row;

    @(negedge clk);
    idle_inputs();
    if (burst_wait > 0) begin
      burst_wait--;
    end else if (burst_left > 0) begin
      burst_left--;
      row = 32 * (1 - pending_half) + int'(draw(0, 31));
      wr_query = 1'b1;
      wr_addr = 11'(row);
      wr_data = random_query_row();
      query_table[row] = wr_data;
    end
  endtask

  task automatic write_centroid(int word, logic [127:0] data);
    while (burst_wait > 0 || burst_left > 0) tick();
    tick();
    wr_centroid = 1'b1;
    wr_addr = 11'(word);
    wr_data[127:0] = data;
    centroid_table[word] = data;
  endtask

  task automatic write_query(int row, logic [255:0] data);
    while (burst_wait > 0 || burst_left > 0) tick();
    tick();
    wr_query = 1'b1;
    wr_addr = 11'(row);
    wr_data = data;
    query_table[row] = data;
  endtask

  function automatic logic [127:0] random_centroid_word();
    return {draw_word(), draw_word(), draw_word(), draw_word()};
  endfunction

  // Random table with ties and extremes: copies of earlier centroids, and all -128 or all 127
  task automatic write_centroid_table(int first, int count);
    int source;
    logic [127:0] data;

    for (int c = first; c < first + count; c++) begin
      source = draw(0, 7) == 0 && c > 0 ? int'(draw(0, c - 1)) : -1;
      for (int g = 0; g < 4; g++) begin
        if (source >= 0) data = centroid_table[4 * source + g];
        else if (c % 97 == 5) data = {16{8'h80}};
        else if (c % 89 == 7) data = {16{8'h7f}};
        else data = random_centroid_word();
        write_centroid(4 * c + g, data);
      end
    end
  endtask

  task automatic write_query_half(int half);
    logic [255:0] data;

    for (int q = 0; q < 16; q++) begin
      for (int h = 0; h < 2; h++) begin
        if (q == 3) data = {32{8'h80}};
        else if (q == 12) data = {32{8'h7f}};
        else data = random_query_row();
        write_query(32 * half + 2 * q + h, data);
      end
    end
  endtask

  // One pass: operands fetched, started, lists queued
  task automatic load(int half, int base, int writes_after, int writes);
    tick();
    load_start = 1'b1;
    load_half = half == 1;
    load_base = 4'(base);
    pending_half = half;
    pending_base = base;
    burst_wait = writes_after;
    burst_left = writes;

    for (int wait_cycles = 0; !next_ready; wait_cycles++) begin
      if (wait_cycles > READY_TIMEOUT) begin
        report($sformatf("no next_ready %0d cycles after the load of half %0d, base %0d", READY_TIMEOUT, half, base));
        break;
      end
      tick();
    end
  endtask

  task automatic start_pass(bit last);
    list_t item;

    while (passes > 0 && cycle - pass_cycle[passes - 1] < PASS_CYCLES - 1) tick();
    if (!next_ready) report("next_ready fell before pass_start");
    tick();
    pass_start = 1'b1;
    pass_last = last;
    pass_cycle[passes] = cycle;
    for (int r = 0; r < ROWS; r++) begin
      if (pending_base + r <= 15) begin
        item = reference_list(pending_half, pending_base + r, 1'b0, passes);
        if (last && (r == ROWS - 1 || pending_base + r == 15)) item.last = 1'b1;
        expected.push_back(item);
      end
    end
    passes++;

    // The top waits as long before its next load
    repeat (5) tick();
    if (next_ready) report("next_ready still high after pass_start");
  endtask

  // Passes on one half. A late load comes once the previous pass has streamed, so that the pass
  // starts as soon as next_ready rises.
  task automatic run_passes(int half, int bases[$], bit last_on_end, int gap, bit late);
    for (int k = 0; k < bases.size(); k++) begin
      while (late && passes > 0 && cycle - pass_cycle[passes - 1] < PASS_CYCLES) tick();
      load(half, bases[k], int'(draw(0, 3)), int'(draw(0, 3)) == 0 ? 0 : int'(draw(1, 8)));
      repeat (gap == 0 ? 0 : int'(draw(0, gap))) tick();
      start_pass(last_on_end && k == bases.size() - 1);
    end
  endtask

  // A pass cut by a reset leaves no list, and the next load starts afresh
  task automatic reset_in_pass(int half, int base, int offset, int length);
    load(half, base, 0, 0);
    start_pass(1'b0);
    while (cycle < pass_cycle[passes - 1] + offset) tick();
    tick();
    rst = 1'b1;
    expected.delete();
    repeat (length) tick();
    rst = 1'b0;
    repeat (4) tick();
  endtask

  task automatic drain();
    for (int wait_cycles = 0; expected.size() > 0 && wait_cycles < 2 * PASS_CYCLES; wait_cycles++) tick();
    repeat (8) tick();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = seed * 64'h9e3779b97f4a7c15 + 64'd1;

    // Reset, as long as the top's minimum
    idle_inputs();
    repeat (40) tick();
    rst = 1'b0;
    repeat (4) tick();

    // Tables
    write_centroid_table(0, LOCAL_CENTROIDS);
    write_query_half(0);
    write_query_half(1);

    // A batch as the top runs it, back to back
    run_passes(0, '{0, 2, 4, 6, 8, 10, 12, 14}, 1'b1, 0, 1'b0);

    // The other half, bases out of order and odd ones, late and with gaps; base 15 gives one list
    run_passes(1, '{6, 12, 0, 15, 5, 2}, 1'b1, 300, 1'b1);

    // One list and two back to back
    run_passes(0, '{9, 15, 4, 15, 1}, 1'b0, 0, 1'b0);
    drain();

    // New table in part, then passes on both halves
    write_centroid_table(int'(draw(0, 63)), 320);
    run_passes(1, '{10, 3}, 1'b0, 0, 1'b0);
    run_passes(0, '{14, 8, 7}, 1'b1, 20, 1'b0);

    // Passes that start as soon as next_ready rises, with the fetch held off by eight query writes
    // after none to three of its reads
    for (int k = 0; k < 4; k++) begin
      while (cycle - pass_cycle[passes - 1] < PASS_CYCLES) tick();
      load(k % 2, 3 * k + 1, k, 8);
      start_pass(k == 3);
    end

    // Resets in the middle of a pass, as long as the top's and of one or two cycles, since the
    // partition's rst has no minimum length. The short ones start on each of the four dimension
    // groups. Tables and buffer keep what was written.
    reset_in_pass(1, 13, int'(draw(300, 1800)), 40);
    run_passes(1, '{2, 11}, 1'b1, 0, 1'b0);
    for (int k = 0; k < 8; k++) begin
      reset_in_pass(k % 2, 2 * k, 4 * int'(draw(8, 500)) + k % 4, k < 4 ? 1 : 2);
      run_passes(k % 2, '{int'(draw(0, 15))}, k == 7, 0, 1'b0);
    end
    drain();

    $display("partition: %0d passes, %0d lists checked, last list %0d cycles after its pass_start", passes,
             lists_checked, worst_latency);
    if (expected.size() > 0) report($sformatf("%0d lists never left, the first of pass %0d", expected.size(),
                                              expected[0].pass));
    if (lists_checked == 0) begin
      $display("PARTITION FAIL: no list checked");
    end else if (errors > 0) begin
      $display("PARTITION FAIL: %0d errors in %0d lists checked", errors, lists_checked);
    end else begin
      $display("PARTITION PASS: %0d lists of %0d passes checked", lists_checked, passes);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000);
    $display("PARTITION FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
