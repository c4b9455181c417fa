module cq_compare_exchange #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] high,
  output logic [WIDTH-1:0] low
);

  logic first_wins;

  assign first_wins = first > second;
  assign high = first_wins ? first : second;
  assign low = first_wins ? second : first;

endmodule
