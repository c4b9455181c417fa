// AXI4-Stream ingress. Beats are registered at the port, queue in a
// three-entry skid buffer and are decoded from its head: a query beat is one
// write-bus cycle, a centroid beat two (one 128-bit word each) and a
// descriptor beat four (one descriptor each). Malformed packets are dropped
// or cut as the interface specification says, at one beat a cycle.
module cq_ingress
  import cq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // AXI4-Stream slave
  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic [17:0]            s_axis_tuser,

  // Write bus
  output logic                   bus_valid,
  output logic                   bus_centroid,
  output logic [1:0]             bus_partition,
  output logic [10:0]            bus_addr,
  output logic [255:0]           bus_data,

  // Descriptor table
  output logic                   table_write,
  output logic [10:0]            table_addr,
  output logic [DESCRIPTOR_BITS-1:0] table_data,

  // Batches
  output logic                   batch_commit,
  output logic [TAG_BITS-1:0]    batch_tag,
  output logic                   batch_half,
  input  logic [1:0]             halves_loaded,
  input  logic                   all_done,
  input  logic                   query_hold,

  // Status and errors
  output logic                   error_short,
  output logic                   error_long,
  output logic                   error_unknown,
  output logic                   table_waiting
);

  localparam int BEAT_BITS = 256 + 1 + 18;
  localparam int DEPTH = 3;

  localparam logic [1:0] KIND_CENTROID = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_QUERY = 2'd2;

  localparam logic [11:0] LAST_CENTROID_BEAT = 12'd4095;
  localparam logic [11:0] LAST_DESCRIPTOR_BEAT = 12'd511;
  localparam logic [11:0] LAST_QUERY_BEAT = 12'd31;

  // Port register
  logic                 port_valid;
  logic [255:0]         port_data;
  logic                 port_last;
  logic [17:0]          port_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
    port_user <= s_axis_tuser;
  end

  // Skid buffer
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head;
  logic [1:0]           buffer_count;
  logic                 take;

  cq_ingress_buffer #(
    .WIDTH (BEAT_BITS),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .push       (port_valid),
    .push_data  ({port_user, port_last, port_data}),
    .pop        (take),
    .head_valid (head_valid),
    .head_data  (head),
    .count      (buffer_count)
  );

  // s_axis_tready is a register, so one more beat can arrive in the cycle
  // after it falls. We stay ready only while the beat in the port register
  // and that one would both find an entry, even if the decoder takes none.
  logic [2:0] committed_entries;

  assign committed_entries = 3'(buffer_count) + 3'(port_valid) - 3'(take) + 3'(s_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= committed_entries <= 3'(DEPTH - 1);
    end
  end

  // Head fields
  logic [255:0] beat;
  logic         beat_last;
  logic [17:0]  beat_user;

  assign beat = head[255:0];
  assign beat_last = head[256];
  assign beat_user = head[274:257];

  // Packet state
  logic                in_packet;
  logic [1:0]          packet_kind;
  logic                dropping;
  logic [11:0]         beat_index;
  logic [1:0]          phase;
  logic [TAG_BITS-1:0] packet_tag;
  logic                write_half;

  logic [1:0]  kind;
  logic        first_beat;
  logic        kind_table;
  logic        kind_query;
  logic        kind_unknown;
  logic        wait_table;
  logic        wait_half;
  logic        wait_load;
  logic        advance;
  logic        beat_done;
  logic [11:0] last_beat_index;
  logic        final_beat;
  logic        drop_beat;

  assign first_beat = !in_packet;
  assign kind = first_beat ? beat_user[1:0] : packet_kind;
  assign kind_table = kind == KIND_CENTROID || kind == KIND_DESCRIPTOR;
  assign kind_query = kind == KIND_QUERY;
  assign kind_unknown = kind == 2'd3;

  // A table waits for every committed batch, including one whose commit is
  // still on its way to the sequencer. A batch waits for a free half. The
  // half committed in the previous cycle is never the one looked at, because
  // write_half has already moved on.
  assign wait_table = first_beat && kind_table && !(all_done && !batch_commit);
  assign wait_half = first_beat && kind_query && halves_loaded[write_half];

  // Query beats that would be written wait while the sequencer holds them
  // for a load. Beats of a packet already being dropped are not written.
  assign wait_load = query_hold && kind_query && !dropping;

  assign advance = head_valid && !wait_table && !wait_half && !wait_load;

  // Cycles per beat
  assign drop_beat = dropping || kind_unknown;

  always_comb begin
    beat_done = 1'b1;
    if (!drop_beat && kind == KIND_CENTROID) begin
      beat_done = phase[0];
    end else if (!drop_beat && kind == KIND_DESCRIPTOR) begin
      beat_done = phase == 2'd3;
    end
  end

  assign take = advance && beat_done;

  // Packet length
  always_comb begin
    case (kind)
      KIND_CENTROID:   last_beat_index = LAST_CENTROID_BEAT;
      KIND_DESCRIPTOR: last_beat_index = LAST_DESCRIPTOR_BEAT;
      default:         last_beat_index = LAST_QUERY_BEAT;
    endcase
  end

  assign final_beat = beat_index == last_beat_index;

  // Packet end, length check and errors
  logic ends_packet;
  logic short_packet;
  logic long_packet;
  logic commit_batch;

  assign ends_packet = take && beat_last;
  assign short_packet = take && !drop_beat && beat_last && !final_beat;
  assign long_packet = take && !drop_beat && !beat_last && final_beat;
  assign commit_batch = take && !drop_beat && kind_query && beat_last && final_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      beat_index <= '0;
      phase <= '0;
    end else if (advance) begin
      phase <= beat_done ? 2'd0 : phase + 2'd1;
      if (ends_packet) begin
        in_packet <= 1'b0;
        dropping <= 1'b0;
        beat_index <= '0;
      end else begin
        in_packet <= 1'b1;
        if (take) begin
          dropping <= drop_beat || long_packet;
          beat_index <= beat_index + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first_beat) begin
      packet_kind <= beat_user[1:0];
      packet_tag <= beat_user[17:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_short <= 1'b0;
      error_long <= 1'b0;
      error_unknown <= 1'b0;
      table_waiting <= 1'b0;
    end else begin
      error_short <= short_packet;
      error_long <= long_packet;
      error_unknown <= take && first_beat && kind_unknown;
      table_waiting <= head_valid && wait_table;
    end
  end

  // Batch commit
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_commit <= 1'b0;
      write_half <= 1'b0;
    end else begin
      batch_commit <= commit_batch;
      if (commit_batch) begin
        write_half <= !write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_batch) begin
      batch_tag <= packet_tag;
      batch_half <= write_half;
    end
  end

  // Write bus: centroid beat i goes out as local word 4c + 2h (beat bits
  // [127:0]) and then 4c + 2h + 1 (bits [255:128]), with c = i >> 1 and
  // h = i & 1. A query row goes to all four partitions.
  logic write_centroid;
  logic write_query;

  assign write_centroid = advance && !drop_beat && kind == KIND_CENTROID;
  assign write_query = advance && !drop_beat && kind_query;

  // The write bus registers these in its first stage
  assign bus_valid = write_centroid || write_query;
  assign bus_centroid = kind == KIND_CENTROID;
  assign bus_partition = beat_index[11:10];
  assign bus_addr = (kind == KIND_CENTROID) ? {beat_index[9:0], phase[0]} : {5'd0, write_half, beat_index[4:0]};
  assign bus_data[255:128] = beat[255:128];
  assign bus_data[127:0] = phase[0] ? beat[255:128] : beat[127:0];

  // Descriptor table: lane l of beat i is list 4i + l
  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= advance && !drop_beat && kind == KIND_DESCRIPTOR;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= {beat_index[8:0], phase};
    table_data <= beat[64 * phase +: DESCRIPTOR_BITS];
  end

endmodule
