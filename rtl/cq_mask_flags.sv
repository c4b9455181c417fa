// One flag for each word of the marking table and of the walking table. The marker sets a flag when it
// writes the word, and the walker clears a group of 16 when it takes them. The tables hold random data
// after power-up, reset and scan, so only a flagged word's contents are used. At a swap the walking flags
// are all clear, so the marking flags move over to the walking side and the new marking table starts
// empty.
module cq_mask_flags (
  input  logic         clk,
  input  logic         rst,
  input  logic         swap,
  input  logic         flag_set,
  input  logic [7:0]   flag_word,
  input  logic         group_clear,
  input  logic [3:0]   group,
  output logic [255:0] marking_flags,
  output logic [255:0] walking_flags
);

  logic [255:0] set_bits;
  logic [255:0] clear_bits;

  for (genvar w = 0; w < 256; w++) begin : g_word
    assign set_bits[w] = flag_set & (flag_word == 8'(w));
    assign clear_bits[w] = group_clear & (group == 4'(w / 16));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marking_flags <= '0;
      walking_flags <= '0;
    end else begin
      marking_flags <= (marking_flags | set_bits) & ~{256{swap}};
      walking_flags <= (walking_flags & ~clear_bits) | (marking_flags & {256{swap}});
    end
  end

endmodule
