// Pass sequencer. Committed batches queue in the two query-buffer halves and
// are scored in commit order, PASSES passes each. During every pass the
// operands of the next one are loaded, and the next pass starts exactly 2,048
// cycles later if all four partitions have them. A batch's first pass also
// waits until the walk of the batch two places before it has ended, so the
// scheduler always has a free mask table for its probes.
module cq_sequencer
  import cq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // From the ingress
  input  logic                        batch_commit,
  input  logic [TAG_BITS-1:0]         batch_tag,
  input  logic                        batch_half,
  output logic [1:0]                  halves_loaded,
  output logic                        all_done,

  // Partitions
  input  logic [PARTITIONS-1:0]       next_ready,
  output logic [PARTITIONS-1:0]       load_start,
  output logic [PARTITIONS-1:0]       load_half,
  output logic [PARTITIONS-1:0][3:0]  load_base,
  output logic [PARTITIONS-1:0]       pass_start,
  output logic [PARTITIONS-1:0]       pass_last,

  // Scheduler
  output logic                        batch_start,
  output logic [TAG_BITS-1:0]         batch_start_tag,
  output logic [7:0]                  batch_start_number,
  input  logic                        walk_ended,
  input  logic                        batch_done,

  // Ingress
  output logic                        query_hold,

  // Status
  output logic                        pass_running
);

  localparam int PASS_CYCLES = WORDS;
  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);

  // The last query row of a batch reaches partitions 2 and 3 one cycle after
  // the commit and lands in their SRAMs within three more. The batch's first
  // load_start reaches the partitions five cycles after the commit.
  localparam int COMMIT_DELAY = 3;

  // Batch store, one batch for each query-buffer half
  logic [1:0]          settled;
  logic [7:0]          commit_number;
  logic [TAG_BITS-1:0] half_tag [2];
  logic [7:0]          half_number [2];
  logic [COMMIT_DELAY-1:0] commit_delay;

  // Load cursor and the pass whose operands are loaded
  typedef enum logic [1:0] {
    WAIT_CLEAR,
    IDLE,
    LOADING,
    LOADED
  } state_t;

  state_t     state;
  logic       cursor_half;
  logic [3:0] cursor_pass;
  logic [3:0] cursor_base;
  logic       next_half;
  logic       next_first;
  logic       next_last;

  // Partition flags, pass timer and walks outstanding
  logic [PARTITIONS-1:0] ready;
  logic [$clog2(PASS_CYCLES)-1:0] pass_timer;
  logic [1:0] walks_pending;
  logic [3:0] batches_pending;

  logic issue_load;
  logic issue_pass;
  logic free_half;
  logic stream_done;
  logic walk_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      ready <= next_ready;
    end
  end

  // Decisions
  assign stream_done = pass_timer == '1;
  assign walk_allowed = !next_first || walks_pending <= 2'd1;
  assign issue_load = state == IDLE && settled[cursor_half];
  assign issue_pass = state == LOADED && stream_done && walk_allowed;

  // A half is free again when its batch's last pass starts, because that
  // pass's operands are already in the partitions' registers.
  assign free_half = issue_pass && next_last;

  // Commit of a batch into its half
  always_ff @(posedge clk) begin
    if (rst) begin
      halves_loaded <= '0;
      settled <= '0;
      commit_number <= '0;
      commit_delay <= '0;
    end else begin
      commit_delay <= {commit_delay[COMMIT_DELAY-2:0], batch_commit};
      if (batch_commit) begin
        commit_number <= commit_number + 8'd1;
      end
      for (int h = 0; h < 2; h++) begin
        if (batch_commit && batch_half == 1'(h)) begin
          halves_loaded[h] <= 1'b1;
        end else if (free_half && next_half == 1'(h)) begin
          halves_loaded[h] <= 1'b0;
        end
        if (commit_delay[COMMIT_DELAY-1] && batch_half == 1'(h)) begin
          settled[h] <= 1'b1;
        end else if (free_half && next_half == 1'(h)) begin
          settled[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (batch_commit && batch_half == 1'(h)) begin
        half_tag[h] <= batch_tag;
        half_number[h] <= commit_number;
      end
    end
  end

  // Load and pass states
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_CLEAR;
      cursor_half <= 1'b0;
      cursor_pass <= '0;
      cursor_base <= '0;
      next_half <= 1'b0;
      next_first <= 1'b0;
      next_last <= 1'b0;
    end else begin
      case (state)
        WAIT_CLEAR: begin
          if (ready == '0) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (issue_load) begin
            state <= LOADING;
            next_half <= cursor_half;
            next_first <= cursor_pass == '0;
            next_last <= cursor_pass == LAST_PASS;
            if (cursor_pass == LAST_PASS) begin
              cursor_half <= !cursor_half;
              cursor_pass <= '0;
              cursor_base <= '0;
            end else begin
              cursor_pass <= cursor_pass + 4'd1;
              cursor_base <= cursor_base + 4'(ROWS);
            end
          end
        end
        LOADING: begin
          if (ready == '1) begin
            state <= LOADED;
          end
        end
        default: begin
          if (issue_pass) begin
            state <= WAIT_CLEAR;
          end
        end
      endcase
    end
  end

  // A query write takes the partitions' buffer port ahead of a fetch read.
  // Committed batches write at most 32 rows in a row, but dropped query
  // packets can write every cycle, so once a load has waited 64 cycles the
  // ingress holds query beats until the load is done.
  logic [5:0] load_wait;

  always_ff @(posedge clk) begin
    if (rst || state != LOADING) begin
      load_wait <= '0;
    end else if (!query_hold) begin
      load_wait <= load_wait + 6'd1;
    end
  end

  assign query_hold = load_wait == '1;

  // Pass timer, saturating at 2,047 cycles after the last pass_start
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_timer <= '1;
    end else if (issue_pass) begin
      pass_timer <= '0;
    end else if (!stream_done) begin
      pass_timer <= pass_timer + 1'b1;
    end
  end

  assign pass_running = !stream_done;

  // Batches whose first pass has started and whose walk has not ended
  always_ff @(posedge clk) begin
    if (rst) begin
      walks_pending <= '0;
    end else if (issue_pass && next_first && !walk_ended) begin
      walks_pending <= walks_pending + 2'd1;
    end else if (walk_ended && !(issue_pass && next_first)) begin
      walks_pending <= walks_pending - 2'd1;
    end
  end

  // Batches committed and not yet done
  logic [3:0] batches_pending_next;

  always_comb begin
    batches_pending_next = batches_pending;
    if (batch_commit && !batch_done) begin
      batches_pending_next = batches_pending + 4'd1;
    end else if (batch_done && !batch_commit) begin
      batches_pending_next = batches_pending - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batches_pending <= '0;
      all_done <= 1'b1;
    end else begin
      batches_pending <= batches_pending_next;
      all_done <= batches_pending_next == '0;
    end
  end

  // Partition commands, one register for each partition
  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= '0;
      pass_start <= '0;
    end else begin
      load_start <= {PARTITIONS{issue_load}};
      pass_start <= {PARTITIONS{issue_pass}};
    end
  end

  always_ff @(posedge clk) begin
    load_half <= {PARTITIONS{cursor_half}};
    load_base <= {PARTITIONS{cursor_base}};
  end

  // next_last holds from the pass's load until the next load, past its pass_start
  assign pass_last = {PARTITIONS{next_last}};

  // Batch start to the scheduler
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_start <= 1'b0;
    end else begin
      batch_start <= issue_pass && next_first;
    end
  end

  // Both hold from the first pass's start until the half is freed at its last
  assign batch_start_tag = half_tag[next_half];
  assign batch_start_number = half_number[next_half];

endmodule
