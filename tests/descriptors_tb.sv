// Descriptors of batches whose queries share lists, and of lists from one partition or near a tie,
// against the reference model
module descriptors_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;
  import cq_model::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [17:0] s_axis_tuser = '0;
  logic [95:0] desc_data;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  always #0.4545 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  arad_cq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // Run settings
  int mixed_batches = 2;
  int ready_percent = 80;
  longint unsigned seed = 64'd1;

  longint unsigned state;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'((state >> 16) % (64'(high) - 64'(low) + 1));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) beat[32 * w +: 32] = draw(0, 32'hffffffff);
    return beat;
  endfunction

  cq_reference model = new();
  cq_expected expected [$];
  longint cycle = 0;
  int taken = 0;
  int errors = 0;
  int count_seen [QUERIES + 1];

  function automatic void report(string message);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string fields(logic [95:0] data);
    return $sformatf("list %0d, mask %04h, count %0d, last %0b, number %0d", data[49:39], data[65:50], data[87:83],
                     data[82], data[95:88]);
  endfunction

  // Taken beats go to the model, and taken descriptors are checked against it
  always @(posedge clk) begin
    int events;
    cq_expected item;

    cycle <= cycle + 1;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      events = model.take_beat(s_axis_tdata, s_axis_tlast, s_axis_tuser);
      if ((events & EVENT_COMMIT) != 0) begin
        if (!model.last_batch.exact) report("a batch was committed before the centroid table was loaded");
        foreach (model.last_batch.descriptors[n]) expected.push_back(model.last_batch.descriptors[n]);
      end
    end
    if (rst_n && desc_valid && desc_ready) begin
      taken++;
      if (expected.size() == 0) begin
        report($sformatf("descriptor with none due: %s", fields(desc_data)));
      end else begin
        item = expected.pop_front();
        if (((desc_data ^ item.data) & item.care) != '0) begin
          report($sformatf("batch %0d: %s, expected %s", item.batch_index, fields(desc_data), fields(item.data)));
        end else begin
          count_seen[desc_data[87:83]]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    desc_ready <= draw(0, 99) < ready_percent;
  end

  task automatic send_packet(logic [255:0] beats [$], int kind, logic [15:0] tag);
    foreach (beats[i]) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[i];
      s_axis_tlast = (i == beats.size() - 1);
      s_axis_tuser = {tag, 2'(kind)};
      @(posedge clk);
      while (!s_axis_tready) @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // A batch whose queries are copies of a few random vectors, with `size` copies of vector g placed
  // at random query positions
  task automatic send_batch(int sizes [$], logic [15:0] tag);
    logic [511:0] vector [QUERIES];
    int owner [QUERIES];
    int position [QUERIES];
    int swap;
    int held;
    int next;
    logic [255:0] beats [$];

    foreach (sizes[g]) vector[g] = {random_beat(), random_beat()};
    for (int q = 0; q < QUERIES; q++) position[q] = q;
    for (int q = QUERIES - 1; q > 0; q--) begin
      swap = draw(0, q);
      held = position[q];
      position[q] = position[swap];
      position[swap] = held;
    end
    next = 0;
    foreach (sizes[g]) begin
      for (int k = 0; k < sizes[g]; k++) begin
        owner[position[next]] = g;
        next++;
      end
    end
    for (int q = 0; q < QUERIES; q++) begin
      beats.push_back(vector[owner[q]][255:0]);
      beats.push_back(vector[owner[q]][511:256]);
    end
    send_packet(beats, KIND_QUERIES, tag);
  endtask

  // Centroid table in which each dimension ranks the centroids in its own way. In dimensions of the
  // first kind the eight best centroids all lie in one partition, among 32 neighbours whose eight
  // close scores keep the list moving at every rank until the end of the window. In the second kind 5 to 7
  // centroids of one partition score `top` and many others score one less, so that a change of
  // one score bit or one id at those ranks moves the rank-8 boundary.
  logic signed [7:0] ranked [CENTROIDS][DIMENSIONS];

  function automatic void make_ranked_table();
    int leader;
    int top;
    int winners;
    int local_id;
    int window;

    for (int d = 0; d < DIMENSIONS; d++) begin
      leader = (d / 2) % PARTITIONS;
      top = 100 + d / 16;
      if ((d / 8) % 2 == 0) begin
        window = draw(0, LOCAL_CENTROIDS - 32);
        for (int c = 0; c < CENTROIDS; c++) begin
          local_id = c % LOCAL_CENTROIDS;
          if (c / LOCAL_CENTROIDS != leader) ranked[c][d] = 8'(int'(draw(0, 187)) - 128);
          else if (local_id >= window && local_id < window + 32) ranked[c][d] = 8'(draw(100, 107));
          else ranked[c][d] = 8'(draw(60, 99));
        end
      end else begin
        for (int c = 0; c < CENTROIDS; c++) begin
          if (draw(0, 3) == 0) ranked[c][d] = 8'(top - 1);
          else ranked[c][d] = 8'(int'(draw(0, top + 126)) - 128);
        end
        winners = 5 + d % 3;
        while (winners > 0) begin
          local_id = draw(0, LOCAL_CENTROIDS - 1);
          if (ranked[LOCAL_CENTROIDS * leader + local_id][d] != 8'(top)) begin
            ranked[LOCAL_CENTROIDS * leader + local_id][d] = 8'(top);
            winners--;
          end
        end
      end
    end
  endfunction

  // Query q of batch b is 1 in dimension 16b + q and 0 elsewhere, so its scores are the table's bytes
  task automatic send_unit_batch(int b, logic [15:0] tag);
    logic [255:0] beats [$];
    logic [255:0] beat;
    int d;

    for (int q = 0; q < QUERIES; q++) begin
      d = (QUERIES * b + q) % DIMENSIONS;
      for (int h = 0; h < 2; h++) begin
        beat = '0;
        if (d / 32 == h) beat[8 * (d % 32) +: 8] = 8'd1;
        beats.push_back(beat);
      end
    end
    send_packet(beats, KIND_QUERIES, tag);
  endtask

  initial begin
    logic [255:0] beats [$];
    logic [255:0] beat;
    int sizes [$];
    int left;
    int batches;
    string seen;

    void'($value$plusargs("mixed=%d", mixed_batches));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    state = seed * 64'h9e3779b97f4a7c15 + 64'd1;

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(negedge clk);

    // Tables
    for (int i = 0; i < CENTROID_BEATS; i++) beats.push_back(random_beat());
    send_packet(beats, KIND_CENTROIDS, 16'h0);
    beats.delete();
    for (int i = 0; i < DESCRIPTOR_BEATS; i++) beats.push_back(random_beat());
    send_packet(beats, KIND_DESCRIPTORS, 16'h0);

    // Groups of 16 - k and k copies give every query count from 1 to 16
    batches = 0;
    for (int k = 0; k <= QUERIES / 2; k++) begin
      sizes = (k == 0) ? '{QUERIES} : '{QUERIES - k, k};
      send_batch(sizes, 16'(16'hc000 + batches));
      batches++;
    end

    // Groups of random sizes
    for (int b = 0; b < mixed_batches; b++) begin
      sizes.delete();
      left = QUERIES;
      while (left > 0) begin
        sizes.push_back(draw(1, left));
        left -= sizes[$];
      end
      send_batch(sizes, 16'(16'hc000 + batches));
      batches++;
    end

    // Ranked table, then every dimension once
    make_ranked_table();
    beats.delete();
    for (int i = 0; i < CENTROID_BEATS; i++) begin
      for (int k = 0; k < 32; k++) beat[8 * k +: 8] = ranked[i / 2][32 * (i % 2) + k];
      beats.push_back(beat);
    end
    send_packet(beats, KIND_CENTROIDS, 16'h0);
    for (int b = 0; b < DIMENSIONS / QUERIES; b++) begin
      send_unit_batch(b, 16'(16'hc000 + batches));
      batches++;
    end

    while ((expected.size() > 0 || model.batches_made < batches) && cycle < 64'(40000 + 20000 * batches)) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);

    seen = "";
    for (int n = 1; n <= QUERIES; n++) seen = {seen, $sformatf(" %0d", count_seen[n])};
    $display("descriptors by query count 1 to 16:%s", seen);
    for (int n = 1; n <= QUERIES; n++) begin
      if (count_seen[n] == 0) report($sformatf("no descriptor of query count %0d", n));
    end
    if (expected.size() > 0) report($sformatf("%0d descriptors never came", expected.size()));
    if (taken == 0) begin
      $display("DESCRIPTORS FAIL: no descriptor taken");
    end else if (errors > 0) begin
      $display("DESCRIPTORS FAIL: %0d errors in %0d descriptors of %0d batches", errors, taken, batches);
    end else begin
      $display("DESCRIPTORS PASS: %0d descriptors of %0d batches", taken, batches);
    end
    $finish;
  end

endmodule
