// Ingress packets and the data sets of the testbench
package cq_tb_packets;

  import cq_pkg::*;
  import cq_model::*;

  // Data sets are objects, and their loops have bounds held in variables,
  // so that the simulator neither copies nor unrolls them element by element
  // and the bench compiles quickly
  int dimension_count = DIMENSIONS;
  int beat_bytes = 32;
  int group_ranks = TOPK;

  class cq_centroid_set;
    logic signed [7:0] value [CENTROIDS][DIMENSIONS];

    function new();
      for (int c = 0; c < CENTROIDS; c++) begin
        for (int d = 0; d < dimension_count; d++) begin
          value[c][d] = '0;
        end
      end
    endfunction

    function void randomize_all();
      for (int c = 0; c < CENTROIDS; c++) begin
        for (int d = 0; d < dimension_count; d++) begin
          value[c][d] = 8'($urandom());
        end
      end
    endfunction
  endclass

  class cq_descriptor_set;
    logic [38:0] value [CENTROIDS];

    function new();
      for (int n = 0; n < CENTROIDS; n++) begin
        value[n] = '0;
      end
    endfunction

    function void randomize_all();
      for (int n = 0; n < CENTROIDS; n++) begin
        value[n] = {7'($urandom()), 32'($urandom())};
      end
    endfunction

    function cq_descriptor_set copy();
      cq_descriptor_set result = new();
      for (int n = 0; n < CENTROIDS; n++) begin
        result.value[n] = value[n];
      end
      return result;
    endfunction
  endclass

  class cq_query_set;
    logic signed [7:0] value [QUERIES][DIMENSIONS];

    function new();
      for (int q = 0; q < QUERIES; q++) begin
        for (int d = 0; d < dimension_count; d++) begin
          value[q][d] = '0;
        end
      end
    endfunction

    function void randomize_all();
      for (int q = 0; q < QUERIES; q++) begin
        randomize_query(q);
      end
    endfunction

    function void randomize_query(int q);
      for (int d = 0; d < dimension_count; d++) begin
        value[q][d] = 8'($urandom());
      end
    endfunction

    function void copy_query(int q, cq_query_set source, int source_query);
      for (int d = 0; d < dimension_count; d++) begin
        value[q][d] = source.value[source_query][d];
      end
    endfunction
  endclass

  class cq_packet;
    string name;
    int kind;
    logic [17:0] user;
    logic [255:0] data [$];
    bit last [$];

    // Offer beat i no sooner than cycle not_before[i], and gap[i] idle cycles
    // after the previous beat was taken
    longint not_before [$];
    int gap [$];

    // Filled in by the driver
    longint taken_cycle [$];
    bit done;

    function new(string packet_name, int packet_kind, logic [15:0] tag);
      name = packet_name;
      kind = packet_kind;
      user = {tag, 2'(packet_kind)};
      done = 1'b0;
    endfunction

    function void add_beat(logic [255:0] beat);
      data.push_back(beat);
      last.push_back(1'b0);
      not_before.push_back(0);
      gap.push_back(0);
    endfunction

    // tlast on beat count-1; a shorter count cuts the packet, a longer one
    // pads it with random beats
    function void finish(int count);
      while (data.size() > count) begin
        void'(data.pop_back());
        void'(last.pop_back());
        void'(not_before.pop_back());
        void'(gap.pop_back());
      end
      while (data.size() < count) begin
        add_beat(random_beat());
      end
      last[count - 1] = 1'b1;
    endfunction

    function int beats();
      return data.size();
    endfunction
  endclass

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32 * word +: 32] = $urandom();
    end
    return beat;
  endfunction

  // Centroid table beat: dimensions 32h to 32h+31 of centroid c
  function automatic cq_packet centroid_packet(string name, cq_centroid_set values, int count);
    cq_packet packet = new(name, KIND_CENTROIDS, 16'($urandom()));
    logic [255:0] beat;
    for (int index = 0; index < CENTROID_BEATS && index < count; index++) begin
      for (int k = 0; k < beat_bytes; k++) begin
        beat[8 * k +: 8] = values.value[index >> 1][32 * (index & 1) + k];
      end
      packet.add_beat(beat);
    end
    packet.finish(count);
    return packet;
  endfunction

  // Descriptor table beat: four lanes, random bits above the 39 used
  function automatic cq_packet descriptor_packet(string name, cq_descriptor_set values, int count);
    cq_packet packet = new(name, KIND_DESCRIPTORS, 16'($urandom()));
    logic [255:0] beat;
    for (int index = 0; index < DESCRIPTOR_BEATS && index < count; index++) begin
      beat = random_beat();
      for (int lane = 0; lane < 4; lane++) begin
        beat[64 * lane +: 39] = values.value[4 * index + lane];
      end
      packet.add_beat(beat);
    end
    packet.finish(count);
    return packet;
  endfunction

  function automatic cq_packet query_packet(string name, cq_query_set values, logic [15:0] tag, int count);
    cq_packet packet = new(name, KIND_QUERIES, tag);
    logic [255:0] beat;
    for (int index = 0; index < QUERY_BEATS && index < count; index++) begin
      for (int k = 0; k < beat_bytes; k++) begin
        beat[8 * k +: 8] = values.value[index >> 1][32 * (index & 1) + k];
      end
      packet.add_beat(beat);
    end
    packet.finish(count);
    return packet;
  endfunction

  function automatic cq_packet unknown_packet(string name, int count);
    cq_packet packet = new(name, KIND_UNKNOWN, 16'($urandom()));
    packet.finish(count);
    return packet;
  endfunction

  // Sylvester Hadamard sign: rows are orthogonal, so a query built on one row
  // scores 0 against a centroid built on another
  function automatic int hadamard(int row, int column);
    return ($countones(row & column) % 2 == 0) ? 1 : -1;
  endfunction

  // Probe table: group g (0 to 15) is eight centroids on Hadamard row g+1,
  // with magnitudes 100 down to 86, at ids 256j + 16g + 2, so a query on row
  // g+1 probes eight lists in eight different mask words. Group 15 sits next
  // to group 14 (ids 256j + 227), in the same words. Group 16 (row 17) repeats
  // centroids across partitions with equal scores. The rest is small noise,
  // which scores at most 51,200 against a group's query, and a group's own
  // centroids score at least 550,400.
  localparam int GROUPS = 16;
  localparam int REPEATED_GROUP = 16;

  function automatic int group_centroid(int group, int rank);
    if (group == 15) begin
      return 256 * rank + 16 * 14 + 3;
    end
    return 256 * rank + 16 * group + 2;
  endfunction

  function automatic void set_centroid(cq_centroid_set values, int c, int row, int magnitude);
    for (int d = 0; d < dimension_count; d++) begin
      values.value[c][d] = 8'(magnitude * hadamard(row, d));
    end
  endfunction

  function automatic cq_centroid_set probe_centroids();
    cq_centroid_set values = new();
    int level_a [3] = '{40, 552, 1064};
    int level_b [4] = '{41, 553, 1065, 1577};
    int level_c [5] = '{200, 300, 812, 1324, 1836};
    for (int c = 0; c < CENTROIDS; c++) begin
      for (int d = 0; d < dimension_count; d++) begin
        values.value[c][d] = 8'(int'($urandom_range(16)) - 8);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int rank = 0; rank < group_ranks; rank++) begin
        set_centroid(values, group_centroid(group, rank), group + 1, 100 - 2 * rank);
      end
    end

    // Three copies of level a, four of b, five of c: the top eight are every
    // a and b and the lowest id of c
    foreach (level_a[n]) begin
      set_centroid(values, level_a[n], REPEATED_GROUP + 1, 100);
    end
    foreach (level_b[n]) begin
      set_centroid(values, level_b[n], REPEATED_GROUP + 1, 90);
    end
    foreach (level_c[n]) begin
      set_centroid(values, level_c[n], REPEATED_GROUP + 1, 80);
    end
    return values;
  endfunction

  // Query on a group's Hadamard row; a negative group gives the all-zero query
  function automatic void group_query(cq_query_set values, int q, int group);
    for (int d = 0; d < dimension_count; d++) begin
      values.value[q][d] = (group < 0) ? 8'sd0 : 8'(100 * hadamard(group + 1, d));
    end
  endfunction

endpackage
