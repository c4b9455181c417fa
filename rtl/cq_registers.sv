// Register map, counters and error bits on clk. An access comes from the
// register port as a one-cycle strobe with its address and write data, and
// the read data of the addressed register is returned in the same cycle.
// Descriptor-port events are registered once before they are counted.
module cq_registers
  import cq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Access from the register port
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,

  // Events
  input  logic        batch_commit,
  input  logic        error_short,
  input  logic        error_long,
  input  logic        error_unknown,
  input  logic        desc_valid,
  input  logic        desc_ready,
  input  logic        desc_last,

  // Status
  input  logic        table_waiting,
  input  logic        pass_running,
  input  logic        walk_running,
  input  logic [1:0]  halves_loaded
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_BATCHES_IN = 8'h04;
  localparam logic [7:0] ADDR_BATCHES_OUT = 8'h05;
  localparam logic [7:0] ADDR_DESCRIPTORS = 8'h06;
  localparam logic [7:0] ADDR_MALFORMED = 8'h07;
  localparam logic [7:0] ADDR_BATCH_CYCLES = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH = 8'h09;
  localparam logic [7:0] ADDR_CLEAR = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4351_0001;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(PASSES), 4'(PARTITIONS), 4'(ROWS)};

  // Descriptor-port events
  logic taken;
  logic taken_last;
  logic desc_stalled;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      taken_last <= 1'b0;
      desc_stalled <= 1'b0;
    end else begin
      taken <= desc_valid && desc_ready;
      taken_last <= desc_valid && desc_ready && desc_last;
      desc_stalled <= desc_valid && !desc_ready;
    end
  end

  // Writes
  logic write_error;
  logic write_scratch;
  logic clear;

  assign write_error = access && access_write && access_addr == ADDR_ERROR;
  assign write_scratch = access && access_write && access_addr == ADDR_SCRATCH;
  assign clear = access && access_write && access_addr == ADDR_CLEAR && access_wdata[0];

  // Error bits, write 1 to clear; a new error wins over the clear
  logic [2:0] error;
  logic [2:0] error_event;

  assign error_event = {error_unknown, error_long, error_short};

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else if (write_error) begin
      error <= (error & ~access_wdata[2:0]) | error_event;
    end else begin
      error <= error | error_event;
    end
  end

  // Event counters; CLEAR wins over an event in the same cycle
  logic [31:0] batches_in;
  logic [31:0] batches_out;
  logic [31:0] descriptors;
  logic [31:0] malformed;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      batches_in <= '0;
      batches_out <= '0;
      descriptors <= '0;
      malformed <= '0;
    end else begin
      if (batch_commit) begin
        batches_in <= batches_in + 32'd1;
      end
      if (taken_last) begin
        batches_out <= batches_out + 32'd1;
      end
      if (taken) begin
        descriptors <= descriptors + 32'd1;
      end
      if (error_event != '0) begin
        malformed <= malformed + 32'd1;
      end
    end
  end

  // Cycles between the last descriptors of the two most recent batches
  logic [31:0] since_last;
  logic        seen_last;
  logic [31:0] batch_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_last <= '0;
      seen_last <= 1'b0;
    end else if (taken_last) begin
      since_last <= 32'd1;
      seen_last <= 1'b1;
    end else if (since_last != '1) begin
      since_last <= since_last + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      batch_cycles <= '0;
    end else if (taken_last && seen_last) begin
      batch_cycles <= since_last;
    end
  end

  // Scratch
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= access_wdata;
    end
  end

  // Read data
  logic [31:0] status;

  assign status = {26'd0, desc_stalled, halves_loaded, walk_running, pass_running, table_waiting};

  always_comb begin
    case (access_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_CONFIG:       read_data = CONFIG_VALUE;
      ADDR_STATUS:       read_data = status;
      ADDR_ERROR:        read_data = {29'd0, error};
      ADDR_BATCHES_IN:   read_data = batches_in;
      ADDR_BATCHES_OUT:  read_data = batches_out;
      ADDR_DESCRIPTORS:  read_data = descriptors;
      ADDR_MALFORMED:    read_data = malformed;
      ADDR_BATCH_CYCLES: read_data = batch_cycles;
      ADDR_SCRATCH:      read_data = scratch;
      default:           read_data = '0;
    endcase
  end

endmodule
