// Batch time under a stream of dropped one-beat query packets
module query_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

  localparam int CENTROID_BEATS = 4096;
  localparam int DESCRIPTOR_BEATS = 512;
  localparam int BATCH_BEATS = 2 * QUERIES;
  localparam int STREAM_PACKETS = 32768;
  localparam logic [15:0] BATCH_TAG = 16'h5a3c;
  localparam longint NEVER = -1;

  // Limits, in clk cycles after the batch is committed
  localparam longint BATCH_TIME = 64'(2048 * PASSES);
  localparam longint ABSOLUTE_LIMIT = BATCH_TIME + 200;
  localparam longint DESCRIPTOR_TIMEOUT = 60000;

  // Dropped query packets may delay a batch's first pass by at most 80 cycles,
  // and hold s_axis_tready low for at most 2 * ROWS + 7 cycles once in a pass
  // (ARAD-CQ interface, Beat rates and Throughput and latency).
  localparam longint ALLOWANCE = 80;
  localparam longint READY_LOW_LIMIT = 64'(2 * ROWS + 7);

  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_BATCHES_IN = 8'h04;
  localparam logic [7:0] ADDR_BATCHES_OUT = 8'h05;
  localparam logic [7:0] ADDR_MALFORMED = 8'h07;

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
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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
    .desc_ready    (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // Test data
  function automatic logic [255:0] centroid_beat(int beat);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = 8'(beat * 37 + k * 11 + (beat >> 3));
    end
    return data;
  endfunction

  function automatic logic [38:0] list_entry(int list);
    return {8'hd5, 9'h0, 11'(list), ~11'(list)};
  endfunction

  function automatic logic [255:0] descriptor_beat(int beat);
    logic [255:0] data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      data[64 * lane +: 39] = list_entry(4 * beat + lane);
    end
    return data;
  endfunction

  function automatic logic [255:0] query_beat(int beat);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = 8'(beat * 29 + k * 5 + 3);
    end
    return data;
  endfunction

  function automatic logic [255:0] stream_beat(int packet);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = 8'(packet + k * 3 + 101);
    end
    return data;
  endfunction

  // Run state
  localparam int REFERENCE = 0;
  localparam int STREAM = 1;

  longint cycle = 0;
  int errors = 0;
  int phase = REFERENCE;
  longint deadline = 64'd1 << 40;
  string waiting_for = "";
  bit timed_out = 1'b0;

  // Ingress, as seen at the port
  int packet_beats = 0;
  logic [1:0] packet_kind = '0;
  int commits = 0;
  longint commit_cycle = NEVER;
  int stream_taken = 0;
  longint stream_end = NEVER;
  longint ready_low_run = 0;
  longint ready_low_longest = 0;
  longint ready_low_runs = 0;
  longint ready_low_cycles = 0;

  // Descriptors of the batch
  longint first_descriptor = NEVER;
  int descriptors = 0;
  bit batch_ended = 1'b0;
  int previous_list = -1;
  logic [10:0] reference_lists [$];
  logic [15:0] reference_masks [$];
  logic [10:0] lists [$];
  logic [15:0] masks [$];

  // Results of both runs
  longint reference_delay = NEVER;
  longint stream_delay = NEVER;

  function automatic void error(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string phase_name();
    return phase == REFERENCE ? "reference run" : "stream run";
  endfunction

  function automatic void check_descriptor(logic [95:0] data);
    int list = int'(data[49:39]);
    logic [15:0] mask = data[65:50];

    if (commits == 0) begin
      error($sformatf("%s: descriptor of list %0d before the batch is committed", phase_name(), list));
    end
    if (batch_ended) begin
      error($sformatf("%s: descriptor of list %0d after the batch's last", phase_name(), list));
    end
    if (data[38:0] !== list_entry(list)) begin
      error($sformatf("%s: list %0d carries entry 0x%010h, loaded 0x%010h", phase_name(), list, data[38:0],
                      list_entry(list)));
    end
    if (list <= previous_list) begin
      error($sformatf("%s: list %0d follows list %0d", phase_name(), list, previous_list));
    end
    if (data[81:66] !== BATCH_TAG || data[95:88] !== 8'd0) begin
      error($sformatf("%s: list %0d has tag 0x%04h and batch number %0d", phase_name(), list, data[81:66],
                      data[95:88]));
    end
    if (mask == '0 || 32'(data[87:83]) != $countones(mask)) begin
      error($sformatf("%s: list %0d has mask 0x%04h and count %0d", phase_name(), list, mask, data[87:83]));
    end
    previous_list = list;
    descriptors++;
    lists.push_back(11'(list));
    masks.push_back(mask);
    if (data[82]) begin
      batch_ended = 1'b1;
    end
  endfunction

  // Monitor, on the values before each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline && !timed_out) begin
      timed_out = 1'b1;
      error($sformatf("%s: time-out waiting for %s", phase_name(), waiting_for));
    end
    if (rst_n) begin

      // Ready during the stream, from the cycle after the commit to its last beat
      if (phase == STREAM && commits > 0 && stream_taken < STREAM_PACKETS && s_axis_tvalid) begin
        if (s_axis_tready) begin
          ready_low_run = 0;
        end else begin
          if (ready_low_run == 0) begin
            ready_low_runs++;
          end
          ready_low_run++;
          ready_low_cycles++;
          if (ready_low_run > ready_low_longest) begin
            ready_low_longest = ready_low_run;
          end
        end
      end

      // Beats taken. The batch counts as committed at the edge that takes its
      // beat 31, and the first descriptor is the first later edge at which
      // desc_valid is high.
      if (s_axis_tvalid && s_axis_tready) begin
        if (packet_beats == 0) begin
          packet_kind = s_axis_tuser[1:0];
        end
        packet_beats++;
        if (s_axis_tlast) begin
          if (packet_kind == 2'd2 && packet_beats == BATCH_BEATS) begin
            commits++;
            commit_cycle = cycle;
            deadline = cycle + DESCRIPTOR_TIMEOUT;
            waiting_for = "the batch's descriptors";
          end else if (packet_kind == 2'd2 && packet_beats == 1 && commits > 0) begin
            stream_taken++;
            stream_end = cycle;
          end
          packet_beats = 0;
        end
      end

      // Every valid cycle is a take, as desc_ready is held high
      if (desc_valid) begin
        if (first_descriptor == NEVER) begin
          first_descriptor = cycle;
        end
        check_descriptor(desc_data);
      end
    end
  end

  // Stimulus: beats are offered back to back while valid stays high
  task automatic offer(logic [255:0] data, logic [1:0] kind, logic [15:0] tag, bit last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = {tag, kind};
    s_axis_tlast = last;
    @(posedge clk);
    while (!s_axis_tready && !timed_out) begin
      @(posedge clk);
    end
  endtask

  task automatic idle();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
  endtask

  task automatic wait_until(string what, longint cycles);
    deadline = cycle + cycles;
    waiting_for = what;
  endtask

  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Both minimum lengths: 32 clk cycles and 8 reg_clk cycles (44 clk cycles)
    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  // One four-phase register read
  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    value = '0;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    while (!reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      error($sformatf("%s: no acknowledge for register 0x%02h", phase_name(), address));
      reg_req = 1'b0;
      return;
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) begin
      error($sformatf("%s: reg_ack stays high for register 0x%02h", phase_name(), address));
    end
  endtask

  task automatic expect_register(logic [7:0] address, string name, logic [31:0] expected,
                                 output logic [31:0] value);
    reg_read(address, value);
    if (value !== expected) begin
      error($sformatf("%s: %s reads 0x%08h, expected 0x%08h", phase_name(), name, value, expected));
    end
  endtask

  logic [31:0] malformed_read = '0;
  logic [31:0] error_read = '0;

  task automatic run(int kind);
    logic [31:0] value;

    phase = kind;
    reset_both();
    packet_beats = 0;
    commits = 0;
    commit_cycle = NEVER;
    stream_taken = 0;
    stream_end = NEVER;
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_low_runs = 0;
    ready_low_cycles = 0;
    first_descriptor = NEVER;
    descriptors = 0;
    batch_ended = 1'b0;
    previous_list = -1;
    lists.delete();
    masks.delete();

    // Tables
    wait_until("the tables to be taken", 4 * (2 * CENTROID_BEATS + 4 * DESCRIPTOR_BEATS));
    for (int beat = 0; beat < CENTROID_BEATS && !timed_out; beat++) begin
      offer(centroid_beat(beat), 2'd0, 16'd0, beat == CENTROID_BEATS - 1);
    end
    for (int beat = 0; beat < DESCRIPTOR_BEATS && !timed_out; beat++) begin
      offer(descriptor_beat(beat), 2'd1, 16'd0, beat == DESCRIPTOR_BEATS - 1);
    end

    // Batch, then in the stream run one-beat query packets from the next cycle on
    wait_until("the batch to be committed", 1000);
    for (int beat = 0; beat < BATCH_BEATS && !timed_out; beat++) begin
      offer(query_beat(beat), 2'd2, BATCH_TAG, beat == BATCH_BEATS - 1);
    end
    if (kind == STREAM) begin
      for (int packet = 0; packet < STREAM_PACKETS && !timed_out; packet++) begin
        offer(stream_beat(packet), 2'd2, 16'(packet), 1'b1);
      end
    end
    idle();

    // Last descriptor, then a quiet spell in which nothing more may appear
    while (!batch_ended && !timed_out) begin
      @(negedge clk);
    end
    if (timed_out) begin
      return;
    end
    wait_until("the register reads", 20000);
    repeat (500) @(negedge clk);
    if (descriptors < TOPK || descriptors > 8 * QUERIES) begin
      error($sformatf("%s: %0d descriptors in the batch", phase_name(), descriptors));
    end

    // Counters and error bits
    expect_register(ADDR_BATCHES_IN, "BATCHES_IN", 32'd1, value);
    expect_register(ADDR_BATCHES_OUT, "BATCHES_OUT", 32'd1, value);
    expect_register(ADDR_MALFORMED, "MALFORMED", kind == STREAM ? STREAM_PACKETS : 0, malformed_read);
    expect_register(ADDR_ERROR, "ERROR", kind == STREAM ? 32'h1 : 32'h0, error_read);
  endtask

  initial begin
    string figures;

    // Reference without the stream
    run(REFERENCE);
    if (!timed_out) begin
      reference_delay = first_descriptor - commit_cycle;
      reference_lists = lists;
      reference_masks = masks;
      $display("reference run: committed at cycle %0d, first descriptor %0d cycles later, %0d descriptors",
               commit_cycle, reference_delay, descriptors);
    end

    // Same tables and batch, followed by the stream
    if (!timed_out) begin
      run(STREAM);
      if (first_descriptor != NEVER) begin
        stream_delay = first_descriptor - commit_cycle;
      end
      $display("stream run: committed at cycle %0d, first descriptor %0d cycles later, %0d descriptors", commit_cycle,
               stream_delay, descriptors);
      $display("stream run: %0d of %0d packets taken in %0d cycles, s_axis_tready low %0d cycles in %0d runs, at most %0d in a row",
               stream_taken, STREAM_PACKETS, stream_end == NEVER ? 0 : stream_end - commit_cycle, ready_low_cycles,
               ready_low_runs, ready_low_longest);
    end

    // Checks of the stream run
    if (!timed_out) begin
      if (stream_delay > reference_delay + ALLOWANCE) begin
        error($sformatf("first descriptor %0d cycles after the commit with the stream, over %0d without it plus %0d",
                        stream_delay, reference_delay, ALLOWANCE));
      end
      if (stream_delay >= ABSOLUTE_LIMIT) begin
        error($sformatf("first descriptor %0d cycles after the commit with the stream, not below %0d", stream_delay,
                        ABSOLUTE_LIMIT));
      end
      if (reference_delay >= ABSOLUTE_LIMIT) begin
        error($sformatf("first descriptor %0d cycles after the commit without the stream, not below %0d",
                        reference_delay, ABSOLUTE_LIMIT));
      end
      if (ready_low_longest > READY_LOW_LIMIT) begin
        error($sformatf("s_axis_tready low %0d cycles in a row during the stream, over %0d", ready_low_longest,
                        READY_LOW_LIMIT));
      end
      if (ready_low_runs > PASSES) begin
        error($sformatf("s_axis_tready fell %0d times during the stream, more than once in each of %0d passes",
                        ready_low_runs, PASSES));
      end
      if (stream_taken != STREAM_PACKETS) begin
        error($sformatf("%0d of %0d stream packets taken", stream_taken, STREAM_PACKETS));
      end
      if (lists != reference_lists || masks != reference_masks) begin
        error($sformatf("the stream run's %0d descriptors differ in list or mask from the reference run's %0d",
                        lists.size(), reference_lists.size()));
      end
    end

    if (timed_out) begin
      figures = $sformatf("time-out in the %s after %0d cycles waiting for %s, %0d of %0d stream packets taken",
                          phase_name(), cycle, waiting_for, stream_taken, STREAM_PACKETS);
    end else begin
      figures = $sformatf("first descriptor %0d cycles after the commit with the stream, %0d without (at most %0d and %0d allowed); %0d of %0d short packets taken in %0d cycles, s_axis_tready low at most %0d cycles in a row; MALFORMED %0d, ERROR 0x%0h",
                          stream_delay, reference_delay, reference_delay + ALLOWANCE, ABSOLUTE_LIMIT - 1,
                          stream_taken, STREAM_PACKETS, stream_end - commit_cycle, ready_low_longest, malformed_read,
                          error_read);
    end
    if (errors > 0) begin
      $display("STREAM FAIL: %0d errors; %s", errors, figures);
    end else begin
      $display("STREAM PASS: %s", figures);
    end
    $finish;
  end

endmodule
