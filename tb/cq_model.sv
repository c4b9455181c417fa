// Reference model of ARAD-CQ at its ports
package cq_model;

  import cq_pkg::*;

  localparam int CENTROID_BEATS = 2 * CENTROIDS;
  localparam int DESCRIPTOR_BEATS = CENTROIDS / 4;
  localparam int QUERY_BEATS = 2 * QUERIES;

  // Packet kinds
  localparam int KIND_CENTROIDS = 0;
  localparam int KIND_DESCRIPTORS = 1;
  localparam int KIND_QUERIES = 2;
  localparam int KIND_UNKNOWN = 3;

  // What a taken beat did
  localparam int EVENT_COMMIT = 1;
  localparam int EVENT_SHORT = 2;
  localparam int EVENT_LONG = 4;
  localparam int EVENT_UNKNOWN = 8;
  localparam int EVENT_PACKET_END = 16;
  localparam int EVENT_TABLE_WRITE = 32;

  // Error bits of the ERROR register
  localparam int ERROR_SHORT = 0;
  localparam int ERROR_LONG = 1;
  localparam int ERROR_UNKNOWN = 2;

  function automatic int packet_beats(int kind);
    case (kind)
      KIND_CENTROIDS: return CENTROID_BEATS;
      KIND_DESCRIPTORS: return DESCRIPTOR_BEATS;
      KIND_QUERIES: return QUERY_BEATS;
      default: return 0;
    endcase
  endfunction

  // Cycles between taken beats of a packet whose source is always valid
  function automatic int beat_interval(int kind);
    case (kind)
      KIND_CENTROIDS: return 2;
      KIND_DESCRIPTORS: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // Descriptor fields
  function automatic logic [95:0] pack_descriptor(logic [38:0] entry, int list_id, logic [15:0] mask,
                                                  logic [15:0] tag, bit last, int number);
    logic [95:0] data;
    data[38:0] = entry;
    data[49:39] = 11'(list_id);
    data[65:50] = mask;
    data[81:66] = tag;
    data[82] = last;
    data[87:83] = 5'(popcount16(mask));
    data[95:88] = 8'(number);
    return data;
  endfunction

  class cq_expected;
    logic [95:0] data;
    logic [95:0] care;
    int batch_index;

    function new(logic [95:0] data_value, logic [95:0] care_value, int batch);
      data = data_value;
      care = care_value;
      batch_index = batch;
    endfunction
  endclass

  class cq_batch;
    logic signed [7:0] query [QUERIES][DIMENSIONS];
    logic [15:0] tag;
    int number;
    int index;
    bit exact;
    int probes [QUERIES][TOPK];
    cq_expected descriptors [$];

    function new();
      tag = '0;
      number = 0;
      index = 0;
      exact = 1'b0;
      for (int q = 0; q < QUERIES; q++) begin
        for (int d = 0; d < DIMENSIONS; d++) begin
          query[q][d] = '0;
        end
        for (int k = 0; k < TOPK; k++) begin
          probes[q][k] = 0;
        end
      end
    endfunction
  endclass

  class cq_reference;

    // Tables, with what the model knows of them
    logic signed [7:0] centroid [CENTROIDS][DIMENSIONS];
    bit centroid_known [CENTROIDS];
    logic [38:0] list_entry [CENTROIDS];
    bit entry_known [CENTROIDS];

    // Packet decoding
    bit in_packet;
    int kind;
    int beat_index;
    bit dropping;
    logic [15:0] packet_tag;
    logic [255:0] query_beat [QUERY_BEATS];

    // Counters and errors since the core reset
    int committed;
    int malformed;
    logic [2:0] errors;
    int batches_made;
    cq_batch last_batch;

    function new();
      for (int c = 0; c < CENTROIDS; c++) begin
        for (int d = 0; d < DIMENSIONS; d++) begin
          centroid[c][d] = '0;
        end
        centroid_known[c] = 1'b0;
        list_entry[c] = '0;
        entry_known[c] = 1'b0;
      end
      for (int beat = 0; beat < QUERY_BEATS; beat++) begin
        query_beat[beat] = '0;
      end
      batches_made = 0;
      last_batch = null;
      core_reset();
    endfunction

    // Tables are kept; everything else starts again
    function void core_reset();
      in_packet = 1'b0;
      kind = 0;
      beat_index = 0;
      dropping = 1'b0;
      packet_tag = '0;
      committed = 0;
      malformed = 0;
      errors = '0;
    endfunction

    function void write_centroid_beat(int beat, logic [255:0] data);
      int c = beat >> 1;
      int half = beat & 1;
      for (int k = 0; k < 32; k++) begin
        centroid[c][32 * half + k] = data[8 * k +: 8];
      end
      centroid_known[c] = 1'b1;
    endfunction

    function void write_descriptor_beat(int beat, logic [255:0] data);
      for (int lane = 0; lane < 4; lane++) begin
        list_entry[4 * beat + lane] = data[64 * lane +: 39];
        entry_known[4 * beat + lane] = 1'b1;
      end
    endfunction

    function bit centroids_known();
      for (int c = 0; c < CENTROIDS; c++) begin
        if (!centroid_known[c]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int score(cq_batch batch, int q, int c);
      int sum = 0;
      for (int d = 0; d < DIMENSIONS; d++) begin
        sum += int'(batch.query[q][d]) * int'(centroid[c][d]);
      end
      return sum;
    endfunction

    // Eight best centroids, best first; equal scores rank by lower id
    function void select_probes(cq_batch batch);
      int best_score [TOPK];
      int best_id [TOPK];
      int filled;
      int value;
      int position;
      for (int q = 0; q < QUERIES; q++) begin
        filled = 0;
        for (int c = 0; c < CENTROIDS; c++) begin
          value = score(batch, q, c);
          if (filled == TOPK && value <= best_score[TOPK - 1]) begin
            continue;
          end
          position = (filled < TOPK) ? filled : TOPK - 1;
          while (position > 0 && best_score[position - 1] < value) begin
            best_score[position] = best_score[position - 1];
            best_id[position] = best_id[position - 1];
            position--;
          end
          best_score[position] = value;
          best_id[position] = c;
          if (filled < TOPK) begin
            filled++;
          end
        end
        for (int k = 0; k < TOPK; k++) begin
          batch.probes[q][k] = best_id[k];
        end
      end
    endfunction

    // One descriptor per probed list, in ascending list id
    function void build_descriptors(cq_batch batch);
      logic [15:0] mask [CENTROIDS];
      int listed [$];
      logic [95:0] data;
      logic [95:0] care;
      cq_expected expected;
      for (int c = 0; c < CENTROIDS; c++) begin
        mask[c] = '0;
      end
      for (int q = 0; q < QUERIES; q++) begin
        for (int k = 0; k < TOPK; k++) begin
          mask[batch.probes[q][k]][q] = 1'b1;
        end
      end
      for (int c = 0; c < CENTROIDS; c++) begin
        if (mask[c] != '0) begin
          listed.push_back(c);
        end
      end
      batch.descriptors.delete();
      foreach (listed[n]) begin
        care = '1;
        if (!entry_known[listed[n]]) begin
          care[38:0] = '0;
        end
        data = pack_descriptor(list_entry[listed[n]], listed[n], mask[listed[n]], batch.tag, n == listed.size() - 1,
                               batch.number);
        expected = new(data, care, batch.index);
        batch.descriptors.push_back(expected);
      end
    endfunction

    function cq_batch commit_batch();
      cq_batch batch = new();
      for (int q = 0; q < QUERIES; q++) begin
        for (int half = 0; half < 2; half++) begin
          for (int k = 0; k < 32; k++) begin
            batch.query[q][32 * half + k] = query_beat[2 * q + half][8 * k +: 8];
          end
        end
      end
      batch.tag = packet_tag;
      batch.number = committed % 256;
      batch.index = batches_made;
      batch.exact = centroids_known();
      batches_made++;
      committed++;
      if (batch.exact) begin
        select_probes(batch);
        build_descriptors(batch);
      end
      return batch;
    endfunction

    // One beat taken by the ingress; returns the EVENT_ flags
    function int take_beat(logic [255:0] data, bit last, logic [17:0] user);
      int events = 0;
      int length;
      if (!in_packet) begin
        in_packet = 1'b1;
        kind = int'(user[1:0]);
        packet_tag = user[17:2];
        beat_index = 0;
        dropping = 1'b0;
      end
      length = packet_beats(kind);

      if (dropping) begin
        // beats after a long packet's end, or an unknown kind
      end else if (kind == KIND_UNKNOWN) begin
        dropping = 1'b1;
        errors[ERROR_UNKNOWN] = 1'b1;
        malformed++;
        events |= EVENT_UNKNOWN;
      end else begin
        case (kind)
          KIND_CENTROIDS: begin
            write_centroid_beat(beat_index, data);
            events |= EVENT_TABLE_WRITE;
          end
          KIND_DESCRIPTORS: begin
            write_descriptor_beat(beat_index, data);
            events |= EVENT_TABLE_WRITE;
          end
          default: begin
            query_beat[beat_index] = data;
          end
        endcase
        if (last && beat_index < length - 1) begin
          errors[ERROR_SHORT] = 1'b1;
          malformed++;
          events |= EVENT_SHORT;
        end else if (!last && beat_index == length - 1) begin
          errors[ERROR_LONG] = 1'b1;
          malformed++;
          dropping = 1'b1;
          events |= EVENT_LONG;
        end else if (last && kind == KIND_QUERIES) begin
          last_batch = commit_batch();
          events |= EVENT_COMMIT;
        end
      end

      beat_index++;
      if (last) begin
        in_packet = 1'b0;
        events |= EVENT_PACKET_END;
      end
      return events;
    endfunction

  endclass

endpackage
