// Four-phase handshake of cq_register_port against a register file on the core side
module register_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst = 1'b1;
  logic reg_rst = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic access;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  always #0.4545 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  cq_register_port dut (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // Run settings
  int requests = 3000;
  longint unsigned seed = 64'd1;

  longint unsigned state;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'((state >> 16) % (64'(high) - 64'(low) + 1));
  endfunction

  // Core side: 256 words, read in the cycle of the access
  logic [31:0] memory [256];
  int accesses = 0;

  assign read_data = memory[access_addr];

  always @(posedge clk) begin
    if (!rst && access) begin
      accesses++;
      if (access_write) memory[access_addr] <= access_wdata;
    end
  end

  int errors = 0;
  int done = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 10) $display("request %0d: %s", done, message);
  endfunction

  // One access, with reg_req held for `hold` reg_clk cycles after reg_ack rises
  task automatic request(bit write, logic [7:0] address, logic [31:0] data, int hold);
    int accesses_before;
    int waited;
    logic [31:0] expected;

    expected = memory[address];
    accesses_before = accesses;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;

    waited = 0;
    while (!reg_ack && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      report("no reg_ack within 40 reg_clk cycles");
      reg_req = 1'b0;
      return;
    end

    // Fields may change once reg_ack is high
    reg_addr = 8'(draw(0, 255));
    reg_wdata = draw(0, 32'hffffffff);
    reg_write = draw(0, 1) == 1;
    for (int h = 0; h < hold; h++) begin
      if (!reg_ack) report($sformatf("reg_ack fell %0d reg_clk cycles after it rose, with reg_req still high", h));
      if (!write && reg_rdata !== expected) report($sformatf("reg_rdata 0x%08h, expected 0x%08h", reg_rdata, expected));
      @(negedge reg_clk);
    end
    if (!reg_ack) report($sformatf("reg_ack fell %0d reg_clk cycles after it rose, with reg_req still high", hold));
    if (!write && reg_rdata !== expected) report($sformatf("reg_rdata 0x%08h, expected 0x%08h", reg_rdata, expected));
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) report("reg_ack still high 40 reg_clk cycles after reg_req fell");

    // Let a repeated access show before counting
    repeat (4) @(negedge reg_clk);
    if (accesses != accesses_before + 1) report($sformatf("%0d core accesses for one request", accesses - accesses_before));
    if (write && memory[address] !== data) report($sformatf("word %0d holds 0x%08h after a write of 0x%08h", address,
                                                            memory[address], data));
    done++;
  endtask

  initial begin
    bit write;

    void'($value$plusargs("requests=%d", requests));
    void'($value$plusargs("seed=%d", seed));
    state = seed * 64'h9e3779b97f4a7c15 + 64'd1;
    for (int a = 0; a < 256; a++) memory[a] = draw(0, 32'hffffffff);

    repeat (50) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge reg_clk);
    reg_rst = 1'b0;
    repeat (4) @(negedge reg_clk);

    for (int r = 0; r < requests; r++) begin
      write = draw(0, 1) == 1;
      request(write, 8'(draw(0, 255)), draw(0, 32'hffffffff), draw(0, 3) == 0 ? draw(0, 2) : draw(3, 30));
      repeat (draw(0, 3)) @(negedge reg_clk);
    end

    repeat (20) @(negedge reg_clk);
    if (accesses != done) report($sformatf("%0d core accesses for %0d requests", accesses, done));
    if (done == 0) begin
      $display("REGISTER PORT FAIL: no request completed");
    end else if (errors > 0) begin
      $display("REGISTER PORT FAIL: %0d errors in %0d requests", errors, done);
    end else begin
      $display("REGISTER PORT PASS: %0d requests, each performed once and acknowledged until reg_req fell", done);
    end
    $finish;
  end

endmodule
