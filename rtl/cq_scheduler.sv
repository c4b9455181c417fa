// Marks each batch's probes in one of two mask tables and walks the other table to emit one descriptor
// per probed list. The tables swap when the marking of batch k is complete and the walk of batch k-1 has
// ended, and the walk of batch k then starts. The sequencer's rule for starting a batch keeps the probes
// of batch k+1 from arriving before that swap. Descriptor table writes from the ingress come only while
// no walk reads the table.
module cq_scheduler
  import cq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            probe_valid,
  input  logic [3:0]                      probe_query,
  input  logic                            probe_last,
  input  logic [TOPK*LIST_ID_BITS-1:0]    probe_ids,
  input  logic                            table_write,
  input  logic [LIST_ID_BITS-1:0]         table_addr,
  input  logic [DESCRIPTOR_BITS-1:0]      table_data,
  input  logic                            batch_start,
  input  logic [TAG_BITS-1:0]             batch_tag,
  input  logic [7:0]                      batch_number,
  output logic [95:0]                     desc_data,
  output logic                            desc_valid,
  input  logic                            desc_ready,
  output logic                            walk_ended,
  output logic                            batch_done,
  output logic                            walk_running
);

  localparam int BATCH_BITS = TAG_BITS + 8;

  logic available;
  logic [LIST_ID_BITS-1:0] probe_list;
  logic [3:0] probe_bit;
  logic probe_batch_last;
  logic take;
  logic mark_enable;
  logic mark_write;
  logic [7:0] mark_address;
  logic [127:0] mark_write_data;
  logic batch_marked;
  logic mark_select;
  logic marking_done;
  logic swap;
  logic [255:0] marking_flags;
  logic [255:0] walking_flags;
  logic [1:0] table_enable;
  logic [1:0] table_write_enable;
  logic [1:0][7:0] table_address;
  logic [1:0][127:0] table_read_data;
  logic [127:0] marking_read_data;
  logic [127:0] walking_read_data;
  logic group_clear;
  logic [3:0] group;
  logic walk_enable;
  logic [7:0] walk_address;
  logic descriptor_read;
  logic [LIST_ID_BITS-1:0] descriptor_address;
  logic walk_last;
  logic entry_valid;
  logic [LIST_ID_BITS-1:0] entry_list_id;
  logic [15:0] entry_mask;
  logic entry_last;
  logic [TAG_BITS-1:0] entry_tag;
  logic [7:0] entry_number;
  logic [4:0] query_count;
  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic room;
  logic [1:0] batch_filled;
  logic [1:0][BATCH_BITS-1:0] batches;
  logic batch_remains;

  // Probe queue
  cq_probe_queue u_probe_queue (
    .clk         (clk),
    .rst         (rst),
    .probe_valid (probe_valid),
    .probe_query (probe_query),
    .probe_last  (probe_last),
    .probe_ids   (probe_ids),
    .take        (take),
    .available   (available),
    .list_id     (probe_list),
    .query       (probe_bit),
    .batch_last  (probe_batch_last)
  );

  // Marker
  cq_marker u_marker (
    .clk              (clk),
    .rst              (rst),
    .hold             (marking_done),
    .available        (available),
    .list_id          (probe_list),
    .query            (probe_bit),
    .batch_last       (probe_batch_last),
    .flags            (marking_flags),
    .read_data        (marking_read_data),
    .take             (take),
    .table_enable     (mark_enable),
    .table_write      (mark_write),
    .table_address    (mark_address),
    .table_write_data (mark_write_data),
    .batch_marked     (batch_marked)
  );

  // Word flags of both tables
  cq_mask_flags u_mask_flags (
    .clk           (clk),
    .rst           (rst),
    .swap          (swap),
    .flag_set      (mark_write),
    .flag_word     (mark_address),
    .group_clear   (group_clear),
    .group         (group),
    .marking_flags (marking_flags),
    .walking_flags (walking_flags)
  );

  // Table swap
  assign swap = marking_done & ~walk_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_select <= 1'b0;
      marking_done <= 1'b0;
      walk_running <= 1'b0;
      walk_ended <= 1'b0;
    end else begin
      walk_ended <= walk_last;

      if (swap) begin
        mark_select <= ~mark_select;
      end

      if (batch_marked) begin
        marking_done <= 1'b1;
      end else if (swap) begin
        marking_done <= 1'b0;
      end

      if (swap) begin
        walk_running <= 1'b1;
      end else if (walk_last) begin
        walk_running <= 1'b0;
      end
    end
  end

  // Mask tables
  for (genvar t = 0; t < 2; t++) begin : g_mask_table
    assign table_enable[t] = (mark_select == 1'(t)) ? mark_enable : walk_enable;
    assign table_write_enable[t] = (mark_select == 1'(t)) & mark_write;
    assign table_address[t] = (mark_select == 1'(t)) ? mark_address : walk_address;

    cq_sram_256x128 u_mask_table (
      .clk        (clk),
      .enable     (table_enable[t]),
      .write      (table_write_enable[t]),
      .address    (table_address[t]),
      .write_data (mark_write_data),
      .read_data  (table_read_data[t])
    );
  end

  assign marking_read_data = mark_select ? table_read_data[1] : table_read_data[0];
  assign walking_read_data = mark_select ? table_read_data[0] : table_read_data[1];

  // Batch tags and numbers, from the first pass to the end of the walk
  assign batch_remains = walk_last ? batch_filled[1] : batch_filled[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_filled <= '0;
    end else begin
      batch_filled[0] <= batch_remains | batch_start;
      batch_filled[1] <= (batch_filled[1] & ~walk_last) | (batch_remains & batch_start);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_last && batch_filled[1]) begin
      batches[0] <= batches[1];
    end

    if (batch_start && !batch_remains) begin
      batches[0] <= {batch_tag, batch_number};
    end

    if (batch_start && batch_remains) begin
      batches[1] <= {batch_tag, batch_number};
    end
  end

  // Walker
  cq_walker u_walker (
    .clk                (clk),
    .rst                (rst),
    .walk_running       (walk_running),
    .flags              (walking_flags),
    .read_data          (walking_read_data),
    .batch_tag          (batches[0][BATCH_BITS-1:8]),
    .batch_number       (batches[0][7:0]),
    .room               (room),
    .group_clear        (group_clear),
    .group              (group),
    .table_enable       (walk_enable),
    .table_address      (walk_address),
    .descriptor_read    (descriptor_read),
    .descriptor_address (descriptor_address),
    .walk_last          (walk_last),
    .entry_valid        (entry_valid),
    .entry_list_id      (entry_list_id),
    .entry_mask         (entry_mask),
    .entry_last         (entry_last),
    .entry_tag          (entry_tag),
    .entry_number       (entry_number)
  );

  // Descriptor table, written from the ingress's table register
  cq_sram_2048x39 u_descriptor_table (
    .clk        (clk),
    .enable     (table_write | descriptor_read),
    .write      (table_write),
    .address    (table_write ? table_addr : descriptor_address),
    .write_data (table_data),
    .read_data  (descriptor)
  );

  // Query count
  always_comb begin
    query_count = '0;
    for (int q = 0; q < 16; q++) begin
      query_count = query_count + 5'(entry_mask[q]);
    end
  end

  // Output buffer
  cq_descriptor_buffer u_output (
    .clk        (clk),
    .rst        (rst),
    .push       (entry_valid),
    .push_data  ({entry_number, query_count, entry_last, entry_tag, entry_mask, entry_list_id, descriptor}),
    .room       (room),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .batch_done (batch_done)
  );

endmodule
