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

  // Rank table. Every vector is a sum of Hadamard rows, so each score is
  // exact: 64 x (side + pair + fine + 56 x signature amplitude). Row 1 puts
  // +50 in the west partitions (0 and 1) and -50 in the east, row 2 +20 in
  // partitions 0 and 2 and -20 in 1 and 3, and row 3 a fine value of -7 to
  // 7. A cluster member of query q carries its amplitude on row 4+q, and
  // every other centroid carries noise on a row above 19, which scores 0.
  localparam int SIDE_ROW = 1;
  localparam int PAIR_ROW = 2;
  localparam int FINE_ROW = 3;
  localparam int SIGNATURE_ROW = 4;
  localparam int NOISE_ROW = 20;
  localparam int SIDE_AMPLITUDE = 50;
  localparam int PAIR_AMPLITUDE = 20;
  localparam int FINE_LIMIT = 7;
  localparam int NOISE_LIMIT = 50;
  localparam int SIGNATURE_WEIGHT = 56;
  localparam int CLUSTER_TOP = 50;
  localparam int CLUSTER_STEP = 4;
  localparam int CLUSTER_SIZE = 11;

  // Two queries of a pass share a plan: passes alternate between west and
  // east, so every partition meets passes whose scores all lie below the
  // list of the pass before. Passes 0 to 3 put a query's eight best
  // centroids in one partition, passes 4 to 7 put seven there and the eighth
  // one fine step above that partition's eighth, in its pair partner.
  localparam int RANK_PASS_PARTITION [8] = '{0, 2, 1, 3, 0, 2, 1, 3};

  // Arrival orders of the ranks in a cluster
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_BEST_LAST = 1;
  localparam int ORDER_BEST_FIRST = 2;

  class cq_rank_plan;
    cq_centroid_set centroids;
    int partition [QUERIES];
    bit window [QUERIES];
    int side [QUERIES];
    int pair [QUERIES];
    int member [QUERIES][CLUSTER_SIZE];
    int outsider [QUERIES];
    bit used [CENTROIDS];

    function new();
      centroids = new();
      for (int c = 0; c < CENTROIDS; c++) begin
        used[c] = 1'b0;
      end
      for (int q = 0; q < QUERIES; q++) begin
        partition[q] = RANK_PASS_PARTITION[(q / 2) % 8];
        window[q] = (q / 2) % 8 >= 4;
        side[q] = (partition[q] < 2) ? 1 : -1;
        pair[q] = window[q] ? 0 : (partition[q] % 2 == 0) ? PAIR_AMPLITUDE : -PAIR_AMPLITUDE;
        outsider[q] = -1;
      end
    endfunction

    function int side_sign(int c);
      return (c / LOCAL_CENTROIDS < 2) ? 1 : -1;
    endfunction

    function int pair_sign(int c);
      return ((c / LOCAL_CENTROIDS) % 2 == 0) ? 1 : -1;
    endfunction

    function void set_vector(int c, int fine, int row, int amplitude);
      for (int d = 0; d < dimension_count; d++) begin
        centroids.value[c][d] = 8'(SIDE_AMPLITUDE * side_sign(c) * hadamard(SIDE_ROW, d) +
                                   PAIR_AMPLITUDE * pair_sign(c) * hadamard(PAIR_ROW, d) + fine * hadamard(FINE_ROW, d) +
                                   amplitude * hadamard(row, d));
      end
    endfunction

    // A free centroid of a partition, at random
    function int free_centroid(int p);
      int c;
      do begin
        c = LOCAL_CENTROIDS * p + int'($urandom_range(LOCAL_CENTROIDS - 1));
      end while (used[c]);
      used[c] = 1'b1;
      return c;
    endfunction

    // Side and pair part of centroid c's score over 64, for query q's plan
    function int bias(int q, int c);
      return side[q] * side_sign(c) * SIDE_AMPLITUDE * SIDE_AMPLITUDE + pair[q] * pair_sign(c) * PAIR_AMPLITUDE;
    endfunction

    // Cluster q: ranks 0 to 10 in its partition. The ids are drawn at
    // random and handed to the ranks in the given arrival order. A full
    // cluster ties ranks 7 and 8, with rank 7 on the lower id. A window
    // cluster has rank 7's fine value chosen so that bit 10 of its score is
    // 0, and an outsider one fine step above it.
    function void build_cluster(int q, int order);
      int ids [$];
      int ranks [$];
      int amplitude [CLUSTER_SIZE];
      int fine [CLUSTER_SIZE];
      int swap;
      int n;
      int c;
      bit found;

      for (int rank = 0; rank < CLUSTER_SIZE; rank++) begin
        amplitude[rank] = CLUSTER_TOP - CLUSTER_STEP * rank;
        fine[rank] = int'($urandom_range(2 * FINE_LIMIT)) - FINE_LIMIT;
      end
      if (window[q]) begin
        found = 1'b0;
        for (int value = -FINE_LIMIT; value < FINE_LIMIT; value++) begin
          n = bias(q, LOCAL_CENTROIDS * partition[q]) + value + SIGNATURE_WEIGHT * amplitude[7];
          if (((n >> 4) & 1) == 0 && (!found || $urandom_range(1) == 1)) begin
            fine[7] = value;
            found = 1'b1;
          end
        end
      end else begin
        for (int rank = 8; rank < CLUSTER_SIZE; rank++) begin
          amplitude[rank] = amplitude[rank - 1] - ((rank == 8) ? 0 : CLUSTER_STEP);
        end
        fine[8] = fine[7];
      end

      for (int rank = 0; rank < CLUSTER_SIZE; rank++) begin
        ids.push_back(free_centroid(partition[q]));
        ranks.push_back(rank);
      end
      ids.sort();
      case (order)
        ORDER_BEST_LAST: ranks.reverse();
        ORDER_BEST_FIRST: begin
        end
        default: ranks.shuffle();
      endcase
      if (!window[q]) begin
        for (int i = 0; i < CLUSTER_SIZE; i++) begin
          for (int j = i + 1; j < CLUSTER_SIZE; j++) begin
            if (ranks[i] == 8 && ranks[j] == 7) begin
              swap = ranks[i];
              ranks[i] = ranks[j];
              ranks[j] = swap;
            end
          end
        end
      end

      for (int i = 0; i < CLUSTER_SIZE; i++) begin
        member[q][ranks[i]] = ids[i];
        set_vector(ids[i], fine[ranks[i]], SIGNATURE_ROW + q, amplitude[ranks[i]]);
      end
      if (window[q]) begin
        c = free_centroid(partition[q] ^ 1);
        outsider[q] = c;
        set_vector(c, fine[7] + 1, SIGNATURE_ROW + q, amplitude[7]);
      end
    endfunction

    function void build();
      for (int c = 0; c < CENTROIDS; c++) begin
        set_vector(c, int'($urandom_range(2 * FINE_LIMIT)) - FINE_LIMIT, NOISE_ROW + int'($urandom_range(63 - NOISE_ROW)),
                   int'($urandom_range(2 * NOISE_LIMIT)) - NOISE_LIMIT);
      end
      for (int q = 0; q < QUERIES; q++) begin
        build_cluster(q, (q % 4 == 1) ? ORDER_BEST_LAST : (q % 4 == 3) ? ORDER_BEST_FIRST : ORDER_RANDOM);
      end
    endfunction

    // Query q of a batch on cluster q, or on the cluster of the other row of
    // its pass, so that each row meets both arrival orders
    function cq_query_set queries(bit swap_rows);
      cq_query_set values = new();
      int cluster;
      for (int q = 0; q < QUERIES; q++) begin
        cluster = swap_rows ? q ^ 1 : q;
        for (int d = 0; d < dimension_count; d++) begin
          values.value[q][d] = 8'(SIDE_AMPLITUDE * side[q] * hadamard(SIDE_ROW, d) + pair[q] * hadamard(PAIR_ROW, d) +
                                  hadamard(FINE_ROW, d) + SIGNATURE_WEIGHT * hadamard(SIGNATURE_ROW + cluster, d));
        end
      end
      return values;
    endfunction

    // The eight probes that the plan intends for query q on a cluster
    function int intended(int cluster, int rank);
      if (window[cluster] && rank == TOPK - 1) begin
        return outsider[cluster];
      end
      return member[cluster][rank];
    endfunction
  endclass

  // Extreme table. Partition p's centroids lie near a saturated vector:
  // all +127, all -128, +127 then -128 by halves, and +127 or -128 on the
  // signs of Hadamard row 21. A few are exact, and in partitions 0 and 2 one
  // in eight is negated, so that both signs reach the top of those lists.
  // Scores then reach 2^20 (all -128 against all -128) and -1,040,384.
  function automatic int extreme_value(int p, int d);
    case (p)
      0: return 127;
      1: return -128;
      2: return (d < 32) ? 127 : -128;
      default: return (hadamard(21, d) > 0) ? 127 : -128;
    endcase
  endfunction

  function automatic cq_centroid_set extreme_centroids();
    cq_centroid_set values = new();
    int p;
    int spread;
    int base;
    bit negate;
    for (int c = 0; c < CENTROIDS; c++) begin
      p = c / LOCAL_CENTROIDS;
      spread = (c % LOCAL_CENTROIDS < 3) ? 0 : (c % 4 == 0) ? 1 : (c % 4 == 1) ? 3 : (c % 4 == 2) ? 7 : 24;
      negate = (p % 2 == 0) && ($urandom_range(7) == 0);
      for (int d = 0; d < dimension_count; d++) begin
        base = extreme_value(p, d);
        if (negate) begin
          base = (base > 0) ? -base : 127;
        end
        values.value[c][d] = 8'(base - ((base > 0) ? 1 : -1) * int'($urandom_range(spread)));
      end
    end
    return values;
  endfunction

  // Tie table. A query is a times base vector A on dimensions 0 to 31 and b
  // times base vector B on dimensions 32 to 63, and every centroid of
  // partition p scores exactly a x TIE_LEVEL[p][0] + b x TIE_LEVEL[p][1],
  // while its bytes, and so its products, partial sums and word sums, are
  // random. A query's eight probes are then the eight lowest ids of the
  // partition with the best level, and a wrong low bit anywhere in that
  // partition's row moves a centroid into or out of them. Each row sees
  // every partition win, and partitions tie in some queries.
  localparam int TIE_HALF = 32;
  localparam int TIE_BASE_LIMIT = 31;
  localparam int TIE_STEP_LIMIT = 20000;
  localparam int TIE_ATTEMPTS = 8;
  localparam int TIE_LEVEL [PARTITIONS][2] = '{'{500, 500}, '{500, -500}, '{-500, 500}, '{-500, -500}};
  localparam int TIE_MULTIPLE [QUERIES][2] = '{'{1, 1}, '{2, -3}, '{-1, 2}, '{-4, -1}, '{3, -1}, '{-2, 4}, '{-3, -3},
                                               '{4, 2}, '{1, 0}, '{0, -2}, '{-2, -4}, '{3, 1}, '{-1, 1}, '{1, -1},
                                               '{0, 3}, '{-3, 0}};

  class cq_tie_plan;
    cq_centroid_set centroids;
    int base [DIMENSIONS];
    int unsolved;

    function new();
      centroids = new();
      unsolved = 0;
    endfunction

    function int level(int q, int p);
      return TIE_MULTIPLE[q][0] * TIE_LEVEL[p][0] + TIE_MULTIPLE[q][1] * TIE_LEVEL[p][1];
    endfunction

    // Partition of a query's probes; of equal levels the lower ids win
    function int winner(int q);
      int best = 0;
      for (int p = 1; p < PARTITIONS; p++) begin
        if (level(q, p) > level(q, best)) begin
          best = p;
        end
      end
      return best;
    endfunction

    // Random bytes, then steps that bring the half's product sum to its
    // level. The half's last dimension has a base value of 1 and makes the
    // last step.
    function bit solve_half(int c, int half, int target);
      int first = TIE_HALF * half;
      int residual = target;
      int d;
      int change;
      int value;
      for (int k = 0; k < TIE_HALF; k++) begin
        centroids.value[c][first + k] = 8'($urandom());
        residual -= base[first + k] * int'(centroids.value[c][first + k]);
      end
      for (int step = 0; step < TIE_STEP_LIMIT && residual != 0; step++) begin
        d = first + int'($urandom_range(TIE_HALF - 1));
        change = residual / base[d];
        change = (change > 64) ? 64 : (change < -64) ? -64 : change;
        value = int'(centroids.value[c][d]) + change;
        value = (value > 127) ? 127 : (value < -128) ? -128 : value;
        residual -= base[d] * (value - int'(centroids.value[c][d]));
        centroids.value[c][d] = 8'(value);
      end
      return residual == 0;
    endfunction

    function void build();
      bit solved;
      for (int d = 0; d < dimension_count; d++) begin
        base[d] = int'($urandom_range(TIE_BASE_LIMIT, 1)) * (($urandom_range(1) == 1) ? 1 : -1);
      end
      base[TIE_HALF - 1] = 1;
      base[2 * TIE_HALF - 1] = 1;
      for (int c = 0; c < CENTROIDS; c++) begin
        for (int half = 0; half < 2; half++) begin
          solved = 1'b0;
          for (int attempt = 0; attempt < TIE_ATTEMPTS && !solved; attempt++) begin
            solved = solve_half(c, half, TIE_LEVEL[c / LOCAL_CENTROIDS][half]);
          end
          unsolved += int'(!solved);
        end
      end
    endfunction

    function cq_query_set queries();
      cq_query_set values = new();
      for (int q = 0; q < QUERIES; q++) begin
        for (int d = 0; d < dimension_count; d++) begin
          values.value[q][d] = 8'(TIE_MULTIPLE[q][d / TIE_HALF] * base[d]);
        end
      end
      return values;
    endfunction
  endclass

  // Queries: the four saturated vectors and their negations, halves of
  // them, and random saturated signs
  function automatic cq_query_set extreme_queries();
    cq_query_set values = new();
    int value;
    for (int q = 0; q < QUERIES; q++) begin
      for (int d = 0; d < dimension_count; d++) begin
        case (q)
          0, 1, 2, 3: value = extreme_value(q, d);
          4, 5, 6, 7: value = -extreme_value(q - 4, d);
          8: value = (d < 32) ? 127 : 0;
          9: value = (d < 32) ? -128 : 0;
          10: value = (d < 32) ? extreme_value(3, d) : 0;
          11: value = (d < 32) ? 0 : extreme_value(3, d);
          default: value = ($urandom_range(1) == 1) ? 127 - int'($urandom_range(1)) : -128 + int'($urandom_range(1));
        endcase
        values.value[q][d] = 8'((value > 127) ? 127 : value);
      end
    end
    return values;
  endfunction

endpackage
