// Order of query-row writes and fetch reads at each partition's query buffer
module commit_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

  localparam int BATCHES = 6;
  localparam int BATCH_ROWS = 2 * QUERIES;
  localparam int LOAD_ROWS = 2 * ROWS;
  localparam longint NEVER = -1;
  localparam longint EARLY = -2;
  localparam longint FAR = 64'd1 << 40;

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

  // Query-buffer SRAM port and load request of each partition
  wire [PARTITIONS-1:0] buffer_enable = {
    dut.u_partition3.u_query_store.sram_enable, dut.u_partition2.u_query_store.sram_enable,
    dut.u_partition1.u_query_store.sram_enable, dut.u_partition0.u_query_store.sram_enable
  };
  wire [PARTITIONS-1:0] buffer_write = {
    dut.u_partition3.u_query_store.write_valid, dut.u_partition2.u_query_store.write_valid,
    dut.u_partition1.u_query_store.write_valid, dut.u_partition0.u_query_store.write_valid
  };
  wire [PARTITIONS-1:0][5:0] buffer_address = {
    dut.u_partition3.u_query_store.sram_address, dut.u_partition2.u_query_store.sram_address,
    dut.u_partition1.u_query_store.sram_address, dut.u_partition0.u_query_store.sram_address
  };
  wire [PARTITIONS-1:0][255:0] buffer_write_data = {
    dut.u_partition3.u_query_store.write_data, dut.u_partition2.u_query_store.write_data,
    dut.u_partition1.u_query_store.write_data, dut.u_partition0.u_query_store.write_data
  };
  wire [PARTITIONS-1:0][255:0] buffer_read_data = {
    dut.u_partition3.u_query_store.sram_data, dut.u_partition2.u_query_store.sram_data,
    dut.u_partition1.u_query_store.sram_data, dut.u_partition0.u_query_store.sram_data
  };
  wire [PARTITIONS-1:0] load_request = {
    dut.u_partition3.u_query_store.load_request, dut.u_partition2.u_query_store.load_request,
    dut.u_partition1.u_query_store.load_request, dut.u_partition0.u_query_store.load_request
  };
  wire pass_accept = dut.u_partition0.pass_accept;

  // Rows sent and the cycle in which each landed in each partition
  logic [255:0] sent [BATCHES][BATCH_ROWS];
  longint written [PARTITIONS][BATCHES][BATCH_ROWS];

  // Loads and reads seen at each partition
  int loads [PARTITIONS];
  int load_reads [PARTITIONS];
  bit [BATCH_ROWS-1:0] batch_rows [PARTITIONS];
  bit read_pending [PARTITIONS];
  int pending_batch [PARTITIONS];
  int pending_row [PARTITIONS];
  int passes_started = 0;

  // Results
  longint cycle = 0;
  int errors = 0;
  int first_fetches = 0;
  int reads_checked = 0;
  longint batch_margin = FAR;
  longint row_margin = FAR;
  longint first_margin [BATCHES][PARTITIONS];

  function automatic void error(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  // Write of a query row: find the batch whose row it is by its data
  function automatic void see_write(int p, logic [5:0] address, logic [255:0] data);
    int row = int'(address[4:0]);
    for (int b = int'(address[5]); b < BATCHES; b += 2) begin
      if (written[p][b][row] == NEVER && sent[b][row] === data) begin
        written[p][b][row] = cycle;
        return;
      end
    end
    error($sformatf("partition %0d writes row %0d of half %0d with data of no batch still to be written", p, row,
                    address[5]));
  endfunction

  // Fetch read of a query row for the current load
  function automatic void see_read(int p, logic [5:0] address);
    int batch;
    int pass;
    int row = int'(address[4:0]);
    longint last_write = 0;
    int last_row = -1;

    if (loads[p] == 0) begin
      error($sformatf("partition %0d reads row %0d before any load", p, row));
      return;
    end
    batch = (loads[p] - 1) / PASSES;
    pass = (loads[p] - 1) % PASSES;
    if (batch >= BATCHES) begin
      error($sformatf("partition %0d reads row %0d in load %0d, past the last batch", p, row, loads[p] - 1));
      return;
    end
    if (int'(address[5]) != batch % 2 || batch_rows[p][row]) begin
      error($sformatf("partition %0d reads row %0d of half %0d again or in the wrong half, pass %0d of batch %0d", p,
                      row, address[5], pass, batch));
      return;
    end
    batch_rows[p][row] = 1'b1;

    // First read of the batch against the last write of any of its rows
    if (pass == 0 && load_reads[p] == 0) begin
      for (int r = 0; r < BATCH_ROWS; r++) begin
        if (written[p][batch][r] == NEVER) begin
          last_row = r;
          last_write = FAR;
        end else if (last_row < 0 || written[p][batch][r] > last_write) begin
          last_row = r;
          last_write = written[p][batch][r];
        end
      end
      if (last_write == FAR) begin
        first_margin[batch][p] = EARLY;
        error($sformatf("partition %0d, batch %0d: first fetch read (row %0d) before row %0d of the batch has landed",
                        p, batch, row, last_row));
      end else begin
        first_margin[batch][p] = cycle - last_write;
        if (cycle - last_write < batch_margin) begin
          batch_margin = cycle - last_write;
        end
      end
      first_fetches++;
    end
    load_reads[p]++;

    // The row itself
    if (written[p][batch][row] == NEVER) begin
      error($sformatf("partition %0d, batch %0d: row %0d read before it has landed", p, batch, row));
    end else if (cycle - written[p][batch][row] < row_margin) begin
      row_margin = cycle - written[p][batch][row];
    end
    read_pending[p] = 1'b1;
    pending_batch[p] = batch;
    pending_row[p] = row;
  endfunction

  function automatic string owner(int row, logic [255:0] data);
    for (int b = 0; b < BATCHES; b++) begin
      if (sent[b][row] === data) begin
        return $sformatf("the data of batch %0d", b);
      end
    end
    return "data of no batch";
  endfunction

  function automatic string margin_text(longint margin);
    if (margin == NEVER) begin
      return "none";
    end else if (margin == EARLY) begin
      return "early";
    end
    return $sformatf("%0d", margin);
  endfunction

  // Each load reads its rows, and the batch's loads read every row once
  function automatic void end_load(int p);
    if (loads[p] > 0 && load_reads[p] != LOAD_ROWS) begin
      error($sformatf("partition %0d: load %0d read %0d rows, not %0d", p, loads[p] - 1, load_reads[p], LOAD_ROWS));
    end
    if (loads[p] > 0 && loads[p] % PASSES == 0) begin
      if (batch_rows[p] != '1) begin
        error($sformatf("partition %0d, batch %0d: rows %b left unread", p, loads[p] / PASSES - 1, ~batch_rows[p]));
      end
      batch_rows[p] = '0;
    end
  endfunction

  // Monitor, on the values before each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (pass_accept) begin
        passes_started++;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (read_pending[p]) begin
          if (buffer_read_data[p] !== sent[pending_batch[p]][pending_row[p]]) begin
            error($sformatf("partition %0d, batch %0d: row %0d reads %s", p, pending_batch[p], pending_row[p],
                            owner(pending_row[p], buffer_read_data[p])));
          end
          reads_checked++;
          read_pending[p] = 1'b0;
        end
        if (buffer_enable[p] && buffer_write[p]) begin
          see_write(p, buffer_address[p], buffer_write_data[p]);
        end else if (buffer_enable[p]) begin
          see_read(p, buffer_address[p]);
        end
        if (load_request[p]) begin
          end_load(p);
          loads[p]++;
          load_reads[p] = 0;
        end
      end
    end
  end

  // Stimulus
  longint unsigned state = 64'd1;

  function automatic int unsigned draw(int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'((state >> 16) % (64'(high) + 1));
  endfunction

  task automatic send_batch(int batch, int gaps);
    for (int beat = 0; beat < BATCH_ROWS; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sent[batch][beat];
      s_axis_tlast = beat == BATCH_ROWS - 1;
      s_axis_tuser = {16'(batch + 1), 2'd2};
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
      if (gaps > 0) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        repeat (draw(gaps)) @(negedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Waits for a partition's loads or for partition 0's passes
  localparam int LOADS = 0;
  localparam int PASS_STARTS = 1;

  task automatic wait_for(int kind, int partition, int target, longint limit);
    int count;
    do begin
      count = kind == LOADS ? loads[partition] : passes_started;
      if (count < target) begin
        @(posedge clk);
      end
    end while (count < target && cycle < limit);
    if (count < target) begin
      error($sformatf("time-out: %0d of %0d %s in partition %0d", count, target, kind == LOADS ? "loads" : "passes",
                      partition));
    end
  endtask

  initial begin
    longint unsigned seed = 64'd1;
    longint limit = 64'(2048 * PASSES * (BATCHES + 2));

    void'($value$plusargs("seed=%d", seed));
    state = seed == 0 ? 64'd1 : seed;
    for (int b = 0; b < BATCHES; b++) begin
      for (int r = 0; r < BATCH_ROWS; r++) begin
        for (int w = 0; w < 8; w++) begin
          sent[b][r][32 * w +: 32] = draw(32'hffff_ffff);
        end
        for (int p = 0; p < PARTITIONS; p++) begin
          written[p][b][r] = NEVER;
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      loads[p] = 0;
      load_reads[p] = 0;
      batch_rows[p] = '0;
      read_pending[p] = 1'b0;
      for (int b = 0; b < BATCHES; b++) begin
        first_margin[b][p] = NEVER;
      end
    end

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Batches 0 to 2 back to back, the first into an idle sequencer, the third waiting for a free half
    send_batch(0, 0);
    send_batch(1, 0);
    send_batch(2, 0);

    // Batch 3 after the design has gone idle, with gaps of one to four cycles between beats
    wait_for(LOADS, 0, 3 * PASSES, limit);
    repeat (2 * 2048) @(negedge clk);
    send_batch(3, 3);

    // Batch 4 while the last pass of batch 3 runs, and batch 5 with gaps behind it
    wait_for(PASS_STARTS, 0, 4 * PASSES, limit);
    send_batch(4, 0);
    send_batch(5, 2);

    for (int p = 0; p < PARTITIONS; p++) begin
      wait_for(LOADS, p, BATCHES * PASSES, limit);
    end
    repeat (200) @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      end_load(p);
    end

    // Report
    for (int b = 0; b < BATCHES; b++) begin
      $display("batch %0d: first fetch %s, %s, %s and %s cycles after its last row landed in partitions 0 to 3", b,
               margin_text(first_margin[b][0]), margin_text(first_margin[b][1]), margin_text(first_margin[b][2]),
               margin_text(first_margin[b][3]));
    end
    if (first_fetches != BATCHES * PARTITIONS) begin
      error($sformatf("%0d first fetches seen, not %0d", first_fetches, BATCHES * PARTITIONS));
    end
    if (reads_checked != BATCHES * PASSES * PARTITIONS * LOAD_ROWS) begin
      error($sformatf("%0d reads checked, not %0d", reads_checked, BATCHES * PASSES * PARTITIONS * LOAD_ROWS));
    end
    if (errors > 0) begin
      $display("ORDER FAIL: %0d errors in %0d batches, %0d reads checked", errors, BATCHES, reads_checked);
    end else begin
      $display("ORDER PASS: %0d batches, %0d reads; first fetch at least %0d cycles after the batch's last row landed, every row read at least %0d cycles after it landed",
               BATCHES, reads_checked, batch_margin, row_margin);
    end
    $finish;
  end

endmodule
