// Latency from the last centroid word of a pass to the merged probes of its last query
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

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

  longint cycle = 0;
  int limit = 21;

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

  // The cycle in which each partition presents word 2047's address to its
  // centroid SRAMs, and the merge network's output
  wire [3:0] last_word = {
    dut.u_partition3.u_control.read_next && dut.u_partition3.u_control.read_word_next == 11'd2047,
    dut.u_partition2.u_control.read_next && dut.u_partition2.u_control.read_word_next == 11'd2047,
    dut.u_partition1.u_control.read_next && dut.u_partition1.u_control.read_word_next == 11'd2047,
    dut.u_partition0.u_control.read_next && dut.u_partition0.u_control.read_word_next == 11'd2047
  };
  wire probe_valid = dut.u_merge.probe_valid;
  wire [3:0] probe_query = dut.u_merge.probe_query;

  int pass = 0;
  int worst = 0;
  int measured = 0;
  longint word_cycle = -1;
  int last_query = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (last_word[0]) begin
      if (last_word != 4'b1111) begin
        $display("partitions read their last word in different cycles: %b", last_word);
      end
      word_cycle = cycle;
      last_query = (pass % PASSES) * ROWS + ROWS - 1;
      if (last_query > QUERIES - 1) begin
        last_query = QUERIES - 1;
      end
      pass++;
    end
    if (probe_valid && word_cycle >= 0 && int'(probe_query) == last_query) begin
      $display("pass %0d: query %0d probes %0d cycles after the last centroid word", pass - 1, last_query,
               cycle - word_cycle);
      if (int'(cycle - word_cycle) > worst) begin
        worst = int'(cycle - word_cycle);
      end
      measured++;
      word_cycle = -1;
    end
  end

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // One batch of random queries, scored on the power-up tables
    for (int beat = 0; beat < 2 * QUERIES; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      for (int word = 0; word < 8; word++) begin
        s_axis_tdata[32 * word +: 32] = $urandom();
      end
      s_axis_tlast = (beat == 2 * QUERIES - 1);
      s_axis_tuser = {16'h0001, 2'd2};
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    while (measured < PASSES && cycle < 4000 + 2048 * (PASSES + 1)) begin
      @(posedge clk);
    end
    if (measured < PASSES) begin
      $display("LATENCY FAIL: measured %0d of %0d passes", measured, PASSES);
    end else if (worst > limit) begin
      $display("latency %0d cycles", worst);
      $display("LATENCY FAIL: over the limit of %0d cycles", limit);
    end else begin
      $display("latency %0d cycles", worst);
      $display("LATENCY PASS: at most %0d cycles", limit);
    end
    $finish;
  end

endmodule
