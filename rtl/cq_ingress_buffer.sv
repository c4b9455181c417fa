// Skid buffer behind the ingress port register. Entry 0 is the head, which
// the decoder reads in place and may hold for several cycles. A push never
// finds the buffer full, because the ingress only raises s_axis_tready when
// every beat that can still arrive has an entry.
module cq_ingress_buffer #(
  parameter int WIDTH = 275,
  parameter int DEPTH = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count_next;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Entries shift towards the head on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shift_in;
    logic fill;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_in = pop && (COUNT_BITS'(i + 1) < count);
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    assign fill = push && (pop ? COUNT_BITS'(i + 1) == count : COUNT_BITS'(i) == count);

    always_ff @(posedge clk) begin
      if (shift_in) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end else if (fill) begin
        entry[i] <= push_data;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[0];

endmodule
