// One hardened partition: 512 centroids, its copy of the query buffer, the dot-product array and
// one top-8 list per query row. Every input is registered on arrival and every output leaves from a
// register. The scan chains are stitched in the layout, so scan_out is tied low here.
module cq_partition
  import cq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic                 wr_centroid,
  input  logic                 wr_query,
  input  logic [10:0]          wr_addr,
  input  logic [255:0]         wr_data,
  input  logic                 load_start,
  input  logic                 load_half,
  input  logic [3:0]           load_base,
  output logic                 next_ready,
  input  logic                 pass_start,
  input  logic                 pass_last,
  output logic                 list_valid,
  output logic [3:0]           list_query,
  output logic                 list_last,
  output logic [LIST_BITS-1:0] list_data
);

  localparam int EXACT_SCORE_BITS = 16 + $clog2(DIMENSIONS);

  logic                                  reset;
  logic                                  centroid_write;
  logic                                  query_write;
  logic [10:0]                           write_address;
  logic [255:0]                          write_data;
  logic                                  load_request;
  logic                                  load_request_half;
  logic [3:0]                            load_request_base;
  logic                                  pass_request;
  logic                                  pass_request_last;

  logic                                  pass_accept;
  logic                                  read_next;
  logic [10:0]                           read_word_next;
  logic                                  word_valid;
  logic [2:0]                            word_bank;
  logic [1:0]                            word_group;
  logic                                  first_word;
  logic [3:0]                            list_query_base;
  logic [ROWS-1:0]                       list_row_valid;
  logic                                  list_pass_last;

  logic [ROWS-1:0][DIMENSIONS*8-1:0]     next_operand;
  logic [3:0]                            next_query_base;
  logic [ROWS-1:0]                       next_row_valid;
  logic [127:0]                          centroid_word;
  logic                                  score_valid;
  logic [ROWS-1:0][EXACT_SCORE_BITS-1:0] score;

  // Input registers
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      centroid_write <= 1'b0;
      query_write <= 1'b0;
      load_request <= 1'b0;
      pass_request <= 1'b0;
    end else begin
      centroid_write <= wr_centroid;
      query_write <= wr_query;
      load_request <= load_start;
      pass_request <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= wr_addr;
    write_data <= wr_data;
    load_request_half <= load_half;
    load_request_base <= load_base;
    pass_request_last <= pass_last;
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  cq_partition_control u_control (
    .clk               (clk),
    .reset             (reset),
    .pass_request      (pass_request),
    .pass_request_last (pass_request_last),
    .next_query_base   (next_query_base),
    .next_row_valid    (next_row_valid),
    .pass_accept       (pass_accept),
    .read_next         (read_next),
    .read_word_next    (read_word_next),
    .word_valid        (word_valid),
    .word_bank         (word_bank),
    .word_group        (word_group),
    .first_word        (first_word),
    .list_query_base   (list_query_base),
    .list_row_valid    (list_row_valid),
    .list_pass_last    (list_pass_last)
  );

  cq_centroid_store u_centroid_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (centroid_write),
    .write_address  (write_address),
    .write_data     (write_data[127:0]),
    .read_next      (read_next),
    .read_word_next (read_word_next),
    .read_bank      (word_bank),
    .read_data      (centroid_word)
  );

  cq_query_store u_query_store (
    .clk             (clk),
    .reset           (reset),
    .write_valid     (query_write),
    .write_address   (write_address[5:0]),
    .write_data      (write_data),
    .load_request    (load_request),
    .load_half       (load_request_half),
    .load_base       (load_request_base),
    .pass_accept     (pass_accept),
    .next_ready      (next_ready),
    .next_operand    (next_operand),
    .next_query_base (next_query_base),
    .next_row_valid  (next_row_valid)
  );

  cq_dot_array u_dot_array (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_group    (word_group),
    .first_word    (first_word),
    .centroid_word (centroid_word),
    .next_operand  (next_operand),
    .score_valid   (score_valid),
    .score         (score)
  );

  cq_topk u_topk (
    .clk             (clk),
    .reset           (reset),
    .score_valid     (score_valid),
    .score           (score),
    .list_query_base (list_query_base),
    .list_row_valid  (list_row_valid),
    .list_pass_last  (list_pass_last),
    .list_valid      (list_valid),
    .list_query      (list_query),
    .list_last       (list_last),
    .list_data       (list_data)
  );

endmodule
