// We walk the flagged words of the walking table in ascending order and start one descriptor read for
// each nonzero 16-bit lane, lowest lane first. The flags are taken into a group register 16 at a time,
// which clears them in the table and splits the find-first over 256 flags into two pipeline stages. The
// SRAMs don't hold their read data, so a table read starts only when the two-entry word queue will have
// room for it, and a descriptor read only when the output buffer will.
module cq_walker
  import cq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       walk_running,
  input  logic [255:0]               flags,
  input  logic [127:0]               read_data,
  input  logic [TAG_BITS-1:0]        batch_tag,
  input  logic [7:0]                 batch_number,
  input  logic                       room,
  output logic                       group_clear,
  output logic [3:0]                 group,
  output logic                       table_enable,
  output logic [7:0]                 table_address,
  output logic                       descriptor_read,
  output logic [LIST_ID_BITS-1:0]    descriptor_address,
  output logic                       walk_last,
  output logic                       entry_valid,
  output logic [LIST_ID_BITS-1:0]    entry_list_id,
  output logic [15:0]                entry_mask,
  output logic                       entry_last,
  output logic [TAG_BITS-1:0]        entry_tag,
  output logic [7:0]                 entry_number
);

  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [15:0] group_flags;
  logic [15:0] group_pending;
  logic [3:0] group_index;
  logic [15:0] word_first;
  logic [3:0] word_offset;
  logic word_room;
  logic word_inflight;
  logic [7:0] inflight_word;
  logic [7:0] arriving_lanes;
  logic head_valid;
  logic [127:0] head_data;
  logic [7:0] head_word;
  logic [7:0] head_lanes;
  logic second_valid;
  logic [127:0] second_data;
  logic [7:0] second_word;
  logic [7:0] second_lanes;
  logic head_remains;
  logic [7:0] lane_first;
  logic [2:0] lane;
  logic lane_last;
  logic issue;
  logic head_done;
  logic further;

  // First flagged group
  for (genvar g = 0; g < 16; g++) begin : g_group_any
    assign group_any[g] = |flags[16*g +: 16];
  end

  assign group_first = group_any & (~group_any + 16'd1);

  always_comb begin
    group = '0;
    group_flags = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        group = group | 4'(g);
        group_flags = group_flags | flags[16*g +: 16];
      end
    end
  end

  assign group_clear = walk_running & (group_pending == '0) & (group_any != '0);

  // First flagged word of the group
  assign word_first = group_pending & (~group_pending + 16'd1);

  always_comb begin
    word_offset = '0;
    for (int w = 0; w < 16; w++) begin
      if (word_first[w]) begin
        word_offset = word_offset | 4'(w);
      end
    end
  end

  assign table_enable = (group_pending != '0) & word_room;
  assign table_address = {group_index, word_offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      group_pending <= '0;
    end else if (group_clear) begin
      group_pending <= group_flags;
    end else if (table_enable) begin
      group_pending <= group_pending & ~word_first;
    end
  end

  always_ff @(posedge clk) begin
    if (group_clear) begin
      group_index <= group;
    end
  end

  // Table read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      word_inflight <= 1'b0;
    end else begin
      word_inflight <= table_enable;
    end
  end

  always_ff @(posedge clk) begin
    inflight_word <= table_address;
  end

  for (genvar l = 0; l < 8; l++) begin : g_arriving_lanes
    assign arriving_lanes[l] = |read_data[16*l +: 16];
  end

  // First nonzero lane of the head word
  assign lane_first = head_lanes & (~head_lanes + 8'd1);
  assign lane_last = (head_lanes & ~lane_first) == '0;

  always_comb begin
    lane = '0;
    for (int l = 0; l < 8; l++) begin
      if (lane_first[l]) begin
        lane = lane | 3'(l);
      end
    end
  end

  assign issue = head_valid & room;
  assign head_done = issue & lane_last;

  // A flagged group is taken in the cycle the group register empties, so the flags need no check here
  assign further = second_valid | word_inflight | (group_pending != '0);
  assign walk_last = head_done & ~further;

  assign descriptor_read = issue;
  assign descriptor_address = {head_word, lane};

  // A table read started now lands in the cycle after next, so it needs a free entry then
  assign word_room = ~(second_valid | (head_valid & word_inflight)) | head_done;
  assign head_remains = head_done ? second_valid : head_valid;

  // Word queue
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_remains | word_inflight;
      second_valid <= (second_valid & ~head_done) | (head_remains & word_inflight);
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      head_data <= second_data;
      head_word <= second_word;
      head_lanes <= second_lanes;
    end else if (issue) begin
      head_lanes <= head_lanes & ~lane_first;
    end

    if (word_inflight && !head_remains) begin
      head_data <= read_data;
      head_word <= inflight_word;
      head_lanes <= arriving_lanes;
    end

    if (word_inflight && head_remains) begin
      second_data <= read_data;
      second_word <= inflight_word;
      second_lanes <= arriving_lanes;
    end
  end

  // Descriptor read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      entry_list_id <= descriptor_address;
      entry_mask <= head_data[16*lane +: 16];
      entry_last <= ~further & lane_last;
      entry_tag <= batch_tag;
      entry_number <= batch_number;
    end
  end

endmodule
