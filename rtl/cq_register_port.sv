// Register port between reg_clk and clk. The reg_clk front end registers the
// port, holds the access in its own registers and raises a crossing request.
// The core performs the access once when the synchronized request rises and
// answers with an acknowledge level, holding the read data under it. The
// front end drops its request as soon as the acknowledge arrives and keeps
// reg_ack high itself until reg_req falls, so a core reset after that point
// cannot perform the access again.
module cq_register_port (
  // Front end
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  // Front end, reg_clk
  logic        request_in;
  logic        write_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        cross_request;
  logic        ack_seen;
  logic        core_ready_seen;
  logic        front_idle;
  logic        accept;

  logic        core_ack;
  logic        core_ready;
  logic [31:0] core_rdata;

  assign front_idle = !cross_request && !reg_ack;
  assign accept = front_idle && request_in && !ack_seen && core_ready_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // The access fields are the port registers themselves. They load only
  // while the front end is idle and out of reset, so they stay stable for as
  // long as the core can still see the request, also across reg_rst.
  always_ff @(posedge reg_clk) begin
    if (front_idle && !reg_rst) begin
      write_held <= reg_write;
      addr_held <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (accept) begin
      cross_request <= 1'b1;
    end else if (cross_request && ack_seen) begin
      cross_request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !request_in) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (cross_request && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // These two synchronizers keep running through reg_rst, so the front end
  // leaves its reset knowing whether the core still holds an acknowledge.
  cq_sync u_ack_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (ack_seen)
  );

  cq_sync u_ready_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // Core side, clk
  logic request_seen;

  cq_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_request),
    .q   (request_seen)
  );

  assign access = request_seen && !core_ack;
  assign access_write = write_held;
  assign access_addr = addr_held;
  assign access_wdata = wdata_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ack <= request_seen;
      core_ready <= 1'b1;
    end
  end

  // Read data is held under the acknowledge. It has no reset, so a core
  // reset while the acknowledge crosses cannot change it under the sample.
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_data;
    end
  end

endmodule
