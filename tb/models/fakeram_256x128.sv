// Simulation model of the kit's macro. A write overwrites the word, where the
// kit's own model ORs it in, and a read without chip enable gives unknown data.
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // Power-up contents are random, as in silicon
  initial begin
    for (int index = 0; index <= 255; index++) begin
      memory[index] = 128'({$urandom(), $urandom(), $urandom(), $urandom()});
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
