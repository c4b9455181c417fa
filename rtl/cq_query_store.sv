// Keeps both halves of the query buffer in one 64x256 SRAM, row {half, query, part}, and fetches
// the operands of the next pass into one 512-bit register per row. A load reads the two parts of
// each of its queries in turn, and a query write on the same cycle takes the port, so that read is
// tried again on the next cycle. next_ready rises once the last part is in its register.
module cq_query_store
  import cq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              write_valid,
  input  logic [5:0]                        write_address,
  input  logic [255:0]                      write_data,
  input  logic                              load_request,
  input  logic                              load_half,
  input  logic [3:0]                        load_base,
  input  logic                              pass_accept,
  output logic                              next_ready,
  output logic [ROWS-1:0][DIMENSIONS*8-1:0] next_operand,
  output logic [3:0]                        next_query_base,
  output logic [ROWS-1:0]                   next_row_valid
);

  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

  logic                loading;
  logic                load_from_half;
  logic [3:0]          load_query;
  logic [ROW_BITS-1:0] load_row;
  logic                load_part;
  logic                read_now;
  logic                read_last;

  logic                fetch_valid;
  logic [ROW_BITS-1:0] fetch_row;
  logic                fetch_part;
  logic                fetch_last;

  logic                sram_enable;
  logic [5:0]          sram_address;
  logic [255:0]        sram_data;

  // Buffer port
  assign read_now = loading & !write_valid;
  assign read_last = (load_row == LAST_ROW) & load_part;
  assign sram_enable = write_valid | loading;
  assign sram_address = write_valid ? write_address : {load_from_half, load_query, load_part};

  cq_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_valid),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // Load sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
    end else if (load_request) begin
      loading <= 1'b1;
    end else if (read_now & read_last) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      load_from_half <= load_half;
      load_query <= load_base;
      load_row <= '0;
      load_part <= 1'b0;
    end else if (read_now) begin
      load_part <= !load_part;
      if (load_part) begin
        load_query <= load_query + 4'd1;
        load_row <= load_row + 1'b1;
      end
    end
  end

  // Rows past query 15 stay invalid
  always_ff @(posedge clk) begin
    if (load_request) begin
      next_query_base <= load_base;
      for (int r = 0; r < ROWS; r++) begin
        next_row_valid[r] <= ({1'b0, load_base} + 5'(r)) < 5'd16;
      end
    end
  end

  // Read data arrives the cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= load_row;
    fetch_part <= load_part;
    fetch_last <= read_last;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int p = 0; p < 2; p++) begin
        if (fetch_valid && fetch_row == ROW_BITS'(r) && fetch_part == 1'(p)) begin
          next_operand[r][256*p +: 256] <= sram_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_ready <= 1'b0;
    end else if (pass_accept | load_request) begin
      next_ready <= 1'b0;
    end else if (fetch_valid & fetch_last) begin
      next_ready <= 1'b1;
    end
  end

endmodule
