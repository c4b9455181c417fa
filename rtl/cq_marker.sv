// Sets a probe's query bit in the marking table by a read-modify-write of the 128-bit word that holds the
// masks of eight lists. A probe takes two cycles, the read and then the write, so each write lands before
// the next read and no forwarding is needed. A word whose flag is clear holds stale data, so its read data
// is replaced by zero.
module cq_marker
  import cq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    hold,
  input  logic                    available,
  input  logic [LIST_ID_BITS-1:0] list_id,
  input  logic [3:0]              query,
  input  logic                    batch_last,
  input  logic [255:0]            flags,
  input  logic [127:0]            read_data,
  output logic                    take,
  output logic                    table_enable,
  output logic                    table_write,
  output logic [7:0]              table_address,
  output logic [127:0]            table_write_data,
  output logic                    batch_marked
);

  logic writing;
  logic [7:0] word;
  logic [2:0] lane;
  logic [3:0] bit_query;
  logic word_flagged;
  logic word_last;
  logic [127:0] mark_bit;

  assign take = available & ~hold & ~writing;

  // Read cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
    end else begin
      writing <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word <= list_id[10:3];
      lane <= list_id[2:0];
      bit_query <= query;
      word_flagged <= flags[list_id[10:3]];
      word_last <= batch_last;
    end
  end

  // Write cycle
  for (genvar b = 0; b < 128; b++) begin : g_mark_bit
    assign mark_bit[b] = (lane == 3'(b / 16)) & (bit_query == 4'(b % 16));
  end

  assign table_enable = take | writing;
  assign table_write = writing;
  assign table_address = writing ? word : list_id[10:3];
  assign table_write_data = (read_data & {128{word_flagged}}) | mark_bit;
  assign batch_marked = writing & word_last;

endmodule
