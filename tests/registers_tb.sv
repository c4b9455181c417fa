// Register map and event counters of cq_registers at its ports
module registers_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_BATCHES_IN = 8'h04;
  localparam logic [7:0] ADDR_BATCHES_OUT = 8'h05;
  localparam logic [7:0] ADDR_DESCRIPTORS = 8'h06;
  localparam logic [7:0] ADDR_MALFORMED = 8'h07;
  localparam logic [7:0] ADDR_CLEAR = 8'h0A;

  localparam int COUNTERS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic access = 1'b0;
  logic access_write = 1'b0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] read_data;
  logic batch_commit = 1'b0;
  logic error_short = 1'b0;
  logic error_long = 1'b0;
  logic error_unknown = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready = 1'b0;
  logic desc_last = 1'b0;

  always #0.5 clk = ~clk;

  cq_registers dut (
    .clk           (clk),
    .rst           (rst),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .read_data     (read_data),
    .batch_commit  (batch_commit),
    .error_short   (error_short),
    .error_long    (error_long),
    .error_unknown (error_unknown),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_last     (desc_last),
    .table_waiting (1'b0),
    .pass_running  (1'b0),
    .walk_running  (1'b0),
    .halves_loaded (2'b00)
  );

  // Run settings
  int events = 4300000;
  longint unsigned seed = 64'd1;

  longint unsigned state;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'((state >> 16) % (64'(high) - 64'(low) + 1));
  endfunction

  // Expected counts, in register order from BATCHES_IN
  logic [31:0] expected [COUNTERS];
  string names [COUNTERS] = '{"BATCHES_IN", "BATCHES_OUT", "DESCRIPTORS", "MALFORMED"};
  int errors = 0;
  int reads = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 10) $display("%s", message);
  endfunction

  // Reads are combinational on the address
  task automatic check_read(logic [7:0] address, logic [31:0] value, string name);
    @(negedge clk);
    access = 1'b1;
    access_write = 1'b0;
    access_addr = address;
    #0.1;
    reads++;
    if (read_data !== value) begin
      report($sformatf("%s reads 0x%08h, expected 0x%08h", name, read_data, value));
    end
    @(negedge clk);
    access = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    @(negedge clk);
    access = 1'b1;
    access_write = 1'b1;
    access_addr = address;
    access_wdata = value;
    @(negedge clk);
    access = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic check_counters(string when);
    // Events are registered once before they count, so let them settle
    repeat (3) @(negedge clk);
    for (int c = 0; c < COUNTERS; c++) begin
      check_read(ADDR_BATCHES_IN + 8'(c), expected[c], $sformatf("%s %s", names[c], when));
    end
  endtask

  // One cycle of events, each drawn on its own
  task automatic drive_events(int percent);
    bit taken;
    @(negedge clk);
    batch_commit = draw(1, 100) <= percent;
    error_short = draw(1, 100) <= percent / 3;
    error_long = draw(1, 100) <= percent / 3;
    error_unknown = draw(1, 100) <= percent / 3;
    desc_valid = draw(1, 100) <= percent;
    desc_ready = draw(1, 100) <= 90;
    desc_last = draw(1, 100) <= percent;
    taken = desc_valid && desc_ready;
    if (batch_commit) expected[0]++;
    if (taken && desc_last) expected[1]++;
    if (taken) expected[2]++;
    if (error_short || error_long || error_unknown) expected[3]++;
  endtask

  task automatic quiet();
    @(negedge clk);
    batch_commit = 1'b0;
    error_short = 1'b0;
    error_long = 1'b0;
    error_unknown = 1'b0;
    desc_valid = 1'b0;
    desc_ready = 1'b0;
    desc_last = 1'b0;
  endtask

  // Preset a counter inside the design. This is white-box: a count of 2^32 events takes too long
  // to reach from the ports, so the value is forced for one cycle and then left to the counter.
  task automatic preset(int c, logic [31:0] value);
    @(negedge clk);
    case (c)
      0: force dut.batches_in = value;
      1: force dut.batches_out = value;
      2: force dut.descriptors = value;
      default: force dut.malformed = value;
    endcase
    @(negedge clk);
    case (c)
      0: release dut.batches_in;
      1: release dut.batches_out;
      2: release dut.descriptors;
      default: release dut.malformed;
    endcase
    expected[c] = value;
  endtask

  // One event of a single counter
  task automatic single_event(int c);
    @(negedge clk);
    case (c)
      0: batch_commit = 1'b1;
      1: {desc_valid, desc_ready, desc_last} = 3'b111;
      2: {desc_valid, desc_ready} = 2'b11;
      default: error_long = 1'b1;
    endcase
    expected[c]++;
    if (c == 1) expected[2]++;
    quiet();
  endtask

  initial begin
    int burst;
    logic [31:0] start;
    logic [31:0] counted;

    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("seed=%d", seed));
    state = seed * 64'h9e3779b97f4a7c15 + 64'd1;
    for (int c = 0; c < COUNTERS; c++) expected[c] = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Reset values
    check_read(ADDR_ID, 32'h4351_0001, "ID");
    check_read(ADDR_CONFIG, {16'd0, 8'(PASSES), 4'(PARTITIONS), 4'(ROWS)}, "CONFIG");
    check_counters("after reset");

    // Counting from the ports, in bursts of dense events past bit 22 of BATCHES_OUT
    while (expected[1] < 32'(events)) begin
      burst = draw(1, 200000);
      for (int b = 0; b < burst; b++) drive_events(draw(50, 100));
      quiet();
      check_counters($sformatf("after %0d batches out", expected[1]));
    end
    counted = expected[1];
    check_read(ADDR_ERROR, 32'h7, "ERROR after malformed packets");
    write_register(ADDR_ERROR, 32'h5);
    check_read(ADDR_ERROR, 32'h2, "ERROR after writing 0x5");

    // CLEAR zeroes every counter
    write_register(ADDR_CLEAR, 32'h1);
    for (int c = 0; c < COUNTERS; c++) expected[c] = '0;
    check_counters("after CLEAR");

    // Carry into every bit and the wrap, from a preset count just below each power of two
    for (int c = 0; c < COUNTERS; c++) begin
      for (int k = 1; k <= 32; k++) begin
        start = 32'((64'd1 << k) - 64'd2);
        preset(c, start);
        quiet();
        for (int e = 0; e < 3; e++) single_event(c);
        check_counters($sformatf("after 3 %s events from 0x%08h", names[c], start));
      end
    end

    if (reads == 0) begin
      $display("REGISTERS FAIL: nothing read");
    end else if (errors > 0) begin
      $display("REGISTERS FAIL: %0d errors in %0d reads", errors, reads);
    end else begin
      $display("REGISTERS PASS: %0d reads, %0d batches counted out from reset", reads, counted);
    end
    $finish;
  end

endmodule
