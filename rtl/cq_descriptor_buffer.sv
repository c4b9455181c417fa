// Three-entry queue in front of the descriptor port. Entry 0 drives desc_data and desc_valid from its
// registers, and a descriptor stays there, unchanged, until it is taken. The walker starts a descriptor
// read only with room high, which counts the read already in flight, so desc_ready reaches nothing but
// this queue's registers.
module cq_descriptor_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [95:0] push_data,
  output logic        room,
  output logic [95:0] desc_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        batch_done
);

  logic [2:0] filled;
  logic [95:0] entry0;
  logic [95:0] entry1;
  logic [95:0] entry2;
  logic pop;
  logic [2:0] remaining;
  logic [2:0] target;

  assign pop = filled[0] & desc_ready;
  assign remaining = pop ? {1'b0, filled[2:1]} : filled;
  assign target = ~remaining & {remaining[1:0], 1'b1};
  assign room = ~(filled[2] | (filled[1] & push));

  // Entries fill from entry 0 upwards
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      filled <= remaining | (target & {3{push}});
    end
  end

  always_ff @(posedge clk) begin
    if (push && target[1]) begin
      entry1 <= push_data;
    end else if (pop && filled[2]) begin
      entry1 <= entry2;
    end

    if (push && target[2]) begin
      entry2 <= push_data;
    end
  end

  // Entry 0 is reset so that the port never shows unknown data
  always_ff @(posedge clk) begin
    if (rst) begin
      entry0 <= '0;
    end else if (push && target[0]) begin
      entry0 <= push_data;
    end else if (pop && filled[1]) begin
      entry0 <= entry1;
    end
  end

  assign desc_data = entry0;
  assign desc_valid = filled[0];

  // Last descriptor of a batch taken
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= pop & entry0[82];
    end
  end

endmodule
