// ARAD-CQ top level: ingress, write bus, sequencer, four partitions, merge
// network, scheduler and the register port, with both reset synchronizers.
module arad_cq
  import cq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Ingress
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [17:0]  s_axis_tuser,

  // Descriptors
  output logic [95:0]  desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Core reset: synchronizer, then one register that drives every unit and
  // the partitions, which register it again at their pins
  logic rst_n_sync;
  logic rst;

  cq_sync u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // Register-port reset
  logic reg_rst_n_sync;
  logic reg_rst;

  cq_sync u_reg_reset_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  always_ff @(posedge reg_clk) begin
    reg_rst <= !reg_rst_n_sync;
  end

  // Ingress
  logic                       bus_valid;
  logic                       bus_centroid;
  logic [1:0]                 bus_partition;
  logic [10:0]                bus_addr;
  logic [255:0]               bus_data;
  logic                       table_write;
  logic [10:0]                table_addr;
  logic [DESCRIPTOR_BITS-1:0] table_data;
  logic                       batch_commit;
  logic [TAG_BITS-1:0]        batch_tag;
  logic                       batch_half;
  logic [1:0]                 halves_loaded;
  logic                       all_done;
  logic                       query_hold;
  logic                       error_short;
  logic                       error_long;
  logic                       error_unknown;
  logic                       table_waiting;

  cq_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .bus_valid     (bus_valid),
    .bus_centroid  (bus_centroid),
    .bus_partition (bus_partition),
    .bus_addr      (bus_addr),
    .bus_data      (bus_data),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .batch_commit  (batch_commit),
    .batch_tag     (batch_tag),
    .batch_half    (batch_half),
    .halves_loaded (halves_loaded),
    .all_done      (all_done),
    .query_hold    (query_hold),
    .error_short   (error_short),
    .error_long    (error_long),
    .error_unknown (error_unknown),
    .table_waiting (table_waiting)
  );

  // Write bus
  logic [PARTITIONS-1:0]        wr_centroid;
  logic [PARTITIONS-1:0]        wr_query;
  logic [PARTITIONS-1:0][10:0]  wr_addr;
  logic [PARTITIONS-1:0][255:0] wr_data;

  cq_write_bus u_write_bus (
    .clk           (clk),
    .rst           (rst),
    .bus_valid     (bus_valid),
    .bus_centroid  (bus_centroid),
    .bus_partition (bus_partition),
    .bus_addr      (bus_addr),
    .bus_data      (bus_data),
    .wr_centroid   (wr_centroid),
    .wr_query      (wr_query),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  // Sequencer
  logic [PARTITIONS-1:0]       next_ready;
  logic [PARTITIONS-1:0]       load_start;
  logic [PARTITIONS-1:0]       load_half;
  logic [PARTITIONS-1:0][3:0]  load_base;
  logic [PARTITIONS-1:0]       pass_start;
  logic [PARTITIONS-1:0]       pass_last;
  logic                        batch_start;
  logic [TAG_BITS-1:0]         batch_start_tag;
  logic [7:0]                  batch_start_number;
  logic                        walk_ended;
  logic                        batch_done;
  logic                        pass_running;
  logic                        walk_running;

  cq_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .batch_commit       (batch_commit),
    .batch_tag          (batch_tag),
    .batch_half         (batch_half),
    .halves_loaded      (halves_loaded),
    .all_done           (all_done),
    .next_ready         (next_ready),
    .load_start         (load_start),
    .load_half          (load_half),
    .load_base          (load_base),
    .pass_start         (pass_start),
    .pass_last          (pass_last),
    .batch_start        (batch_start),
    .batch_start_tag    (batch_start_tag),
    .batch_start_number (batch_start_number),
    .walk_ended         (walk_ended),
    .batch_done         (batch_done),
    .query_hold         (query_hold),
    .pass_running       (pass_running)
  );

  // Partitions, west to east
  logic [PARTITIONS-1:0]            list_valid;
  logic [PARTITIONS-1:0][3:0]       list_query;
  logic [PARTITIONS-1:0]            list_last;
  logic [PARTITIONS-1:0][LIST_BITS-1:0] list_data;

  cq_partition u_partition0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .wr_centroid (wr_centroid[0]),
    .wr_query    (wr_query[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data[0]),
    .load_start  (load_start[0]),
    .load_half   (load_half[0]),
    .load_base   (load_base[0]),
    .next_ready  (next_ready[0]),
    .pass_start  (pass_start[0]),
    .pass_last   (pass_last[0]),
    .list_valid  (list_valid[0]),
    .list_query  (list_query[0]),
    .list_last   (list_last[0]),
    .list_data   (list_data[0])
  );

  cq_partition u_partition1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .wr_centroid (wr_centroid[1]),
    .wr_query    (wr_query[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data[1]),
    .load_start  (load_start[1]),
    .load_half   (load_half[1]),
    .load_base   (load_base[1]),
    .next_ready  (next_ready[1]),
    .pass_start  (pass_start[1]),
    .pass_last   (pass_last[1]),
    .list_valid  (list_valid[1]),
    .list_query  (list_query[1]),
    .list_last   (list_last[1]),
    .list_data   (list_data[1])
  );

  cq_partition u_partition2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .wr_centroid (wr_centroid[2]),
    .wr_query    (wr_query[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data[2]),
    .load_start  (load_start[2]),
    .load_half   (load_half[2]),
    .load_base   (load_base[2]),
    .next_ready  (next_ready[2]),
    .pass_start  (pass_start[2]),
    .pass_last   (pass_last[2]),
    .list_valid  (list_valid[2]),
    .list_query  (list_query[2]),
    .list_last   (list_last[2]),
    .list_data   (list_data[2])
  );

  cq_partition u_partition3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .wr_centroid (wr_centroid[3]),
    .wr_query    (wr_query[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data[3]),
    .load_start  (load_start[3]),
    .load_half   (load_half[3]),
    .load_base   (load_base[3]),
    .next_ready  (next_ready[3]),
    .pass_start  (pass_start[3]),
    .pass_last   (pass_last[3]),
    .list_valid  (list_valid[3]),
    .list_query  (list_query[3]),
    .list_last   (list_last[3]),
    .list_data   (list_data[3])
  );

  // The reg_clk chain is stitched in the layout
  assign scan_out[16] = 1'b0;

  // Merge network
  logic        probe_valid;
  logic [3:0]  probe_query;
  logic        probe_last;
  logic [87:0] probe_ids;

  cq_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .list_valid  (list_valid),
    .list_query  (list_query),
    .list_last   (list_last),
    .list_data   (list_data),
    .probe_valid (probe_valid),
    .probe_query (probe_query),
    .probe_last  (probe_last),
    .probe_ids   (probe_ids)
  );

  // Scheduler
  cq_scheduler u_scheduler (
    .clk          (clk),
    .rst          (rst),
    .probe_valid  (probe_valid),
    .probe_query  (probe_query),
    .probe_last   (probe_last),
    .probe_ids    (probe_ids),
    .batch_start  (batch_start),
    .batch_tag    (batch_start_tag),
    .batch_number (batch_start_number),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_data   (table_data),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .walk_ended   (walk_ended),
    .batch_done   (batch_done),
    .walk_running (walk_running)
  );

  // Register port and registers
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  cq_register_port u_register_port (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  cq_registers u_registers (
    .clk           (clk),
    .rst           (rst),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .read_data     (read_data),
    .batch_commit  (batch_commit),
    .error_short   (error_short),
    .error_long    (error_long),
    .error_unknown (error_unknown),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_last     (desc_data[82]),
    .table_waiting (table_waiting),
    .pass_running  (pass_running),
    .walk_running  (walk_running),
    .halves_loaded (halves_loaded)
  );

endmodule
