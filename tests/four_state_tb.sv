// Four-state run of arad_cq: no control output may be unknown once a reset has acted
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths from the specification, and the edge from which
  // each reset's outputs are known
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int RESET_QUIET_EDGE = 5;
  localparam int FIRST_BEAT_CYCLES = 4;

  localparam int REG_TIMEOUT = 400;
  localparam int TRAFFIC_TIMEOUT = 60000;
  localparam int UNKNOWN_LIMIT = 20;

  localparam logic [31:0] ID_VALUE = 32'h4351_0001;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_BATCHES_IN = 8'h04;
  localparam logic [7:0] ADDRESS_BATCHES_OUT = 8'h05;
  localparam logic [7:0] ADDRESS_DESCRIPTORS = 8'h06;
  localparam logic [7:0] ADDRESS_MALFORMED = 8'h07;
  localparam logic [7:0] ADDRESS_BATCH_CYCLES = 8'h08;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h09;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h0A;
  localparam logic [7:0] ADDRESS_UNUSED = 8'h40;

  // Packet kinds
  localparam logic [1:0] KIND_CENTROID = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_QUERY = 2'd2;
  localparam logic [1:0] KIND_UNKNOWN = 2'd3;

  // Clocks, clk 909 ps and reg_clk 5 ns, out of phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #0.455;
      clk = 1'b1;
      #0.454;
      clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // Every input is driven from time 0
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
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Edge counts from time 0, at which both resets are low
  int cycle = 0;
  int reg_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // Unknown checks
  int unknowns = 0;
  int clk_checked = 0;
  int reg_checked = 0;
  bit read_pending = 1'b0;

  function automatic void unknown(string name, string domain, int edge_number, logic [95:0] value);
    unknowns++;
    if (unknowns <= UNKNOWN_LIMIT) begin
      $error("%s is unknown at %s edge %0d (value %0h)", name, domain, edge_number, value);
    end
  endfunction

  // Outputs are unknown before a reset has acted, which shows the run has four states
  int early_unknowns = 0;

  always @(posedge clk) begin
    if (cycle == 0) begin
      if ($isunknown(s_axis_tready) && $isunknown(desc_valid)) begin
        early_unknowns++;
      end else begin
        $error("s_axis_tready and desc_valid are known at clk edge 1: the run is not in four states");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_cycle == 0) begin
      if ($isunknown(reg_ack)) begin
        early_unknowns++;
      end else begin
        $error("reg_ack is known at reg_clk edge 1: the run is not in four states");
      end
    end
  end

  // Values are sampled at the rising edge, before the edge updates them
  always @(posedge clk) begin
    if (cycle + 1 >= RESET_QUIET_EDGE) begin
      clk_checked++;
      if ($isunknown(s_axis_tready)) begin
        unknown("s_axis_tready", "clk", cycle + 1, 96'(s_axis_tready));
      end
      if ($isunknown(desc_valid)) begin
        unknown("desc_valid", "clk", cycle + 1, 96'(desc_valid));
      end
      if (desc_valid === 1'b1 && $isunknown(desc_data)) begin
        unknown("desc_data", "clk", cycle + 1, desc_data);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_cycle + 1 >= RESET_QUIET_EDGE) begin
      reg_checked++;
      if ($isunknown(reg_ack)) begin
        unknown("reg_ack", "reg_clk", reg_cycle + 1, 96'(reg_ack));
      end
      if (reg_ack === 1'b1 && read_pending && $isunknown(reg_rdata)) begin
        unknown("reg_rdata", "reg_clk", reg_cycle + 1, 96'(reg_rdata));
      end
    end
  end

  // Resets at their minimum lengths, both from time 0
  bit core_out_of_reset = 1'b0;
  bit reg_out_of_reset = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (FIRST_BEAT_CYCLES) @(posedge clk);
    core_out_of_reset = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_out_of_reset = 1'b1;
  end

  // Register port
  int accesses = 0;
  int failures = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_value);
    int waited = 0;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    read_pending = !write;
    @(negedge reg_clk);
    reg_req = 1'b1;

    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);

    if (reg_ack !== 1'b1) begin
      failures++;
      $error("no acknowledge for address %0h at reg_clk edge %0d", address, reg_cycle);
    end
    read_value = reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    read_pending = 1'b0;
    accesses++;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      failures++;
      $error("register %0h reads %0h, expected %0h", address, value, expected);
    end
  endtask

  // Ingress
  int beats_taken = 0;

  task automatic send_packet(input logic [1:0] kind, input logic [15:0] tag, input int beats);
    for (int index = 0; index < beats; index++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = index == beats - 1;
      s_axis_tuser = {tag, kind};
      for (int word = 0; word < 8; word++) begin
        s_axis_tdata[32*word +: 32] = $urandom();
      end
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
      beats_taken++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // desc_ready runs in stretches: high, low, or a random level each cycle
  int descriptors = 0;
  int batches_ended = 0;

  initial begin
    int stretch;
    int pattern;
    forever begin
      stretch = $urandom_range(20, 400);
      pattern = $urandom_range(0, 2);
      repeat (stretch) begin
        @(negedge clk);
        desc_ready = pattern == 0 ? 1'b1 : pattern == 1 ? 1'b0 : 1'($urandom_range(0, 1));
      end
    end
  end

  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      descriptors <= descriptors + 1;
      if (desc_data[82] === 1'b1) begin
        batches_ended <= batches_ended + 1;
      end
    end
  end

  // Traffic
  localparam int BATCHES = 2;

  bit ingress_done = 1'b0;
  bit traffic_done = 1'b0;
  bit registers_done = 1'b0;
  logic [31:0] value;

  initial begin
    wait (core_out_of_reset && reg_out_of_reset);

    fork
      begin
        // A full descriptor table, a short centroid table and an unknown kind
        send_packet(KIND_DESCRIPTOR, 16'h0000, 512);
        send_packet(KIND_CENTROID, 16'h0000, 6);
        send_packet(KIND_UNKNOWN, 16'h0000, 3);

        // Two batches, with a short and a long one dropped between them
        send_packet(KIND_QUERY, 16'h0A1D, 32);
        send_packet(KIND_QUERY, 16'h0B2E, 7);
        send_packet(KIND_QUERY, 16'h0C3F, 33);
        send_packet(KIND_QUERY, 16'h0D40, 32);

        // A short table, held until both batches have ended
        send_packet(KIND_DESCRIPTOR, 16'h0000, 5);
        ingress_done = 1'b1;
      end
      begin
        expect_register(ADDRESS_ID, ID_VALUE);
        register_read(ADDRESS_CONFIG, value);
        register_read(ADDRESS_STATUS, value);
        register_write(ADDRESS_SCRATCH, 32'hA5C3_0F96);
        expect_register(ADDRESS_SCRATCH, 32'hA5C3_0F96);
        expect_register(ADDRESS_UNUSED, 32'd0);
        register_write(ADDRESS_UNUSED, 32'hFFFF_FFFF);

        // Status and counters until the traffic has ended
        while (!traffic_done) begin
          register_read(ADDRESS_STATUS, value);
          register_read(ADDRESS_DESCRIPTORS, value);
          register_read(ADDRESS_ERROR, value);
          repeat (50) @(posedge reg_clk);
        end
        registers_done = 1'b1;
      end
    join_none

    // A traffic that stalls is reported and cut off, so the run always ends
    repeat (TRAFFIC_TIMEOUT) begin
      @(posedge clk);
      if (ingress_done && batches_ended == BATCHES) begin
        break;
      end
    end
    if (!(ingress_done && batches_ended == BATCHES)) begin
      failures++;
      $error("traffic not done within %0d cycles: %0d beats taken, %0d batches ended", TRAFFIC_TIMEOUT,
             beats_taken, batches_ended);
    end
    traffic_done = 1'b1;
    wait (registers_done);
    disable fork;

    // Counters, errors, then CLEAR
    expect_register(ADDRESS_BATCHES_IN, 32'(BATCHES));
    expect_register(ADDRESS_BATCHES_OUT, 32'(BATCHES));
    expect_register(ADDRESS_DESCRIPTORS, 32'(descriptors));
    expect_register(ADDRESS_MALFORMED, 32'd5);
    register_read(ADDRESS_BATCH_CYCLES, value);
    expect_register(ADDRESS_ERROR, 32'd7);
    register_write(ADDRESS_ERROR, 32'd7);
    expect_register(ADDRESS_ERROR, 32'd0);
    register_write(ADDRESS_CLEAR, 32'd1);
    expect_register(ADDRESS_DESCRIPTORS, 32'd0);
    repeat (4) @(posedge clk);

    if (early_unknowns != 2) begin
      failures++;
    end

    if (unknowns == 0 && failures == 0) begin
      $display("FOUR-STATE PASS: %0d clk and %0d reg_clk edges checked, %0d beats, %0d batches, %0d descriptors, %0d register accesses",
               clk_checked, reg_checked, beats_taken, batches_ended, descriptors, accesses);
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
    end
    $finish;
  end

endmodule
