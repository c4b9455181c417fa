// Holds the partition's 2,048 centroid words in eight 256x128 SRAMs, word w in bank w[10:8] at
// row w[7:0]. Reads and writes share one registered request per cycle, and a write takes the port
// if both come at once. Each pair of banks has its own clock gate, enabled by the same request
// register, so during a pass only the pair being read is clocked. The word read leaves through a
// three-level bank select in the cycle after its read, straight into the array's operand register.
module cq_centroid_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [10:0]  write_address,
  input  logic [127:0] write_data,
  input  logic         read_next,
  input  logic [10:0]  read_word_next,
  input  logic [2:0]   read_bank,
  output logic [127:0] read_data
);

  logic [7:0]         bank_enable_next;
  logic [3:0]         group_enable_next;
  logic [7:0]         row_next;

  logic [7:0]         bank_enable;
  logic [3:0]         group_enable;
  logic               row_write;
  logic [7:0]         row;
  logic [127:0]       row_data;
  logic [2:0]         select_bank;

  logic [3:0]         group_clock;
  logic [7:0][127:0]  bank_data;
  logic [3:0][127:0]  pair_data;
  logic [1:0][127:0]  half_data;

  // Next request
  always_comb begin
    bank_enable_next = '0;
    if (write_valid) begin
      bank_enable_next[write_address[10:8]] = 1'b1;
    end else if (read_next) begin
      bank_enable_next[read_word_next[10:8]] = 1'b1;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable_next[g] = bank_enable_next[2*g] | bank_enable_next[2*g+1];
    end
  end

  assign row_next = write_valid ? write_address[7:0] : read_word_next[7:0];

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      group_enable <= '0;
      row_write <= 1'b0;
    end else begin
      bank_enable <= bank_enable_next;
      group_enable <= group_enable_next;
      row_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    row <= row_next;
    row_data <= write_data;
    select_bank <= read_bank;
  end

  // Bank pairs
  for (genvar g = 0; g < 4; g++) begin : g_group
    cq_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clock[g])
    );

    for (genvar b = 2 * g; b < 2 * g + 2; b++) begin : g_bank
      cq_sram_256x128 u_sram (
        .clk        (group_clock[g]),
        .enable     (bank_enable[b]),
        .write      (row_write),
        .address    (row),
        .write_data (row_data),
        .read_data  (bank_data[b])
      );
    end
  end

  // Bank select, first level in each pair's pin channel
  for (genvar p = 0; p < 4; p++) begin : g_pair_select
    assign pair_data[p] = select_bank[0] ? bank_data[2*p+1] : bank_data[2*p];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_select
    assign half_data[h] = select_bank[1] ? pair_data[2*h+1] : pair_data[2*h];
  end

  assign read_data = select_bank[2] ? half_data[1] : half_data[0];

endmodule
