module arad_cq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cq_pkg::*;
  import cq_model::*;
  import cq_tb_packets::*;

  // Minimum reset lengths, from the specification
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int FIRST_BEAT_CYCLES = 4;

  // Rising edges are counted from the pin's fall, the first edge after it
  // being edge 1. Each reset takes effect at edge 3, and the registered
  // outputs behind it (s_axis_tready, desc_valid, reg_ack) are low from edge
  // 4, so they are sampled low at edge 5 and later. Beats taken at edges 1 to
  // 4 are lost, and an acknowledge can still reach reg_ack at edges 1 to 3.
  localparam int RESET_QUIET_EDGE = 5;

  // An acknowledge that the core gave before its reset took effect still
  // crosses to reg_ack: two synchronizer edges and the front end's register.
  localparam int CORE_ACK_CROSSING_EDGES = 3;

  localparam longint BATCH_TIME = 2048 * PASSES;
  localparam int REG_TIMEOUT = 400;

  // Beats of a waiting packet that the ingress buffer may take
  localparam int WAITING_BEATS = 3;

  localparam logic [31:0] ID_VALUE = 32'h43510001;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(PASSES), 4'(PARTITIONS), 4'(ROWS)};

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_BATCHES_IN = 8'h04;
  localparam logic [7:0] ADDRESS_BATCHES_OUT = 8'h05;
  localparam logic [7:0] ADDRESS_DESCRIPTORS = 8'h06;
  localparam logic [7:0] ADDRESS_MALFORMED = 8'h07;
  localparam logic [7:0] ADDRESS_BATCH_CYCLES = 8'h08;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h09;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h0A;

  // desc_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks
  real clk_period_ns = 0.909;
  real reg_period_ns = 5.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  string test_name = "workload";

  initial begin
    int period_ps = 909;
    int high_ps = 454;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // reg_clk starts out of phase with clk, as the two are asynchronous
  initial begin
    #1.7;
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // Design
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [17:0] s_axis_tuser = '0;
  logic [95:0] desc_data;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  arad_cq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Failures are counted and the run goes on, up to a limit
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $error("stopping after %0d failures", failures);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL at cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $error("watchdog");
    end
  end

  // ---------------------------------------------------------------------
  // Model and what is in flight

  cq_reference model = new();
  cq_batch emit_queue [$];
  int emit_position = 0;
  int emit_previous_list = -1;
  int emit_hits [QUERIES];
  longint commit_cycle [int];
  longint first_valid_cycle [int];
  longint end_cycle [int];

  // Counts since the core reset or CLEAR, as the registers should hold them
  int count_in = 0;
  int count_out = 0;
  int count_descriptors = 0;
  int count_malformed = 0;

  // Over the run
  int checked_batches = 0;
  int checked_exact = 0;
  int checked_descriptors = 0;

  // Core reset bookkeeping
  bit core_checking = 1'b0;
  bit core_quiet = 1'b0;
  int lost_beats = 0;
  int core_ack_edges = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  // Beats of a waiting table and of what follows it
  bit table_held = 1'b0;
  logic [255:0] held_data [$];
  bit held_last [$];
  logic [17:0] held_user [$];

  // Ingress driver state
  cq_packet ingress_queue [$];
  cq_packet ingress_packet = null;
  int ingress_beat = 0;
  int ingress_idle = 0;
  bit ingress_offered = 1'b0;
  bit ingress_immediate = 1'b0;
  bit ingress_hold = 1'b1;
  bit ingress_junk = 1'b1;
  bit taken_at_edge = 1'b0;
  longint ingress_previous_taken = 0;
  int rate_run = 0;
  int rate_interval = 0;

  // Descriptor port state
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit desc_hold_pending = 1'b0;
  logic [95:0] desc_previous = '0;
  longint stall_run = 0;
  longint stall_longest = 0;

  function automatic string hex96(logic [95:0] value);
    return $sformatf("%024x", value);
  endfunction

  // ---------------------------------------------------------------------
  // Core clock monitor: sampled at the rising edge, before it takes effect

  function automatic void core_reset_acted();
    core_checking = 1'b1;
    emit_queue.delete();
    emit_position = 0;
    emit_previous_list = -1;
    foreach (emit_hits[q]) begin
      emit_hits[q] = 0;
    end
    model.core_reset();
    table_held = 1'b0;
    held_data.delete();
    held_last.delete();
    held_user.delete();
    count_in = 0;
    count_out = 0;
    count_descriptors = 0;
    count_malformed = 0;
    desc_hold_pending = 1'b0;
    stall_run = 0;
  endfunction

  function automatic void ingress_beat_taken();
    int expected;
    longint interval;

    // Beat rates, once eight beats in a row were offered as soon as the one
    // before was taken, so that the ingress buffer has filled
    expected = !model.in_packet ? 0 : model.dropping ? 1 : beat_interval(model.kind);
    if (ingress_packet != null && ingress_immediate && expected != 0 && expected == rate_interval) begin
      rate_run++;
    end else begin
      rate_run = 0;
    end
    rate_interval = expected;
    interval = cycle - ingress_previous_taken;
    if (rate_run >= 8 && interval != expected) begin
      fail($sformatf("%s beat %0d taken %0d cycles after the one before, expected %0d", ingress_packet.name, ingress_beat,
                     interval, expected));
    end
    ingress_previous_taken = cycle;

    // A table waits for every batch committed before it to end, and so do
    // the beats behind it
    if (!model.in_packet && !table_held && emit_queue.size() > 0 &&
        (int'(s_axis_tuser[1:0]) == KIND_CENTROIDS || int'(s_axis_tuser[1:0]) == KIND_DESCRIPTORS)) begin
      table_held = 1'b1;
    end
    if (table_held) begin
      held_data.push_back(s_axis_tdata);
      held_last.push_back(s_axis_tlast);
      held_user.push_back(s_axis_tuser);
    end else begin
      model_beat(s_axis_tdata, s_axis_tlast, s_axis_tuser);
    end
  endfunction

  function automatic void model_beat(logic [255:0] data, bit last, logic [17:0] user);
    int events;
    cq_batch batch;
    events = model.take_beat(data, last, user);
    if ((events & (EVENT_SHORT | EVENT_LONG | EVENT_UNKNOWN)) != 0) begin
      count_malformed++;
    end
    if ((events & EVENT_COMMIT) != 0) begin
      batch = model.last_batch;
      emit_queue.push_back(batch);
      commit_cycle[batch.index] = cycle;
      count_in++;
    end
  endfunction

  // Held beats take effect once the table may go on
  function automatic void release_table();
    table_held = 1'b0;
    while (held_data.size() > 0) begin
      model_beat(held_data.pop_front(), held_last.pop_front(), held_user.pop_front());
    end
  endfunction

  function automatic void descriptor_taken(logic [95:0] data);
    cq_batch batch = emit_queue[0];
    cq_expected expected;
    int list_id = int'(data[49:39]);
    logic [15:0] mask = data[65:50];
    bit last = data[82];

    if (data[81:66] !== batch.tag) begin
      fail($sformatf("batch %0d descriptor %0d: tag %04x, expected %04x", batch.index, emit_position, data[81:66], batch.tag));
    end
    if (int'(data[95:88]) != batch.number % 256) begin
      fail($sformatf("batch %0d descriptor %0d: batch_number %0d, expected %0d", batch.index, emit_position,
                     data[95:88], batch.number % 256));
    end
    if (mask == '0) begin
      fail($sformatf("batch %0d descriptor %0d: empty query_mask", batch.index, emit_position));
    end
    if (int'(data[87:83]) != popcount16(mask)) begin
      fail($sformatf("batch %0d descriptor %0d: query_count %0d for mask %04x", batch.index, emit_position, data[87:83], mask));
    end
    if (list_id <= emit_previous_list) begin
      fail($sformatf("batch %0d descriptor %0d: list %0d after list %0d", batch.index, emit_position, list_id,
                     emit_previous_list));
    end
    if (batch.exact) begin
      if (emit_position >= batch.descriptors.size()) begin
        fail($sformatf("batch %0d: descriptor %0d beyond the %0d expected: %s", batch.index, emit_position,
                       batch.descriptors.size(), hex96(data)));
      end else begin
        expected = batch.descriptors[emit_position];
        if (((data ^ expected.data) & expected.care) != '0) begin
          fail($sformatf("batch %0d descriptor %0d: got %s, expected %s (list %0d mask %04x last %0d, expected list %0d mask %04x last %0d)",
                         batch.index, emit_position, hex96(data), hex96(expected.data), list_id, mask, last,
                         int'(expected.data[49:39]), expected.data[65:50], expected.data[82]));
        end
      end
    end

    for (int q = 0; q < QUERIES; q++) begin
      emit_hits[q] += int'(mask[q]);
    end
    emit_previous_list = list_id;
    emit_position++;
    count_descriptors++;
    checked_descriptors++;

    if (last) begin
      if (batch.exact && emit_position != batch.descriptors.size()) begin
        fail($sformatf("batch %0d: last flag on descriptor %0d of %0d", batch.index, emit_position, batch.descriptors.size()));
      end
      for (int q = 0; q < QUERIES; q++) begin
        if (emit_hits[q] != TOPK) begin
          fail($sformatf("batch %0d: query %0d probes %0d lists", batch.index, q, emit_hits[q]));
        end
        emit_hits[q] = 0;
      end
      if (emit_position < TOPK || emit_position > QUERIES * TOPK) begin
        fail($sformatf("batch %0d: %0d descriptors", batch.index, emit_position));
      end
      end_cycle[batch.index] = cycle;
      checked_batches++;
      checked_exact += int'(batch.exact);
      count_out++;
      void'(emit_queue.pop_front());
      emit_position = 0;
      emit_previous_list = -1;
    end
  endfunction

  function automatic void descriptor_port();
    if (rst_n && desc_hold_pending) begin
      if (!desc_valid) begin
        fail("desc_valid fell before its descriptor was taken");
      end else if (desc_data !== desc_previous) begin
        fail($sformatf("desc_data changed from %s to %s before it was taken", hex96(desc_previous), hex96(desc_data)));
      end
    end
    if (desc_valid && emit_queue.size() == 0) begin
      fail($sformatf("desc_valid with no descriptor due: %s", hex96(desc_data)));
    end
    if (desc_valid && emit_queue.size() > 0 && !first_valid_cycle.exists(emit_queue[0].index)) begin
      first_valid_cycle[emit_queue[0].index] = cycle;
    end
    if (desc_valid && !desc_ready) begin
      stall_run++;
      if (stall_run > stall_longest) begin
        stall_longest = stall_run;
      end
    end else begin
      stall_run = 0;
    end
    if (desc_valid && desc_ready && emit_queue.size() > 0) begin
      descriptor_taken(desc_data);
    end
    desc_hold_pending = rst_n && desc_valid && !desc_ready;
    desc_previous = desc_data;
  endfunction

  always @(posedge clk) begin
    longint fall_edge;
    longint since_rise;
    fall_edge = cycle - core_fall_cycle + 1;
    since_rise = cycle - core_rise_cycle;

    // Edge 4 is the last at which the core can still acknowledge, and from
    // edge 5 the driver lets go of its packet
    if (!rst_n && fall_edge == RESET_QUIET_EDGE - 1) begin
      core_ack_edges = 0;
    end
    if (!rst_n && fall_edge == RESET_QUIET_EDGE) begin
      core_reset_acted();
      ingress_hold = 1'b1;
    end
    core_quiet = (!rst_n && fall_edge >= RESET_QUIET_EDGE) || (rst_n && since_rise < FIRST_BEAT_CYCLES);

    taken_at_edge = s_axis_tvalid && s_axis_tready;
    if (core_checking) begin
      if (core_quiet && s_axis_tready) begin
        fail($sformatf("s_axis_tready high at %s", rst_n ? $sformatf("%0d cycles after rst_n rose", since_rise) :
                       $sformatf("rising edge %0d after rst_n fell", fall_edge)));
      end
      if (core_quiet && desc_valid) begin
        fail($sformatf("desc_valid high at rising edge %0d after rst_n fell", fall_edge));
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (rst_n) begin
          ingress_beat_taken();
        end else begin
          lost_beats++;
        end
      end
      descriptor_port();
      if (table_held && emit_queue.size() == 0) begin
        release_table();
      end
    end
  end

  // ---------------------------------------------------------------------
  // Ingress driver: beats change at the falling edge

  always @(negedge clk) begin
    if (ingress_offered && taken_at_edge) begin
      ingress_packet.taken_cycle.push_back(cycle - 1);
      ingress_beat++;
      ingress_offered = 1'b0;
      ingress_idle = 0;
      if (ingress_beat == ingress_packet.beats()) begin
        ingress_packet.done = 1'b1;
        ingress_packet = null;
      end
    end

    if (ingress_hold) begin
      if (ingress_packet != null) begin
        ingress_packet.done = 1'b1;
      end
      ingress_packet = null;
      ingress_offered = 1'b0;
    end else begin
      if (ingress_packet == null && ingress_queue.size() > 0) begin
        ingress_packet = ingress_queue.pop_front();
        ingress_beat = 0;
        ingress_idle = 0;
      end
      if (ingress_packet != null && !ingress_offered) begin
        if (cycle >= ingress_packet.not_before[ingress_beat] && ingress_idle >= ingress_packet.gap[ingress_beat]) begin
          ingress_offered = 1'b1;
          ingress_immediate = (ingress_idle == 0);
        end else begin
          ingress_idle++;
        end
      end
    end

    s_axis_tvalid = ingress_offered;
    if (ingress_offered) begin
      s_axis_tdata = ingress_packet.data[ingress_beat];
      s_axis_tlast = ingress_packet.last[ingress_beat];
      s_axis_tuser = (ingress_beat == 0) ? ingress_packet.user : 18'($urandom());
    end else if (ingress_junk) begin
      s_axis_tdata = random_beat();
      s_axis_tlast = 1'($urandom());
      s_axis_tuser = 18'($urandom());
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: desc_ready = 1'b1;
      READY_LOW: desc_ready = 1'b0;
      default: desc_ready = ($urandom_range(99) < ready_percent);
    endcase
  end

  // ---------------------------------------------------------------------
  // Register port

  bit reg_request_active = 1'b0;
  bit reg_abort = 1'b0;
  int reg_acks = 0;
  logic reg_previous_ack = 1'b0;
  logic reg_previous_req = 1'b0;
  logic [31:0] reg_previous_rdata = '0;
  realtime reg_ack_time = 0.0;

  // Rising reg_clk edges since reg_rst_n fell, and whether an access was
  // pending then. Before the power-on reset has acted anything may happen.
  int reg_fall_edge = 0;
  bit reg_cut_request = 1'b1;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_fall_edge++;
    end
    if (!rst_n) begin
      core_ack_edges++;
    end

    if (!reg_rst_n && reg_fall_edge >= RESET_QUIET_EDGE && reg_ack) begin
      fail($sformatf("reg_ack high at reg_clk edge %0d after reg_rst_n fell", reg_fall_edge));
    end
    if (reg_ack && !reg_previous_ack) begin
      if (!reg_rst_n) begin
        if (!reg_cut_request) begin
          fail($sformatf("reg_ack rose at reg_clk edge %0d after reg_rst_n fell, with no access pending", reg_fall_edge));
        end
      end else begin
        reg_acks++;
        if (!reg_request_active) begin
          fail("reg_ack rose with no request pending");
        end else if (reg_acks > 1) begin
          fail($sformatf("request at address %02x acknowledged %0d times", reg_addr, reg_acks));
        end
      end
      if (core_checking && !rst_n && core_ack_edges > CORE_ACK_CROSSING_EDGES) begin
        fail($sformatf("reg_ack rose at reg_clk edge %0d after the core reset took effect", core_ack_edges));
      end
    end
    if (reg_rst_n && reg_previous_ack && reg_previous_req && reg_req && !reg_ack) begin
      fail("reg_ack fell while reg_req was high");
    end
    if (reg_rst_n && reg_previous_ack && reg_ack && reg_rdata !== reg_previous_rdata) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    reg_previous_ack = reg_ack;
    reg_previous_req = reg_req;
    reg_previous_rdata = reg_rdata;
  end

  // One four-phase access; returns without an acknowledge when a register
  // port reset cuts it
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited = 0;
    acknowledged = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_active = 1'b1;
    reg_acks = 0;

    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        break;
      end
      if (reg_ack) begin
        acknowledged = 1'b1;
        read_data = reg_rdata;
        reg_ack_time = $realtime;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %02x", address));
        break;
      end
    end
    if (reg_abort || !acknowledged) begin
      reg_req = 1'b0;
      reg_request_active = 1'b0;
      return;
    end

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high for address %02x", address));
        break;
      end
    end
    reg_request_active = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    reg_access(1'b0, address, '0, value, acknowledged);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit acknowledged;
    reg_access(1'b1, address, value, ignored, acknowledged);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%02x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
    end
  endtask

  // A counter read while it may move lies between its values at the request
  // and at the acknowledge
  function automatic int counter_value(logic [7:0] address);
    case (address)
      ADDRESS_BATCHES_IN: return count_in;
      ADDRESS_BATCHES_OUT: return count_out;
      ADDRESS_DESCRIPTORS: return count_descriptors;
      default: return count_malformed;
    endcase
  endfunction

  task automatic reg_expect_between(input logic [7:0] address, input string name);
    logic [31:0] value;
    int low;
    bit acknowledged;
    low = counter_value(address);
    reg_access(1'b0, address, '0, value, acknowledged);
    if (int'(value) < low || int'(value) > counter_value(address)) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, counter_value(address)));
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets. rst_n changes at a falling edge of clk. The driver goes on
  // offering beats as the pin falls and lets go of its packet once tready
  // must be low; it may offer a beat in the first cycle after the pin rises.
  // The task returns once the driver has let go, and core_reset_end keeps
  // the reset at its minimum length unless called later.

  task automatic core_reset_start();
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    core_ack_edges = 0;
    repeat (RESET_QUIET_EDGE) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic core_reset_end();
    while (cycle < core_fall_cycle + CORE_RESET_CYCLES - 1) begin
      @(negedge clk);
    end
    @(posedge clk);
    ingress_hold = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
  endtask

  // The requester is reset with the port, so it drops its request
  task automatic reg_reset_pulse(int cycles);
    reg_cut_request = reg_request_active;
    reg_fall_edge = 0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_abort = 1'b1;
    #(cycles * reg_period_ns);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // Both resets at their minimum lengths from time 0, out of any start state
  task automatic power_on_reset();
    ingress_hold = 1'b1;
    fork
      core_reset_end();
      begin
        #(REG_RESET_CYCLES * reg_period_ns);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge reg_clk);
  endtask

  // ---------------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic send(cq_packet packet);
    ingress_queue.push_back(packet);
  endtask

  task automatic wait_sent(cq_packet packet);
    while (!packet.done) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ingress_idle();
    while (ingress_queue.size() > 0 || ingress_packet != null) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_committed(int index);
    while (!commit_cycle.exists(index)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ended(int index);
    while (!end_cycle.exists(index)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_emitted();
    wait_ingress_idle();
    while (emit_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // Beats not offered before the given cycles
  function automatic void pace(cq_packet packet, int first_beat, int count, longint from_cycle);
    for (int beat = first_beat; beat < first_beat + count && beat < packet.beats(); beat++) begin
      packet.not_before[beat] = from_cycle + (beat - first_beat);
    end
  endfunction

  // Beats of a packet taken before the given cycle, while it had to wait
  function automatic int waiting_beats(cq_packet packet, longint before_cycle);
    int count = 0;
    foreach (packet.taken_cycle[n]) begin
      count += int'(packet.taken_cycle[n] < before_cycle);
    end
    return count;
  endfunction

  function automatic void random_gaps(cq_packet packet, int percent, int longest);
    for (int beat = 1; beat < packet.beats(); beat++) begin
      packet.gap[beat] = ($urandom_range(99) < percent) ? int'($urandom_range(longest, 1)) : 0;
    end
  endfunction

  cq_centroid_set centroid_values = new();
  cq_descriptor_set descriptor_values = new();

  task automatic load_tables(bit probe_set);
    if (probe_set) begin
      centroid_values = probe_centroids();
    end else begin
      centroid_values.randomize_all();
    end
    descriptor_values.randomize_all();
    send(centroid_packet("centroid table", centroid_values, CENTROID_BEATS));
    send(descriptor_packet("descriptor table", descriptor_values, DESCRIPTOR_BEATS));
  endtask

  function automatic cq_packet random_batch(string name);
    cq_query_set queries = new();
    queries.randomize_all();
    return query_packet(name, queries, 16'($urandom()), QUERY_BEATS);
  endfunction

  task automatic check_counters();
    reg_expect(ADDRESS_BATCHES_IN, 32'(count_in), "BATCHES_IN");
    reg_expect(ADDRESS_BATCHES_OUT, 32'(count_out), "BATCHES_OUT");
    reg_expect(ADDRESS_DESCRIPTORS, 32'(count_descriptors), "DESCRIPTORS");
    reg_expect(ADDRESS_MALFORMED, 32'(count_malformed), "MALFORMED");
    reg_expect(ADDRESS_ERROR, 32'(model.errors), "ERROR");
  endtask

  task automatic clear_counters();
    reg_write_word(ADDRESS_CLEAR, 32'h1);
    count_in = 0;
    count_out = 0;
    count_descriptors = 0;
    count_malformed = 0;
  endtask

  // Every batch emitted, nothing more comes, and the design is idle
  task automatic finish_run();
    logic [31:0] status;
    ready_mode = READY_HIGH;
    wait_emitted();
    wait_cycles(3000);
    reg_read(ADDRESS_STATUS, status);
    if (status != '0) begin
      fail($sformatf("STATUS reads 0x%08x when idle", status));
    end
    check_counters();
    $display("%0d batches ended, %0d of them checked against the model in all 96 bits, %0d descriptors", checked_batches,
             checked_exact, checked_descriptors);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // workload: four batches of random data, paced one per batch time, with
  // desc_ready high. Batches 1 and 3 carry the same queries, so their walks
  // are equally long and their last descriptors lie exactly two batch times
  // apart if the passes run back to back. The figure is that span over two.

  task automatic test_workload();
    cq_packet batch [4];
    cq_query_set queries = new();
    cq_query_set repeated = new();
    logic [31:0] status;
    longint span;
    int first;

    ingress_junk = 1'b0;
    watchdog_cycles = 60000 + 5 * BATCH_TIME;
    load_tables(1'b0);
    reg_write_word(ADDRESS_SCRATCH, 32'h600DF00D);

    first = model.batches_made;
    queries.randomize_all();
    batch[0] = query_packet("batch 0", queries, 16'h1000, QUERY_BEATS);
    repeated.randomize_all();
    batch[1] = query_packet("batch 1", repeated, 16'h1001, QUERY_BEATS);
    queries.randomize_all();
    batch[2] = query_packet("batch 2", queries, 16'h1002, QUERY_BEATS);
    batch[3] = query_packet("batch 3", repeated, 16'h1003, QUERY_BEATS);

    send(batch[0]);
    wait_committed(first);
    pace(batch[1], 0, 1, commit_cycle[first] + 4096);
    send(batch[1]);
    wait_committed(first + 1);
    for (int b = 2; b < 4; b++) begin
      pace(batch[b], 0, 1, commit_cycle[first + b - 1] + BATCH_TIME);
      send(batch[b]);
      if (b == 2) begin
        wait_until_cycle(commit_cycle[first] + 8000);
        reg_read(ADDRESS_STATUS, status);
        if (status != 32'h1A) begin
          fail($sformatf("STATUS reads 0x%08x during passes with two batches held, expected 0x0000001a", status));
        end
      end
      wait_committed(first + b);
    end
    wait_ended(first + 3);

    for (int b = 1; b < 4; b++) begin
      $display("batch %0d ended %0d cycles after batch %0d", b, end_cycle[first + b] - end_cycle[first + b - 1], b - 1);
    end
    span = end_cycle[first + 3] - end_cycle[first + 1];
    $display("FIGURE batch_cycles %0d", (span + 1) / 2);
    if (span != 2 * BATCH_TIME) begin
      fail($sformatf("batches 1 to 3 took %0d cycles, expected %0d", span, 2 * BATCH_TIME));
    end

    reg_expect(ADDRESS_BATCH_CYCLES, 32'(end_cycle[first + 3] - end_cycle[first + 2]), "BATCH_CYCLES");
    check_counters();
    reg_expect(ADDRESS_SCRATCH, 32'h600DF00D, "SCRATCH");
    clear_counters();
    for (logic [7:0] address = ADDRESS_BATCHES_IN; address <= ADDRESS_BATCH_CYCLES; address++) begin
      reg_expect(address, '0, "counter after CLEAR");
    end
    reg_expect(ADDRESS_SCRATCH, 32'h600DF00D, "SCRATCH after CLEAR");
    finish_run();
  endtask

  // backpressure: desc_ready low for over 20,000 cycles from the first
  // descriptor of batch 0, while batches 2 and 3 arrive

  task automatic test_backpressure();
    cq_packet batch [5];
    logic [31:0] status;
    longint valid_at;
    int first;
    int early;

    watchdog_cycles = 80000 + 7 * BATCH_TIME;
    load_tables(1'b0);
    ready_mode = READY_LOW;
    first = model.batches_made;
    for (int b = 0; b < 5; b++) begin
      batch[b] = random_batch($sformatf("batch %0d", b));
    end
    send(batch[0]);
    send(batch[1]);
    while (!first_valid_cycle.exists(first)) begin
      @(posedge clk);
    end
    valid_at = first_valid_cycle[first];
    pace(batch[2], 0, 1, valid_at + 4000);
    send(batch[2]);
    pace(batch[3], 0, 1, valid_at + BATCH_TIME + 1000);
    send(batch[3]);

    // Batch 4 finds both halves full, and waits at its first beat until
    // batch 2 starts its last pass, which is after the stall
    pace(batch[4], 0, 1, valid_at + BATCH_TIME + 2000);
    send(batch[4]);

    // Batch 0 walks, batch 1 has marked its table, 2 and 3 wait for passes
    wait_committed(first + 3);
    wait_until_cycle(valid_at + BATCH_TIME + 3000);
    reg_read(ADDRESS_STATUS, status);
    if (status != 32'b111100) begin
      fail($sformatf("STATUS reads 0x%08x while descriptors wait, expected 0x0000003c", status));
    end
    reg_expect(ADDRESS_BATCHES_OUT, '0, "BATCHES_OUT while descriptors wait");

    wait_until_cycle(valid_at + 20500);
    $display("desc_ready held low for %0d cycles with desc_valid high", stall_longest);
    if (stall_longest <= 20000) begin
      fail($sformatf("desc_valid waited only %0d cycles", stall_longest));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    // Counters read while descriptors are taken
    wait_cycles(40);
    reg_expect_between(ADDRESS_DESCRIPTORS, "DESCRIPTORS while descriptors are taken");
    reg_expect_between(ADDRESS_BATCHES_OUT, "BATCHES_OUT while descriptors are taken");
    wait_committed(first + 4);
    early = waiting_beats(batch[4], valid_at + 20500 + (PASSES - 1) * 2048);
    $display("%0d beats of batch 4 were taken while both buffer halves held a batch", early);
    if (early > WAITING_BEATS) begin
      fail($sformatf("%0d beats of batch 4 were taken before batch 2 can have started its last pass", early));
    end
    wait_emitted();
    finish_run();
  endtask

  // stress: six batches with gaps between beats and random desc_ready, a
  // malformed packet after each, a descriptor table reloaded between them,
  // and counters read while they move

  task automatic test_stress();
    cq_packet packet;
    logic [31:0] value;
    int first;

    watchdog_cycles = 60000 + 8 * BATCH_TIME;
    centroid_values.randomize_all();
    descriptor_values.randomize_all();
    packet = centroid_packet("centroid table with gaps", centroid_values, CENTROID_BEATS);
    random_gaps(packet, 5, 3);
    send(packet);
    packet = descriptor_packet("descriptor table with gaps", descriptor_values, DESCRIPTOR_BEATS);
    random_gaps(packet, 20, 6);
    send(packet);

    ready_mode = READY_RANDOM;
    first = model.batches_made;
    for (int b = 0; b < 6; b++) begin
      packet = random_batch($sformatf("batch %0d", b));
      random_gaps(packet, 30, 4);
      send(packet);
      send(unknown_packet("unknown packet", 1 + b % 3));
      if (b == 3) begin
        descriptor_values.randomize_all();
        packet = descriptor_packet("reloaded descriptor table", descriptor_values, DESCRIPTOR_BEATS);
        random_gaps(packet, 10, 3);
        send(packet);
      end
    end

    for (int b = 0; b < 6; b++) begin
      ready_percent = 20 + int'($urandom_range(80));
      wait_ended(first + b);
      wait_cycles($urandom_range(600));
      reg_expect_between(ADDRESS_DESCRIPTORS, "DESCRIPTORS during traffic");
      reg_expect_between(ADDRESS_BATCHES_IN, "BATCHES_IN during traffic");
      reg_expect_between(ADDRESS_BATCHES_OUT, "BATCHES_OUT during traffic");
      reg_expect_between(ADDRESS_MALFORMED, "MALFORMED during traffic");
      value = $urandom();
      reg_write_word(ADDRESS_SCRATCH, value);
      reg_expect(ADDRESS_SCRATCH, value, "SCRATCH during traffic");
    end
    finish_run();
  endtask

  // probes: a table built so that every query of a pass probes eight lists
  // in eight different mask words, two queries of a pass probe one word (as
  // neighbouring lists, and as the same lists), one query is all zero, and
  // one ranks centroids repeated across the partitions. The next batch is
  // streamed in bursts during every pass of the batch before it, the bursts
  // stepping through the first 64 cycles of the passes.

  localparam int NO_GROUP = -1;
  localparam int RANDOM_QUERY = 99;

  function automatic cq_packet planned_batch(string name, int plan [QUERIES], logic [15:0] tag);
    cq_query_set queries = new();
    for (int q = 0; q < QUERIES; q++) begin
      if (plan[q] == RANDOM_QUERY) begin
        queries.randomize_query(q);
      end else begin
        group_query(queries, q, plan[q]);
      end
    end
    return query_packet(name, queries, tag, QUERY_BEATS);
  endfunction

  task automatic stream_during_passes(cq_packet packet, longint pass_zero, int phase);
    int per_pass = (QUERY_BEATS + PASSES - 1) / PASSES;
    for (int pass = 0; pass < PASSES; pass++) begin
      pace(packet, pass * per_pass, per_pass, pass_zero + longint'(pass) * 2048 + 8 * pass + phase);
    end
  endtask

  task automatic test_probes();
    int plan_x [QUERIES] = '{NO_GROUP, 0, 14, 15, 3, 3, REPEATED_GROUP, 1, 2, 4, 5, 6, 7, 8, 9, 10};
    int plan_z [QUERIES] = '{11, 12, 13, REPEATED_GROUP, NO_GROUP, 14, 15, 3, 3, 0, 1, 2, 4, 5, RANDOM_QUERY, RANDOM_QUERY};
    cq_packet x;
    cq_packet y;
    cq_packet z;
    int repeated_ranking [TOPK] = '{40, 552, 1064, 41, 553, 1065, 1577, 200};
    cq_batch batch;
    int first;
    longint start;

    watchdog_cycles = 60000 + 5 * BATCH_TIME;
    load_tables(1'b1);
    first = model.batches_made;
    x = planned_batch("batch x", plan_x, 16'h2000);
    y = random_batch("batch y");
    z = planned_batch("batch z", plan_z, 16'h2002);

    send(x);
    wait_committed(first);
    start = commit_cycle[first];
    stream_during_passes(y, start, 0);
    send(y);
    stream_during_passes(z, start + BATCH_TIME, 4);
    send(z);

    // The data set does what it was built for, as the model ranks it
    batch = model.last_batch;
    for (int k = 0; k < TOPK; k++) begin
      if (batch.probes[0][k] != k) begin
        fail($sformatf("probe set: the all-zero query ranks list %0d at %0d", batch.probes[0][k], k));
      end
      if (batch.probes[6][k] != repeated_ranking[k]) begin
        fail($sformatf("probe set: the repeated centroids rank list %0d at %0d", batch.probes[6][k], k));
      end
      if (batch.probes[2][k] / 8 != batch.probes[3][k] / 8 || batch.probes[4][k] != batch.probes[5][k]) begin
        fail("probe set: queries 2 and 3, or 4 and 5, do not share mask words");
      end
    end
    for (int q = 1; q < QUERIES; q++) begin
      if (q != 6 && !distinct_words(batch, q)) begin
        fail($sformatf("probe set: query %0d probes two lists in one mask word", q));
      end
    end
    wait_committed(first + 2);
    finish_run();
  endtask

  function automatic bit distinct_words(cq_batch batch, int q);
    for (int j = 0; j < TOPK; j++) begin
      for (int k = j + 1; k < TOPK; k++) begin
        if (batch.probes[q][j] / 8 == batch.probes[q][k] / 8) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // malformed: every malformed packet, the error bits and MALFORMED, and a
  // third batch and tables that arrive while batches are in flight

  task automatic test_malformed();
    cq_query_set queries = new();
    cq_query_set a_queries = new();
    cq_query_set b_queries = new();
    cq_query_set c_queries = new();
    cq_query_set d_queries = new();
    cq_query_set e_queries = new();
    cq_query_set f_queries = new();
    cq_packet packet;
    cq_packet a;
    cq_packet b;
    cq_packet c;
    cq_packet d;
    cq_packet e;
    cq_packet f;
    cq_packet centroids;
    cq_packet descriptors;
    cq_packet short_table;
    logic [31:0] status;
    int first;
    int early;

    watchdog_cycles = 70000 + 8 * BATCH_TIME;

    // Long tables: written in full, the rest dropped at the query rate
    centroid_values.randomize_all();
    descriptor_values.randomize_all();
    send(centroid_packet("long centroid table", centroid_values, CENTROID_BEATS + 3));
    send(descriptor_packet("long descriptor table", descriptor_values, DESCRIPTOR_BEATS + 20));
    wait_ingress_idle();
    wait_cycles(20);
    check_counters();
    reg_write_word(ADDRESS_ERROR, 32'h2);
    model.errors[ERROR_LONG] = 1'b0;
    reg_expect(ADDRESS_ERROR, '0, "ERROR after clearing long");

    // Malformed batches and unknown packets
    queries.randomize_all();
    send(query_packet("short batch", queries, 16'h3000, 10));
    send(query_packet("long batch", queries, 16'h3001, QUERY_BEATS + 5));
    send(unknown_packet("unknown packet", 40));
    send(unknown_packet("one-beat unknown packet", 1));
    send(query_packet("one-beat batch", queries, 16'h3002, 1));
    packet = unknown_packet("unknown packet with gaps", 12);
    random_gaps(packet, 50, 5);
    send(packet);
    wait_ingress_idle();
    wait_cycles(20);
    check_counters();
    reg_write_word(ADDRESS_ERROR, 32'h0);
    reg_expect(ADDRESS_ERROR, 32'h7, "ERROR after writing 0");
    reg_write_word(ADDRESS_ERROR, 32'h1);
    reg_expect(ADDRESS_ERROR, 32'h6, "ERROR after clearing short");
    reg_write_word(ADDRESS_ERROR, 32'hFFFFFFF8);
    reg_expect(ADDRESS_ERROR, 32'h6, "ERROR after writing reserved bits");
    reg_write_word(ADDRESS_ERROR, 32'h6);
    reg_expect(ADDRESS_ERROR, '0, "ERROR after clearing long and unknown");
    model.errors = '0;

    // Batches a and b take the halves that the dropped ones left free, and c,
    // sent right behind them, waits until a has started its last pass. Its
    // first beats are rows of queries 0 and 1 of half 0, which a may not have
    // read yet while b's query writes hold the buffer port, so a beat of c
    // used early changes a's descriptors.
    first = model.batches_made;
    a_queries.randomize_all();
    b_queries.randomize_all();
    c_queries.randomize_all();
    c_queries.copy_query(QUERIES - 1, b_queries, QUERIES - 1);
    a = query_packet("batch a", a_queries, 16'h3010, QUERY_BEATS);
    b = query_packet("batch b", b_queries, 16'h3011, QUERY_BEATS);
    c = query_packet("batch c", c_queries, 16'h3012, QUERY_BEATS);

    // A short centroid table then waits for a, b and c. Its first three
    // beats, which the ingress may take while it waits, carry query 15 of b
    // (and of c) as centroid 0 and b's query 14 as half of centroid 1. Those
    // queries are scored in the last passes of b and c, long after, so a beat
    // used early shows in their descriptors. The other new centroids copy the
    // queries of a, b and c, so a batch scored on the new table by mistake
    // would probe other lists.
    centroid_values.randomize_all();
    for (int q = 0; q < QUERIES; q++) begin
      for (int dimension = 0; dimension < dimension_count; dimension++) begin
        centroid_values.value[2 + q][dimension] = a_queries.value[q][dimension];
        centroid_values.value[2 + QUERIES + q][dimension] = b_queries.value[q][dimension];
        centroid_values.value[2 + 2 * QUERIES + q][dimension] = c_queries.value[q][dimension];
      end
    end
    for (int dimension = 0; dimension < dimension_count; dimension++) begin
      centroid_values.value[0][dimension] = b_queries.value[QUERIES - 1][dimension];
      centroid_values.value[1][dimension] = b_queries.value[QUERIES - 2][dimension];
    end
    centroids = centroid_packet("short centroid table", centroid_values, 300);

    // Batch d, scored on the new centroids, probes lists 0 and 1 with its
    // queries 0 and 1. A short descriptor table then waits for d, and its
    // first beats carry lists 0 to 11, so a beat used early changes d's
    // descriptors. Batch e waits behind the table and uses both new tables.
    d_queries.randomize_all();
    d_queries.copy_query(0, b_queries, QUERIES - 1);
    d_queries.copy_query(1, b_queries, QUERIES - 2);
    d = query_packet("batch d", d_queries, 16'h3013, QUERY_BEATS);
    descriptor_values.randomize_all();
    descriptors = descriptor_packet("short descriptor table", descriptor_values, 100);
    e_queries.randomize_all();
    e_queries.copy_query(0, b_queries, QUERIES - 1);
    e = query_packet("batch e", e_queries, 16'h3014, QUERY_BEATS);

    send(a);
    send(b);
    send(c);
    send(centroids);
    send(d);
    send(descriptors);
    send(e);

    wait_committed(first + 1);
    if (b.taken_cycle[0] - a.taken_cycle[QUERY_BEATS - 1] > 16) begin
      fail($sformatf("batch b waited %0d cycles behind batch a", b.taken_cycle[0] - a.taken_cycle[QUERY_BEATS - 1]));
    end
    wait_committed(first + 2);
    early = waiting_beats(c, commit_cycle[first] + (PASSES - 1) * 2048);
    $display("%0d beats of batch c were taken while both buffer halves held a batch", early);
    if (early > WAITING_BEATS) begin
      fail($sformatf("%0d beats of batch c were taken before batch a can have started its last pass", early));
    end

    wait_cycles(2000);
    reg_read(ADDRESS_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS reads 0x%08x while the centroid table waits", status));
    end
    wait_ended(first + 2);
    wait_sent(centroids);
    early = waiting_beats(centroids, end_cycle[first + 2] + 1);
    $display("%0d beats of the centroid table were taken before batch c's last descriptor", early);
    if (early > WAITING_BEATS) begin
      fail($sformatf("%0d beats of the centroid table were taken before batch c's last descriptor", early));
    end

    wait_committed(first + 3);
    wait_cycles(2000);
    reg_read(ADDRESS_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS reads 0x%08x while the descriptor table waits", status));
    end
    wait_ended(first + 3);
    wait_sent(descriptors);
    early = waiting_beats(descriptors, end_cycle[first + 3] + 1);
    $display("%0d beats of the descriptor table were taken before batch d's last descriptor", early);
    if (early > WAITING_BEATS) begin
      fail($sformatf("%0d beats of the descriptor table were taken before batch d's last descriptor", early));
    end

    // A descriptor table of two beats, short, waits for e with batch f behind
    // it, so the ingress may hold all of the table and a beat of f. Until e
    // ends neither is counted: ERROR.short stays clear, MALFORMED and
    // BATCHES_IN stay as they were. Then f is scored with lists 0 to 7 new.
    wait_committed(first + 4);
    reg_write_word(ADDRESS_ERROR, 32'h7);
    model.errors = '0;
    descriptor_values.randomize_all();
    short_table = descriptor_packet("two-beat descriptor table", descriptor_values, 2);
    f_queries.randomize_all();
    f_queries.copy_query(0, b_queries, QUERIES - 1);
    f = query_packet("batch f", f_queries, 16'h3015, QUERY_BEATS);
    send(short_table);
    send(f);
    wait_cycles(2000);
    reg_read(ADDRESS_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS reads 0x%08x while the two-beat descriptor table waits", status));
    end
    check_counters();
    wait_ended(first + 4);
    early = waiting_beats(short_table, end_cycle[first + 4] + 1) + waiting_beats(f, end_cycle[first + 4] + 1);
    $display("%0d beats of the two-beat table and batch f were taken before batch e's last descriptor", early);
    if (early > WAITING_BEATS) begin
      fail($sformatf("%0d beats of the two-beat table and batch f were taken before batch e's last descriptor", early));
    end
    wait_emitted();
    wait_cycles(20);
    check_counters();
    finish_run();
  endtask

  // registers: reset values, access types, reserved addresses, CLEAR and
  // the error bits, and the buffer halves and BATCH_CYCLES with batches
  // scored on the random power-up tables

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected_value [256];
    cq_query_set queries = new();
    cq_packet batch [4];
    int first;
    int early;
    int low;
    int high;
    int total;

    watchdog_cycles = 120000 + 5 * BATCH_TIME;
    for (int address = 0; address < 256; address++) begin
      expected_value[address] = '0;
    end
    expected_value[ADDRESS_ID] = ID_VALUE;
    expected_value[ADDRESS_CONFIG] = CONFIG_VALUE;

    for (int address = 0; address < 256; address++) begin
      reg_expect(8'(address), expected_value[address], $sformatf("register 0x%02x after reset", address));
    end
    for (int address = 0; address < 256; address++) begin
      if (address != ADDRESS_SCRATCH) begin
        reg_write_word(8'(address), 32'hFFFFFFFF);
      end
    end
    for (int address = 0; address < 256; address++) begin
      reg_expect(8'(address), expected_value[address], $sformatf("register 0x%02x after writing ones", address));
    end

    // SCRATCH holds every bit
    value = 32'hA5A5A5A5;
    for (int round = 0; round < 4; round++) begin
      reg_write_word(ADDRESS_SCRATCH, value);
      reg_expect(ADDRESS_SCRATCH, value, "SCRATCH");
      value = (round == 0) ? 32'h5A5A5A5A : (round == 1) ? 32'($urandom()) : '0;
    end

    // Errors, CLEAR without bit 0, CLEAR. Three dropped batches, so that a
    // design that gave each of them a buffer half would put the next batch
    // into half 1.
    queries.randomize_all();
    send(unknown_packet("unknown packet", 1));
    send(query_packet("short batch", queries, 16'h4000, 3));
    send(query_packet("long batch", queries, 16'h4001, QUERY_BEATS + 1));
    send(query_packet("batch short by one beat", queries, 16'h4002, QUERY_BEATS - 1));
    wait_ingress_idle();
    wait_cycles(20);
    check_counters();
    reg_write_word(ADDRESS_SCRATCH, 32'h13579BDF);
    reg_write_word(ADDRESS_CLEAR, 32'hFFFFFFFE);
    check_counters();
    clear_counters();
    check_counters();
    reg_expect(ADDRESS_ERROR, 32'h7, "ERROR after CLEAR");
    reg_expect(ADDRESS_SCRATCH, 32'h13579BDF, "SCRATCH after CLEAR");
    reg_expect(ADDRESS_CLEAR, '0, "CLEAR");

    // Batches on the power-up tables: only their form can be checked. Batch
    // 0 takes half 0, batch 1 half 1, and half 0 is free again once batch 0
    // has started its last pass, which is before its first descriptor.
    first = model.batches_made;
    batch[0] = random_batch("batch 0");
    send(batch[0]);
    wait_committed(first);
    wait_cycles(3000);
    reg_expect(ADDRESS_STATUS, 32'h0A, "STATUS during the passes of batch 0 alone");
    batch[1] = random_batch("batch 1");
    send(batch[1]);
    wait_committed(first + 1);
    reg_expect(ADDRESS_STATUS, 32'h1A, "STATUS during passes with two batches held");
    while (!first_valid_cycle.exists(first)) begin
      @(posedge clk);
    end
    reg_read(ADDRESS_STATUS, value);
    if ((value & ~32'h4) != 32'h12) begin
      fail($sformatf("STATUS reads 0x%08x once batch 0 walks, expected 0x00000012 and any walk bit", value));
    end
    wait_ended(first);
    wait_cycles(10);
    reg_expect(ADDRESS_BATCH_CYCLES, '0, "BATCH_CYCLES after one batch");
    check_counters();

    // Batch 2 takes half 0 at once. Batch 3 finds both halves held and waits
    // until batch 1 has started its last pass, which is no sooner than
    // PASSES + PASSES - 1 passes after batch 0 was committed, and then goes
    // on at the query beat rate, long before batch 1's first descriptor.
    batch[2] = random_batch("batch 2");
    batch[3] = random_batch("batch 3");
    send(batch[2]);
    send(batch[3]);
    wait_committed(first + 3);
    early = waiting_beats(batch[3], commit_cycle[first] + (2 * PASSES - 1) * 2048);
    $display("%0d beats of batch 3 were taken while both buffer halves held a batch", early);
    if (early > WAITING_BEATS) begin
      fail($sformatf("%0d beats of batch 3 were taken before batch 1 can have started its last pass", early));
    end
    while (!first_valid_cycle.exists(first + 1)) begin
      @(posedge clk);
    end
    if (commit_cycle[first + 3] + 1000 > first_valid_cycle[first + 1]) begin
      fail($sformatf("batch 3 was committed in cycle %0d, batch 1's first descriptor came in cycle %0d", commit_cycle[first + 3],
                     first_valid_cycle[first + 1]));
    end

    // BATCH_CYCLES is the distance of the last two batch ends. After a CLEAR
    // it reads 0, and the next batch end measures from the last one before
    // the clear.
    wait_ended(first + 1);
    wait_cycles(10);
    reg_expect(ADDRESS_BATCH_CYCLES, 32'(end_cycle[first + 1] - end_cycle[first]), "BATCH_CYCLES");
    check_counters();
    clear_counters();
    reg_expect(ADDRESS_BATCH_CYCLES, '0, "BATCH_CYCLES after CLEAR");
    check_counters();
    wait_ended(first + 2);
    wait_cycles(10);
    reg_expect(ADDRESS_BATCH_CYCLES, 32'(end_cycle[first + 2] - end_cycle[first + 1]), "BATCH_CYCLES after CLEAR and a batch");
    check_counters();
    wait_ended(first + 3);
    wait_cycles(10);
    reg_expect(ADDRESS_BATCH_CYCLES, 32'(end_cycle[first + 3] - end_cycle[first + 2]), "BATCH_CYCLES");
    check_counters();

    // An ERROR write while unknown packets end every cycle leaves the bit set
    for (int n = 0; n < 300; n++) begin
      send(unknown_packet("one-beat unknown packet", 1));
    end
    wait_cycles(10);
    reg_write_word(ADDRESS_ERROR, 32'h4);
    reg_expect(ADDRESS_ERROR, 32'h7, "ERROR written during unknown packets");
    wait_ingress_idle();
    wait_cycles(20);
    check_counters();

    // CLEAR while unknown packets are counted: the count afterwards is of
    // those after the clear, which fell between request and acknowledge
    for (int n = 0; n < 300; n++) begin
      send(unknown_packet("one-beat unknown packet", 1));
    end
    wait_cycles(10);
    low = count_malformed;
    reg_write_word(ADDRESS_CLEAR, 32'h1);
    high = count_malformed;
    wait_ingress_idle();
    wait_cycles(20);
    total = count_malformed;
    reg_read(ADDRESS_MALFORMED, value);
    if (int'(value) < total - high || int'(value) > total - low) begin
      fail($sformatf("MALFORMED reads %0d after a CLEAR during traffic, expected %0d to %0d", value, total - high, total - low));
    end
    clear_counters();
    check_counters();
    finish_run();
  endtask

  // core_reset: from a random start, a core reset while batch 0 walks and
  // batch 1 is in its passes, a batch and a register access in the first
  // cycle after it, a register-port reset during traffic, a core reset that
  // cuts a batch in its last beats, and one that cuts a descriptor table load

  task automatic test_core_reset();
    cq_descriptor_set new_descriptors;
    cq_packet batch [3];
    cq_packet first_after;
    cq_packet cut_batch;
    cq_packet table_packet;
    cq_packet last_batch;
    logic [31:0] value;
    logic [31:0] expected;
    bit acknowledged;
    int first;
    int after_index;
    int cut_beats;

    watchdog_cycles = 70000 + 8 * BATCH_TIME;
    load_tables(1'b0);
    reg_write_word(ADDRESS_SCRATCH, 32'h12345678);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    first = model.batches_made;
    for (int b = 0; b < 3; b++) begin
      batch[b] = random_batch($sformatf("batch %0d", b));
      send(batch[b]);
    end

    // Reset while batch 0 walks. Batches 0 to 2 took halves 0, 1 and 0, and
    // the first batch after the reset takes half 0 again.
    while (!(emit_queue.size() > 0 && emit_queue[0].index == first && emit_position >= 10)) begin
      @(posedge clk);
    end
    $display("core reset after %0d descriptors of batch 0", emit_position);
    core_reset_start();
    ingress_queue.delete();
    first_after = random_batch("batch after reset");
    send(first_after);
    core_reset_end();
    after_index = model.batches_made;
    reg_access(1'b0, ADDRESS_SCRATCH, '0, value, acknowledged);
    if (value !== '0) begin
      fail($sformatf("SCRATCH reads 0x%08x in the first access after the core reset", value));
    end
    if (reg_ack_time <= core_rise_time) begin
      fail("a register access was acknowledged before the core left reset");
    end
    wait_committed(after_index);
    if (first_after.taken_cycle[0] < core_rise_cycle + FIRST_BEAT_CYCLES) begin
      fail($sformatf("first beat taken %0d cycles after the reset", first_after.taken_cycle[0] - core_rise_cycle));
    end
    reg_read(ADDRESS_STATUS, value);
    if (value[4:3] != 2'b01) begin
      fail($sformatf("STATUS reads 0x%08x with the first batch after the core reset, expected half 0 alone", value));
    end
    check_counters();
    reg_expect(ADDRESS_BATCH_CYCLES, '0, "BATCH_CYCLES after the core reset");

    // Register-port reset in the middle of a read, during passes; registers
    // and traffic go on
    reg_write_word(ADDRESS_SCRATCH, 32'hCAFEF00D);
    fork
      reg_access(1'b0, ADDRESS_DESCRIPTORS, '0, value, acknowledged);
      begin
        repeat (3) @(posedge reg_clk);
        #(1.3);
        reg_reset_pulse(REG_RESET_CYCLES);
      end
    join
    if (acknowledged) begin
      fail("a read cut by the register-port reset was acknowledged");
    end
    reg_expect(ADDRESS_SCRATCH, 32'hCAFEF00D, "SCRATCH after the register-port reset");
    check_counters();

    // A second batch ends, so BATCH_CYCLES and every counter hold a value,
    // and an unknown packet sets an error bit
    send(random_batch("batch before the cut"));
    send(unknown_packet("unknown packet before the cut", 2));
    wait_emitted();
    wait_cycles(20);
    reg_expect(ADDRESS_BATCH_CYCLES, 32'(end_cycle[after_index + 1] - end_cycle[after_index]), "BATCH_CYCLES");
    check_counters();

    // A core reset while a batch streams in: its last beats are taken in the
    // edges before tready falls, and it is lost. Every register but ID and
    // CONFIG then reads 0, and BATCH_CYCLES stays 0 after one more batch.
    cut_batch = random_batch("batch cut by the reset");
    send(cut_batch);
    while (cut_batch.taken_cycle.size() < QUERY_BEATS - 2) begin
      @(posedge clk);
    end
    lost_beats = 0;
    core_reset_start();
    $display("%0d beats of the cut batch taken before the reset, %0d in the edges before tready fell",
             cut_batch.taken_cycle.size() - lost_beats, lost_beats);
    ingress_queue.delete();
    core_reset_end();
    for (logic [7:0] address = ADDRESS_ID; address <= ADDRESS_CLEAR; address++) begin
      expected = (address == ADDRESS_ID) ? ID_VALUE : (address == ADDRESS_CONFIG) ? CONFIG_VALUE : '0;
      reg_expect(address, expected, "register after the core reset");
    end
    after_index = model.batches_made;
    send(random_batch("batch after the cut"));
    wait_emitted();
    wait_cycles(20);
    reg_expect(ADDRESS_BATCH_CYCLES, '0, "BATCH_CYCLES after the core reset and one batch");
    check_counters();

    // A core reset cuts a descriptor table. Lists 0 to 399 get new entries,
    // the rest the old ones again, so the beats near the cut write what the
    // table already holds whether or not they land.
    new_descriptors = descriptor_values.copy();
    for (int n = 0; n < 400; n++) begin
      new_descriptors.value[n] = {7'($urandom()), 32'($urandom())};
    end
    table_packet = descriptor_packet("cut descriptor table", new_descriptors, DESCRIPTOR_BEATS);
    send(table_packet);
    cut_beats = 200;
    while (table_packet.taken_cycle.size() < cut_beats) begin
      @(posedge clk);
    end
    descriptor_values = new_descriptors;
    last_batch = random_batch("batch after the cut table");
    core_reset_start();
    ingress_queue.delete();
    send(last_batch);
    core_reset_end();
    wait_emitted();
    finish_run();
  endtask

  // reset_sweep: resets at their minimum lengths started in each cycle of a
  // register access, alone and together, with an access in the first cycle
  // after each reset

  realtime sweep_ack_time = 0.0;
  bit sweep_acknowledged = 1'b0;
  logic [31:0] sweep_read = '0;

  task automatic sweep_access(bit write, logic [7:0] address, logic [31:0] data);
    sweep_acknowledged = 1'b0;
    reg_access(write, address, data, sweep_read, sweep_acknowledged);
    sweep_ack_time = sweep_acknowledged ? reg_ack_time : 0.0;
  endtask

  task automatic after_request(int cycles);
    while (!reg_request_active) begin
      @(negedge clk);
    end
    repeat (cycles) @(negedge clk);
  endtask

  // The core reset, falling while an unknown packet streams in, so that
  // tready is seen to fall, and with a one-beat packet offered in the first
  // cycle after it, which must be counted as malformed on its own
  task automatic sweep_core_reset();
    send(unknown_packet("unknown packet cut by the reset", 64));
    core_reset_start();
    ingress_queue.delete();
    send(unknown_packet("unknown packet after reset", 1));
    core_reset_end();
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] written;
    logic [31:0] previous;
    longint handshake;
    int sweep;

    watchdog_cycles = 200000;

    // Length of one access in core cycles
    handshake = cycle;
    reg_write_word(ADDRESS_SCRATCH, 32'h1);
    handshake = cycle - handshake;
    sweep = int'(handshake) + 4;
    $display("a register access takes %0d core cycles; sweeping %0d start cycles", handshake, sweep);

    // Core reset during a write: performed once, after the reset if its
    // acknowledge had not reached the front end
    for (int start = 0; start < sweep; start++) begin
      written = $urandom() | 32'h1;
      fork
        sweep_access(1'b1, ADDRESS_SCRATCH, written);
        begin
          after_request(start);
          sweep_core_reset();
        end
      join
      if (!sweep_acknowledged) begin
        fail($sformatf("core reset %0d cycles into a write: never acknowledged", start));
      end
      reg_read(ADDRESS_SCRATCH, value);
      if (sweep_ack_time < core_fall_time && value !== '0) begin
        fail($sformatf("core reset %0d cycles into a write acknowledged before it: SCRATCH 0x%08x, expected 0", start, value));
      end else if (sweep_ack_time > core_rise_time && value !== written) begin
        fail($sformatf("core reset %0d cycles into a write acknowledged after it: SCRATCH 0x%08x, expected 0x%08x", start,
                       value, written));
      end else if (value !== '0 && value !== written) begin
        fail($sformatf("core reset %0d cycles into a write: SCRATCH 0x%08x", start, value));
      end
      wait_cycles(10);
      check_counters();
    end

    // Core reset during a read
    for (int start = 0; start < sweep; start++) begin
      written = $urandom() | 32'h1;
      reg_write_word(ADDRESS_SCRATCH, written);
      fork
        sweep_access(1'b0, ADDRESS_SCRATCH, '0);
        begin
          after_request(start);
          sweep_core_reset();
        end
      join
      if (!sweep_acknowledged) begin
        fail($sformatf("core reset %0d cycles into a read: never acknowledged", start));
      end else if (sweep_ack_time < core_fall_time && sweep_read !== written) begin
        fail($sformatf("core reset %0d cycles into a read acknowledged before it: 0x%08x, expected 0x%08x", start,
                       sweep_read, written));
      end else if (sweep_ack_time > core_rise_time && sweep_read !== '0) begin
        fail($sformatf("core reset %0d cycles into a read acknowledged after it: 0x%08x, expected 0", start, sweep_read));
      end else if (sweep_read !== '0 && sweep_read !== written) begin
        fail($sformatf("core reset %0d cycles into a read: 0x%08x", start, sweep_read));
      end
      wait_cycles(10);
      check_counters();
    end

    // Register-port reset during a write: no acknowledge after it, the write
    // done or not, and an access in the first reg_clk cycle after it served
    for (int start = 0; start < sweep; start++) begin
      reg_read(ADDRESS_SCRATCH, previous);
      written = ~previous;
      fork
        sweep_access(1'b1, ADDRESS_SCRATCH, written);
        begin
          after_request(start);
          reg_reset_pulse(REG_RESET_CYCLES);
        end
      join
      reg_read(ADDRESS_SCRATCH, value);
      reg_read(ADDRESS_SCRATCH, again);
      if (sweep_acknowledged && value !== written) begin
        fail($sformatf("register-port reset %0d cycles into an acknowledged write: SCRATCH 0x%08x, expected 0x%08x",
                       start, value, written));
      end else if (value !== previous && value !== written) begin
        fail($sformatf("register-port reset %0d cycles into a write: SCRATCH 0x%08x", start, value));
      end
      if (again !== value) begin
        fail($sformatf("register-port reset %0d cycles into a write: SCRATCH reads 0x%08x, then 0x%08x", start, value, again));
      end
    end

    // Both resets together during a write
    for (int start = 0; start < sweep; start += 2) begin
      written = $urandom() | 32'h1;
      fork
        sweep_access(1'b1, ADDRESS_SCRATCH, written);
        begin
          after_request(start);
          fork
            sweep_core_reset();
            reg_reset_pulse(REG_RESET_CYCLES);
          join
        end
      join
      reg_read(ADDRESS_SCRATCH, value);
      if (sweep_acknowledged && value !== '0) begin
        fail($sformatf("both resets %0d cycles into an acknowledged write: SCRATCH 0x%08x, expected 0", start, value));
      end else if (value !== '0 && value !== written) begin
        fail($sformatf("both resets %0d cycles into a write: SCRATCH 0x%08x", start, value));
      end
      wait_cycles(10);
      check_counters();
    end

    // A request raised during a long core reset waits for its end
    reg_write_word(ADDRESS_SCRATCH, 32'h55AA55AA);
    core_reset_start();
    ingress_queue.delete();
    repeat (CORE_RESET_CYCLES / 2) @(negedge clk);
    fork
      sweep_access(1'b0, ADDRESS_SCRATCH, '0);
      begin
        repeat (200) @(negedge clk);
        core_reset_end();
      end
    join
    if (!sweep_acknowledged || sweep_ack_time <= core_rise_time) begin
      fail("a request raised during the core reset was not served after it");
    end else if (sweep_read !== '0) begin
      fail($sformatf("a read raised during the core reset gave 0x%08x, expected 0", sweep_read));
    end

    // Traffic after the sweep: one batch on the power-up tables
    send(random_batch("batch after the sweep"));
    wait_emitted();
    finish_run();
  endtask

  // ranks: a table of exact scores in which the eight best centroids of a
  // query lie in one partition, for every partition and both rows, arriving
  // at random, best last or best first, with ranks 7 and 8 tied; or in which
  // the eighth best lies one fine step above that partition's eighth, whose
  // score has bit 10 clear. West and east scores have opposite signs, and
  // passes alternate between them. A second batch swaps the clusters of the
  // two rows, and a third, on a table of saturated vectors, drives scores to
  // 2^20 and -1,040,384. A fourth, on a table in which every centroid of a
  // partition scores the same for every query, ranks by id alone, so a wrong
  // low bit of a product or a sum changes the probes.

  localparam int MOST_SCORE = 64 * 128 * 128;
  localparam int LEAST_SCORE = -64 * 128 * 127;

  task automatic test_ranks();
    cq_rank_plan plan = new();
    cq_tie_plan ties = new();
    cq_batch batch;
    int first;
    int cluster;
    int eighth;
    int outsider;

    watchdog_cycles = 80000 + 6 * BATCH_TIME;
    plan.build();
    centroid_values = plan.centroids;
    descriptor_values.randomize_all();
    send(centroid_packet("rank table", centroid_values, CENTROID_BEATS));
    send(descriptor_packet("descriptor table", descriptor_values, DESCRIPTOR_BEATS));
    first = model.batches_made;
    send(query_packet("rank batch", plan.queries(1'b0), 16'h5000, QUERY_BEATS));
    send(query_packet("rank batch with rows swapped", plan.queries(1'b1), 16'h5001, QUERY_BEATS));

    // The data set does what it was built for, as the model ranks it
    for (int b = 0; b < 2; b++) begin
      wait_committed(first + b);
      batch = model.last_batch;
      for (int q = 0; q < QUERIES; q++) begin
        cluster = (b == 1) ? q ^ 1 : q;
        for (int k = 0; k < TOPK; k++) begin
          if (batch.probes[q][k] != plan.intended(cluster, k)) begin
            fail($sformatf("rank set: batch %0d query %0d ranks list %0d at %0d, planned %0d", b, q, batch.probes[q][k], k,
                           plan.intended(cluster, k)));
          end
        end
        if (plan.window[cluster]) begin
          eighth = model.score(batch, q, plan.member[cluster][TOPK - 1]);
          outsider = model.score(batch, q, plan.outsider[cluster]);
          if (eighth[10] || outsider <= eighth || outsider >= eighth + 1024) begin
            fail($sformatf("rank set: batch %0d query %0d: partition %0d's eighth scores %0d, the outsider %0d", b, q,
                           plan.partition[cluster], eighth, outsider));
          end
        end
      end
    end

    // The saturated table waits for both batches
    centroid_values = extreme_centroids();
    send(centroid_packet("saturated table", centroid_values, CENTROID_BEATS));
    send(query_packet("saturated batch", extreme_queries(), 16'h5002, QUERY_BEATS));
    wait_committed(first + 2);
    batch = model.last_batch;
    if (batch.probes[1][0] != LOCAL_CENTROIDS || model.score(batch, 1, LOCAL_CENTROIDS) != MOST_SCORE ||
        model.score(batch, 0, LOCAL_CENTROIDS) != LEAST_SCORE) begin
      fail($sformatf("saturated set: query 1 ranks list %0d first, and list %0d scores %0d and %0d", batch.probes[1][0],
                     LOCAL_CENTROIDS, model.score(batch, 1, LOCAL_CENTROIDS), model.score(batch, 0, LOCAL_CENTROIDS)));
    end

    // The tie table waits for the saturated batch
    ties.build();
    if (ties.unsolved != 0) begin
      fail($sformatf("tie set: %0d centroid halves could not be brought to their level", ties.unsolved));
    end
    centroid_values = ties.centroids;
    send(centroid_packet("tie table", centroid_values, CENTROID_BEATS));
    send(query_packet("tie batch", ties.queries(), 16'h5003, QUERY_BEATS));
    wait_committed(first + 3);
    batch = model.last_batch;
    for (int q = 0; q < QUERIES; q++) begin
      for (int c = 0; c < CENTROIDS; c++) begin
        if (model.score(batch, q, c) != ties.level(q, c / LOCAL_CENTROIDS)) begin
          fail($sformatf("tie set: query %0d scores centroid %0d at %0d, planned %0d", q, c, model.score(batch, q, c),
                         ties.level(q, c / LOCAL_CENTROIDS)));
        end
      end
      for (int k = 0; k < TOPK; k++) begin
        if (batch.probes[q][k] != LOCAL_CENTROIDS * ties.winner(q) + k) begin
          fail($sformatf("tie set: query %0d ranks list %0d at %0d, planned %0d", q, batch.probes[q][k], k,
                         LOCAL_CENTROIDS * ties.winner(q) + k));
        end
      end
    end
    finish_run();
  endtask

  // back_to_back: from idle, batch a's 32 beats and batch b's follow with no
  // gap, so that a's operand fetch meets b's query writes on the buffer
  // port, and c, right behind them, waits until a starts its last pass, which
  // times the passes after it. Batch d lands its last beat about ten cycles
  // before c's last pass ends, with e's writes right behind it, and f
  // follows, timing d's last pass. Batch g lands a few cycles before f's
  // last pass ends with nothing behind it. Either way the first pass must
  // wait for its operands.

  // A held batch goes on a few cycles after the pass that frees its half
  // has started, so the landings are set that much earlier
  localparam int HELD_GAP = 1000;
  localparam int LANDING_EARLY [2] = '{12, 5};

  // First beat taken after the packet was held
  function automatic longint resume_cycle(cq_packet packet);
    for (int n = 1; n < packet.taken_cycle.size(); n++) begin
      if (packet.taken_cycle[n] - packet.taken_cycle[n - 1] > HELD_GAP) begin
        return packet.taken_cycle[n];
      end
    end
    return -1;
  endfunction

  // A held batch goes on when the batch two places before it starts its last
  // pass, so its own last pass ends 2,048 cycles and two batch times later
  task automatic land_after_held(cq_packet held, cq_packet landing, int early, output longint pass_end);
    longint resumed = resume_cycle(held);
    if (resumed < 0) begin
      fail($sformatf("%s was never held, so the passes cannot be timed", held.name));
      resumed = held.taken_cycle[0];
    end
    pass_end = resumed + 2048 + 2 * BATCH_TIME;
    pace(landing, 0, QUERY_BEATS, pass_end - early - (QUERY_BEATS - 1));
    send(landing);
  endtask

  task automatic test_back_to_back();
    string names [7] = '{"a", "b", "c", "d", "e", "f", "g"};
    cq_packet batch [7];
    longint pass_end [2];
    longint landed;
    int first;

    watchdog_cycles = 60000 + 10 * BATCH_TIME;
    load_tables(1'b0);
    wait_ingress_idle();
    wait_cycles(200);
    first = model.batches_made;
    for (int b = 0; b < 7; b++) begin
      batch[b] = random_batch({"batch ", names[b]});
    end
    send(batch[0]);
    send(batch[1]);
    send(batch[2]);
    wait_committed(first + 1);
    if (batch[1].taken_cycle[0] != batch[0].taken_cycle[QUERY_BEATS - 1] + 1) begin
      fail($sformatf("batch b's first beat was taken %0d cycles after batch a's last",
                     batch[1].taken_cycle[0] - batch[0].taken_cycle[QUERY_BEATS - 1]));
    end

    wait_committed(first + 2);
    land_after_held(batch[2], batch[3], LANDING_EARLY[0], pass_end[0]);
    send(batch[4]);
    send(batch[5]);
    wait_committed(first + 5);
    land_after_held(batch[5], batch[6], LANDING_EARLY[1], pass_end[1]);
    wait_committed(first + 6);

    for (int n = 0; n < 2; n++) begin
      landed = batch[3 + 3 * n].taken_cycle[QUERY_BEATS - 1];
      $display("%s's last beat taken %0d cycles before the estimated end of the running batch's last pass",
               batch[3 + 3 * n].name, pass_end[n] - landed);
      if (landed >= pass_end[n]) begin
        fail($sformatf("%s's last beat was taken in cycle %0d, after the running batch's last pass (cycle %0d)",
                       batch[3 + 3 * n].name, landed, pass_end[n]));
      end
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, ROWS %0d, PASSES %0d, clk %0.3f ns", test_name, ROWS, PASSES, clk_period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "probes": test_probes();
      "stress": test_stress();
      "malformed": test_malformed();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reset_sweep": test_reset_sweep();
      "ranks": test_ranks();
      "back_to_back": test_back_to_back();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
      end
    endcase
  end

endmodule
