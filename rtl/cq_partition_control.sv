// Streams the 2,048 centroid words of a pass, one a cycle, and keeps the attributes of two passes:
// the one streaming and the one whose lists leave next. A pass starts when its request arrives
// while the counter is idle or on its last word, so passes can run back to back. The attributes
// move on at the last word, because the next pass may start before the previous lists are out.
module cq_partition_control
  import cq_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            pass_request,
  input  logic            pass_request_last,
  input  logic [3:0]      next_query_base,
  input  logic [ROWS-1:0] next_row_valid,
  output logic            pass_accept,
  output logic            read_next,
  output logic [10:0]     read_word_next,
  output logic            word_valid,
  output logic [2:0]      word_bank,
  output logic [1:0]      word_group,
  output logic            first_word,
  output logic [3:0]      list_query_base,
  output logic [ROWS-1:0] list_row_valid,
  output logic            list_pass_last
);

  logic [10:0]     word;
  logic            last_word;
  logic [3:0]      pass_query_base;
  logic [ROWS-1:0] pass_row_valid;
  logic            pass_is_last;

  // Word counter
  assign last_word = word_valid & (&word);
  assign pass_accept = pass_request & (!word_valid | last_word);
  assign read_next = pass_accept | (word_valid & !last_word);
  assign read_word_next = word_valid ? word + 11'd1 : 11'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      first_word <= 1'b0;
    end else begin
      word_valid <= read_next;
      first_word <= pass_accept;
    end
  end

  // An idle counter rests at zero, and a full pass wraps it back there
  always_ff @(posedge clk) begin
    word <= read_word_next;
  end

  assign word_bank = word[10:8];
  assign word_group = word[1:0];

  // Attributes of the streaming pass
  always_ff @(posedge clk) begin
    if (pass_accept) begin
      pass_query_base <= next_query_base;
      pass_row_valid <= next_row_valid;
      pass_is_last <= pass_request_last;
    end
  end

  // Attributes of the pass whose lists leave next
  always_ff @(posedge clk) begin
    if (last_word) begin
      list_query_base <= pass_query_base;
      list_row_valid <= pass_row_valid;
      list_pass_last <= pass_is_last;
    end
  end

endmodule
