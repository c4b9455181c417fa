// Holds the merge network's probes until the marker takes them, one probe at a time. An entry is one
// query's eight list ids, written in the cycle the merge network delivers them, and a pass delivers at
// most ROWS queries. The marker needs 16 cycles an entry and passes are at least 2,048 cycles apart, so
// ROWS entries never overflow.
module cq_probe_queue
  import cq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             probe_valid,
  input  logic [3:0]                       probe_query,
  input  logic                             probe_last,
  input  logic [TOPK*LIST_ID_BITS-1:0]     probe_ids,
  input  logic                             take,
  output logic                             available,
  output logic [LIST_ID_BITS-1:0]          list_id,
  output logic [3:0]                       query,
  output logic                             batch_last
);

  localparam int INDEX_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COUNT_BITS = $clog2(ROWS + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ROWS - 1);

  logic [ROWS-1:0][TOPK*LIST_ID_BITS-1:0] entry_ids;
  logic [ROWS-1:0][3:0] entry_query;
  logic [ROWS-1:0] entry_last;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [2:0] probe;
  logic entry_done;

  assign available = count != '0;
  assign entry_done = take & (probe == 3'd7);

  // Entries
  always_ff @(posedge clk) begin
    if (probe_valid) begin
      entry_ids[write_index] <= probe_ids;
      entry_query[write_index] <= probe_query;
      entry_last[write_index] <= probe_last;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      probe <= '0;
    end else begin
      if (probe_valid) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end

      if (entry_done) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end

      if (take) begin
        probe <= probe + 1'b1;
      end

      count <= count + COUNT_BITS'(probe_valid) - COUNT_BITS'(entry_done);
    end
  end

  // Head probe
  assign list_id = entry_ids[read_index][LIST_ID_BITS*probe +: LIST_ID_BITS];
  assign query = entry_query[read_index];
  assign batch_last = entry_last[read_index] & (probe == 3'd7);

endmodule
