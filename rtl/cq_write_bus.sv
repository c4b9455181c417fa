// Write bus along the band in two register stages. Stage 0 drives partitions 0 and 1, and stage 1
// drives partitions 2 and 3 a cycle later. Centroid writes are decoded for their partition as they enter
// a stage, so every partition input comes straight from a register.
module cq_write_bus
  import cq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // From the ingress
  input  logic                         bus_valid,
  input  logic                         bus_centroid,
  input  logic [1:0]                   bus_partition,
  input  logic [10:0]                  bus_addr,
  input  logic [255:0]                 bus_data,

  // To the partitions
  output logic [PARTITIONS-1:0]        wr_centroid,
  output logic [PARTITIONS-1:0]        wr_query,
  output logic [PARTITIONS-1:0][10:0]  wr_addr,
  output logic [PARTITIONS-1:0][255:0] wr_data
);

  localparam int STAGES = 2;
  localparam int SERVED = PARTITIONS / STAGES;

  logic [STAGES-1:0]             stage_query;
  logic [STAGES-1:0][10:0]       stage_addr;
  logic [STAGES-1:0][255:0]      stage_data;
  logic [STAGES-1:0][SERVED-1:0] stage_centroid;

  // Centroid target carried to the next stage
  logic       carry_centroid;
  logic [1:0] carry_partition;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic         in_centroid;
    logic [1:0]   in_partition;
    logic         in_query;
    logic [10:0]  in_addr;
    logic [255:0] in_data;

    if (s == 0) begin : g_first
      assign in_centroid = bus_valid && bus_centroid;
      assign in_partition = bus_partition;
      assign in_query = bus_valid && !bus_centroid;
      assign in_addr = bus_addr;
      assign in_data = bus_data;
    end else begin : g_next
      assign in_centroid = carry_centroid;
      assign in_partition = carry_partition;
      assign in_query = stage_query[s-1];
      assign in_addr = stage_addr[s-1];
      assign in_data = stage_data[s-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_centroid[s] <= '0;
        stage_query[s] <= 1'b0;
      end else begin
        for (int i = 0; i < SERVED; i++) begin
          stage_centroid[s][i] <= in_centroid && in_partition == 2'(SERVED * s + i);
        end
        stage_query[s] <= in_query;
      end
    end

    always_ff @(posedge clk) begin
      stage_addr[s] <= in_addr;
      stage_data[s] <= in_data;
    end

    for (genvar i = 0; i < SERVED; i++) begin : g_partition
      assign wr_centroid[SERVED*s+i] = stage_centroid[s][i];
      assign wr_query[SERVED*s+i] = stage_query[s];
      assign wr_addr[SERVED*s+i] = stage_addr[s];
      assign wr_data[SERVED*s+i] = stage_data[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_centroid <= 1'b0;
    end else begin
      carry_centroid <= bus_valid && bus_centroid;
    end
  end

  always_ff @(posedge clk) begin
    carry_partition <= bus_partition;
  end

endmodule
