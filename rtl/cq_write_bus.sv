// Write bus along the band, one register stage under each partition. Stage p
// drives partition p, so partition p sees a write p + 1 cycles after the
// ingress drives it. Centroid writes are decoded for their own partition one
// stage ahead, so every partition input comes straight from a register.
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

  // Centroid target carried to the later stages
  logic [PARTITIONS-2:0]      carry_centroid;
  logic [PARTITIONS-2:0][1:0] carry_partition;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_stage
    logic       in_centroid;
    logic [1:0] in_partition;
    logic       in_query;
    logic [10:0]  in_addr;
    logic [255:0] in_data;

    if (p == 0) begin : g_first
      assign in_centroid = bus_valid && bus_centroid;
      assign in_partition = bus_partition;
      assign in_query = bus_valid && !bus_centroid;
      assign in_addr = bus_addr;
      assign in_data = bus_data;
    end else begin : g_next
      assign in_centroid = carry_centroid[p-1];
      assign in_partition = carry_partition[p-1];
      assign in_query = wr_query[p-1];
      assign in_addr = wr_addr[p-1];
      assign in_data = wr_data[p-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_centroid[p] <= 1'b0;
        wr_query[p] <= 1'b0;
      end else begin
        wr_centroid[p] <= in_centroid && in_partition == 2'(p);
        wr_query[p] <= in_query;
      end
    end

    always_ff @(posedge clk) begin
      wr_addr[p] <= in_addr;
      wr_data[p] <= in_data;
    end

    if (p < PARTITIONS - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (rst) begin
          carry_centroid[p] <= 1'b0;
        end else begin
          carry_centroid[p] <= in_centroid;
        end
      end

      always_ff @(posedge clk) begin
        carry_partition[p] <= in_partition;
      end
    end
  end

endmodule
