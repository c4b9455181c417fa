diff --git a/design.json b/design.json
index 52bc4e9..41193e3 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=core_reset +verilator+rand+reset+2 +verilator+seed+5",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+9",
       "+test=ranks",
-      "+test=back_to_back"
+      "+test=back_to_back",
+      "+test=errors"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/cq_registers.sv b/rtl/cq_registers.sv
index 4f9c543..3d9ffde 100644
--- a/rtl/cq_registers.sv
+++ b/rtl/cq_registers.sv
@@ -43,7 +43,7 @@ module cq_registers
   localparam logic [7:0] ADDR_SCRATCH = 8'h09;
   localparam logic [7:0] ADDR_CLEAR = 8'h0A;
 
-  localparam logic [31:0] ID_VALUE = 32'h4351_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4351_0002;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(PASSES), 4'(PARTITIONS), 4'(ROWS)};
 
   // Descriptor-port events
@@ -67,12 +67,16 @@ module cq_registers
   logic write_error;
   logic write_scratch;
   logic clear;
+  logic clear_errors;
 
   assign write_error = access && access_write && access_addr == ADDR_ERROR;
   assign write_scratch = access && access_write && access_addr == ADDR_SCRATCH;
   assign clear = access && access_write && access_addr == ADDR_CLEAR && access_wdata[0];
+  assign clear_errors = access && access_write && access_addr == ADDR_CLEAR && access_wdata[1];
 
-  // Error bits, write 1 to clear; a new error wins over the clear
+  // Error bits, cleared by a write of 1 to ERROR or by CLEAR[1]; a new error
+  // wins over either clear. The two writes are separate accesses, so they
+  // never meet in one cycle.
   logic [2:0] error;
   logic [2:0] error_event;
 
@@ -83,6 +87,8 @@ module cq_registers
       error <= '0;
     end else if (write_error) begin
       error <= (error & ~access_wdata[2:0]) | error_event;
+    end else if (clear_errors) begin
+      error <= error_event;
     end else begin
       error <= error | error_event;
     end
@@ -154,8 +160,10 @@ module cq_registers
 
   // Read data
   logic [31:0] status;
+  logic        error_pending;
 
-  assign status = {26'd0, desc_stalled, halves_loaded, walk_running, pass_running, table_waiting};
+  assign error_pending = error != '0;
+  assign status = {25'd0, error_pending, desc_stalled, halves_loaded, walk_running, pass_running, table_waiting};
 
   always_comb begin
     case (access_addr)
diff --git a/tb/arad_cq_tb.sv b/tb/arad_cq_tb.sv
index 93e7296..22223ed 100644
--- a/tb/arad_cq_tb.sv
+++ b/tb/arad_cq_tb.sv
@@ -29,7 +29,7 @@ module arad_cq_tb;
   // Beats of a waiting packet that the ingress buffer may take
   localparam int WAITING_BEATS = 3;
 
-  localparam logic [31:0] ID_VALUE = 32'h43510001;
+  localparam logic [31:0] ID_VALUE = 32'h43510002;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(PASSES), 4'(PARTITIONS), 4'(ROWS)};
 
   // Register addresses
@@ -793,12 +793,15 @@ module arad_cq_tb;
     reg_expect(ADDRESS_ERROR, 32'(model.errors), "ERROR");
   endtask
 
-  task automatic clear_counters();
-    reg_write_word(ADDRESS_CLEAR, 32'h1);
-    count_in = 0;
-    count_out = 0;
-    count_descriptors = 0;
-    count_malformed = 0;
+  task automatic clear_counters(logic [31:0] value = 32'h1);
+    reg_write_word(ADDRESS_CLEAR, value);
+    model.write_clear(value);
+    if (value[CLEAR_COUNTERS]) begin
+      count_in = 0;
+      count_out = 0;
+      count_descriptors = 0;
+      count_malformed = 0;
+    end
   endtask
 
   // Every batch emitted, nothing more comes, and the design is idle
@@ -808,8 +811,8 @@ module arad_cq_tb;
     wait_emitted();
     wait_cycles(3000);
     reg_read(ADDRESS_STATUS, status);
-    if (status != '0) begin
-      fail($sformatf("STATUS reads 0x%08x when idle", status));
+    if (status !== model.status_errors()) begin
+      fail($sformatf("STATUS reads 0x%08x when idle, expected 0x%08x", status, model.status_errors()));
     end
     check_counters();
     $display("%0d batches ended, %0d of them checked against the model in all 96 bits, %0d descriptors", checked_batches,
@@ -1321,7 +1324,7 @@ module arad_cq_tb;
       value = (round == 0) ? 32'h5A5A5A5A : (round == 1) ? 32'($urandom()) : '0;
     end
 
-    // Errors, CLEAR without bit 0, CLEAR. Three dropped batches, so that a
+    // Errors, CLEAR without bits 0 and 1, CLEAR. Three dropped batches, so that a
     // design that gave each of them a buffer half would put the next batch
     // into half 1.
     queries.randomize_all();
@@ -1333,7 +1336,7 @@ module arad_cq_tb;
     wait_cycles(20);
     check_counters();
     reg_write_word(ADDRESS_SCRATCH, 32'h13579BDF);
-    reg_write_word(ADDRESS_CLEAR, 32'hFFFFFFFE);
+    reg_write_word(ADDRESS_CLEAR, 32'hFFFFFFFC);
     check_counters();
     clear_counters();
     check_counters();
@@ -1349,17 +1352,18 @@ module arad_cq_tb;
     send(batch[0]);
     wait_committed(first);
     wait_cycles(3000);
-    reg_expect(ADDRESS_STATUS, 32'h0A, "STATUS during the passes of batch 0 alone");
+    reg_expect(ADDRESS_STATUS, 32'h0A | model.status_errors(), "STATUS during the passes of batch 0 alone");
     batch[1] = random_batch("batch 1");
     send(batch[1]);
     wait_committed(first + 1);
-    reg_expect(ADDRESS_STATUS, 32'h1A, "STATUS during passes with two batches held");
+    reg_expect(ADDRESS_STATUS, 32'h1A | model.status_errors(), "STATUS during passes with two batches held");
     while (!first_valid_cycle.exists(first)) begin
       @(posedge clk);
     end
     reg_read(ADDRESS_STATUS, value);
-    if ((value & ~32'h4) != 32'h12) begin
-      fail($sformatf("STATUS reads 0x%08x once batch 0 walks, expected 0x00000012 and any walk bit", value));
+    if ((value & ~32'h4) != (32'h12 | model.status_errors())) begin
+      fail($sformatf("STATUS reads 0x%08x once batch 0 walks, expected 0x%08x and any walk bit", value,
+                     32'h12 | model.status_errors()));
     end
     wait_ended(first);
     wait_cycles(10);
@@ -1922,6 +1926,211 @@ module arad_cq_tb;
     finish_run();
   endtask
 
+  // errors: STATUS[6] with each error bit alone, CLEAR[1] alone and with
+  // CLEAR[0], a new error of each kind swept across the cycle of a CLEAR
+  // write, and an access in the first cycle after each reset
+
+  localparam int CLEAR_SWEEP_OFFSETS = 24;
+  localparam int CLEAR_SWEEP_ROUNDS = 3;
+
+  // Outcomes of an error event against a CLEAR write
+  localparam int EVENT_BEFORE = 0;
+  localparam int EVENT_SAME_CYCLE = 1;
+  localparam int EVENT_AFTER = 2;
+
+  string kind_names [3] = '{"short packet", "long packet", "packet of unknown kind"};
+
+  function automatic cq_packet error_packet(int kind);
+    cq_query_set queries = new();
+    queries.randomize_all();
+    case (kind)
+      ERROR_SHORT: return query_packet("one-beat batch", queries, 16'h6000, 1);
+      ERROR_LONG: return query_packet("long batch", queries, 16'h6001, QUERY_BEATS + 1);
+      default: return unknown_packet("one-beat unknown packet", 1);
+    endcase
+  endfunction
+
+  // The beat that raises the packet's error
+  function automatic int error_beat(int kind);
+    return (kind == ERROR_LONG) ? QUERY_BEATS - 1 : 0;
+  endfunction
+
+  task automatic raise_error(int kind);
+    send(error_packet(kind));
+    wait_ingress_idle();
+    wait_cycles(20);
+  endtask
+
+  task automatic expect_status(string when);
+    reg_expect(ADDRESS_STATUS, model.status_errors(), $sformatf("STATUS %s", when));
+  endtask
+
+  // One CLEAR write, with the error beat of a packet offered a given number
+  // of core cycles after a reg_clk edge one period ahead of the request. The
+  // error falls before, in or after the write's cycle, and the counter
+  // clear of CLEAR[0] marks that cycle: an event in it is not counted.
+  // Returns the outcome, or -1 for none allowed.
+  task automatic clear_across_error(int kind, logic [31:0] clear_value, int offset, output int outcome);
+    cq_packet packet = error_packet(kind);
+    int beat = error_beat(kind);
+    logic [31:0] malformed;
+    logic [31:0] errors;
+    logic [31:0] error_bit = 32'(1 << kind);
+
+    packet.not_before[beat] = cycle + 1000000;
+    send(packet);
+    while (packet.taken_cycle.size() < beat) begin
+      @(posedge clk);
+    end
+    @(negedge reg_clk);
+    packet.not_before[beat] = cycle + offset;
+    reg_write_word(ADDRESS_CLEAR, clear_value);
+    wait_sent(packet);
+    wait_cycles(20);
+    reg_read(ADDRESS_MALFORMED, malformed);
+    reg_read(ADDRESS_ERROR, errors);
+
+    outcome = -1;
+    if (clear_value[CLEAR_COUNTERS]) begin
+      if (malformed == 0 && errors == 0) begin
+        outcome = EVENT_BEFORE;
+      end else if (malformed == 0 && errors == error_bit) begin
+        outcome = EVENT_SAME_CYCLE;
+      end else if (malformed == 1 && errors == error_bit) begin
+        outcome = EVENT_AFTER;
+      end
+    end else if (malformed == 32'(count_malformed)) begin
+      if (errors == 0) begin
+        outcome = EVENT_BEFORE;
+      end else if (errors == error_bit) begin
+        outcome = EVENT_AFTER;
+      end
+    end
+    if (outcome < 0) begin
+      fail($sformatf("CLEAR = %0d with the error of a %s %0d cycles on: MALFORMED %0d, ERROR 0x%08x", clear_value,
+                     kind_names[kind], offset, malformed, errors));
+    end
+    clear_counters(32'h3);
+  endtask
+
+  // CLEAR = 3 must show the error in each place against its cycle; CLEAR[1]
+  // alone shows only whether the error came first
+  task automatic sweep_clear(int kind, logic [31:0] clear_value);
+    bit seen [3] = '{1'b0, 1'b0, 1'b0};
+    bit wanted [3];
+    int outcome;
+    int round;
+    int first_kept = -1;
+
+    wanted = '{1'b1, clear_value[CLEAR_COUNTERS], 1'b1};
+    for (round = 0; round < CLEAR_SWEEP_ROUNDS && seen != wanted; round++) begin
+      for (int offset = 0; offset < CLEAR_SWEEP_OFFSETS; offset++) begin
+        clear_across_error(kind, clear_value, offset, outcome);
+        if (outcome >= 0) begin
+          seen[outcome] = 1'b1;
+        end
+        if (outcome > EVENT_BEFORE && first_kept < 0) begin
+          first_kept = offset;
+        end
+      end
+    end
+    $display("CLEAR = %0d across the error of a %s: before %0d, same cycle %0d, after %0d, in %0d rounds, first kept at offset %0d",
+             clear_value, kind_names[kind], seen[EVENT_BEFORE], seen[EVENT_SAME_CYCLE], seen[EVENT_AFTER], round, first_kept);
+    if (seen != wanted) begin
+      fail($sformatf("CLEAR = %0d across the error of a %s: outcomes seen before %0d, same cycle %0d, after %0d", clear_value,
+                     kind_names[kind], seen[EVENT_BEFORE], seen[EVENT_SAME_CYCLE], seen[EVENT_AFTER]));
+    end
+  endtask
+
+  task automatic test_errors();
+    logic [31:0] value;
+
+    watchdog_cycles = 400000;
+    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
+    expect_status("with no error bit");
+
+    // Each error bit alone, cleared by ERROR and then by CLEAR[1]
+    for (int kind = 0; kind < 3; kind++) begin
+      raise_error(kind);
+      check_counters();
+      expect_status($sformatf("with the error bit of a %s alone", kind_names[kind]));
+      reg_write_word(ADDRESS_ERROR, 32'(1 << kind));
+      model.write_error(32'(1 << kind));
+      expect_status($sformatf("after an ERROR write clearing the bit of a %s", kind_names[kind]));
+      raise_error(kind);
+      clear_counters(32'h2);
+      check_counters();
+      expect_status($sformatf("after CLEAR[1] with the bit of a %s alone", kind_names[kind]));
+    end
+
+    // All three bits, CLEAR[1] alone and then CLEAR = 3
+    for (int kind = 0; kind < 3; kind++) begin
+      send(error_packet(kind));
+    end
+    wait_ingress_idle();
+    wait_cycles(20);
+    check_counters();
+    expect_status("with every error bit");
+    clear_counters(32'h2);
+    check_counters();
+    expect_status("after CLEAR[1] with every error bit");
+    for (int kind = 0; kind < 3; kind++) begin
+      send(error_packet(kind));
+    end
+    wait_ingress_idle();
+    wait_cycles(20);
+    clear_counters(32'h3);
+    check_counters();
+    expect_status("after CLEAR = 3");
+
+    // A new error of each kind around and in the cycle of the CLEAR write
+    for (int kind = 0; kind < 3; kind++) begin
+      sweep_clear(kind, 32'h3);
+      sweep_clear(kind, 32'h2);
+    end
+    check_counters();
+
+    // Register-port reset: the error bits stay, and the first access after
+    // it reads STATUS, writes CLEAR[1] or reads ID
+    for (int kind = 0; kind < 3; kind++) begin
+      send(error_packet(kind));
+    end
+    wait_ingress_idle();
+    wait_cycles(20);
+    reg_reset_pulse(REG_RESET_CYCLES);
+    expect_status("in the first access after the register-port reset");
+    reg_reset_pulse(REG_RESET_CYCLES);
+    clear_counters(32'h2);
+    check_counters();
+    expect_status("after CLEAR[1] in the first access after the register-port reset");
+    reg_reset_pulse(REG_RESET_CYCLES);
+    reg_expect(ADDRESS_ID, ID_VALUE, "ID in the first access after the register-port reset");
+
+    // Core reset with every error bit set: the first access after it reads
+    // STATUS, then ID
+    for (int kind = 0; kind < 3; kind++) begin
+      send(error_packet(kind));
+    end
+    wait_ingress_idle();
+    wait_cycles(20);
+    expect_status("with every error bit before the core reset");
+    core_reset_start();
+    ingress_queue.delete();
+    core_reset_end();
+    expect_status("in the first access after the core reset");
+    check_counters();
+    raise_error(ERROR_UNKNOWN);
+    core_reset_start();
+    ingress_queue.delete();
+    core_reset_end();
+    reg_expect(ADDRESS_ID, ID_VALUE, "ID in the first access after the core reset");
+    reg_read(ADDRESS_ERROR, value);
+    if (value !== '0) begin
+      fail($sformatf("ERROR reads 0x%08x after the core reset", value));
+    end
+    finish_run();
+  endtask
+
   // ---------------------------------------------------------------------
 
   initial begin
@@ -1939,6 +2148,7 @@ module arad_cq_tb;
       "reset_sweep": test_reset_sweep();
       "ranks": test_ranks();
       "back_to_back": test_back_to_back();
+      "errors": test_errors();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $error("unknown test");
diff --git a/tb/cq_model.sv b/tb/cq_model.sv
index aa623d0..71f7db0 100644
--- a/tb/cq_model.sv
+++ b/tb/cq_model.sv
@@ -26,6 +26,11 @@ package cq_model;
   localparam int ERROR_LONG = 1;
   localparam int ERROR_UNKNOWN = 2;
 
+  // Bits of STATUS and CLEAR that follow the error bits
+  localparam int STATUS_ERROR = 6;
+  localparam int CLEAR_COUNTERS = 0;
+  localparam int CLEAR_ERRORS = 1;
+
   function automatic int packet_beats(int kind);
     case (kind)
       KIND_CENTROIDS: return CENTROID_BEATS;
@@ -155,6 +160,24 @@ package cq_model;
       errors = '0;
     endfunction
 
+    // Register writes that change the error bits
+    function void write_error(logic [31:0] data);
+      errors &= ~data[2:0];
+    endfunction
+
+    function void write_clear(logic [31:0] data);
+      if (data[CLEAR_ERRORS]) begin
+        errors = '0;
+      end
+    endfunction
+
+    // STATUS[6], the only STATUS bit that the model follows
+    function logic [31:0] status_errors();
+      logic [31:0] status = '0;
+      status[STATUS_ERROR] = errors != '0;
+      return status;
+    endfunction
+
     function void write_centroid_beat(int beat, logic [255:0] data);
       int c = beat >> 1;
       int half = beat & 1;
diff --git a/tests/four_state_tb.sv b/tests/four_state_tb.sv
index aebbb80..9807ffa 100644
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -15,7 +15,7 @@ module four_state_tb;
   localparam int TRAFFIC_TIMEOUT = 60000;
   localparam int UNKNOWN_LIMIT = 20;
 
-  localparam logic [31:0] ID_VALUE = 32'h4351_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4351_0002;
 
   // Register addresses
   localparam logic [7:0] ADDRESS_ID = 8'h00;
diff --git a/tests/registers_tb.sv b/tests/registers_tb.sv
index 858797b..e25d14b 100644
--- a/tests/registers_tb.sv
+++ b/tests/registers_tb.sv
@@ -8,6 +8,7 @@ module registers_tb;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONFIG = 8'h01;
+  localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_ERROR = 8'h03;
   localparam logic [7:0] ADDR_BATCHES_IN = 8'h04;
   localparam logic [7:0] ADDR_BATCHES_OUT = 8'h05;
@@ -15,6 +16,9 @@ module registers_tb;
   localparam logic [7:0] ADDR_MALFORMED = 8'h07;
   localparam logic [7:0] ADDR_CLEAR = 8'h0A;
 
+  localparam logic [31:0] ID_VALUE = 32'h4351_0002;
+  localparam logic [31:0] STATUS_ERROR = 32'h40;
+
   localparam int COUNTERS = 4;
 
   logic clk = 1'b0;
@@ -176,6 +180,52 @@ module registers_tb;
     quiet();
   endtask
 
+  // Error inputs of one cycle, bit k standing for ERROR bit k
+  task automatic error_events(logic [2:0] kinds);
+    @(negedge clk);
+    {error_unknown, error_long, error_short} = kinds;
+    if (kinds != '0) expected[3]++;
+    quiet();
+  endtask
+
+  // A write and error inputs in the same cycle
+  task automatic write_with_errors(logic [7:0] address, logic [31:0] value, logic [2:0] kinds);
+    @(negedge clk);
+    access = 1'b1;
+    access_write = 1'b1;
+    access_addr = address;
+    access_wdata = value;
+    {error_unknown, error_long, error_short} = kinds;
+    if (kinds != '0) expected[3]++;
+    @(negedge clk);
+    access = 1'b0;
+    access_write = 1'b0;
+    {error_unknown, error_long, error_short} = '0;
+  endtask
+
+  task automatic clear_expected();
+    for (int c = 0; c < COUNTERS; c++) expected[c] = '0;
+  endtask
+
+  // A reset of two cycles, then a read in the first cycle after it
+  task automatic reset_then_read(logic [7:0] address, logic [31:0] value, string name);
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (2) @(negedge clk);
+    rst = 1'b0;
+    access = 1'b1;
+    access_write = 1'b0;
+    access_addr = address;
+    #0.1;
+    reads++;
+    if (read_data !== value) begin
+      report($sformatf("%s reads 0x%08h in the first cycle after reset, expected 0x%08h", name, read_data, value));
+    end
+    @(negedge clk);
+    access = 1'b0;
+    clear_expected();
+  endtask
+
   initial begin
     int burst;
     logic [31:0] start;
@@ -188,9 +238,17 @@ module registers_tb;
 
     repeat (4) @(negedge clk);
     rst = 1'b0;
+    access = 1'b1;
+    access_addr = ADDR_ID;
+    #0.1;
+    reads++;
+    if (read_data !== ID_VALUE) begin
+      report($sformatf("ID reads 0x%08h in the first cycle after reset, expected 0x%08h", read_data, ID_VALUE));
+    end
 
     // Reset values
-    check_read(ADDR_ID, 32'h4351_0001, "ID");
+    check_read(ADDR_ID, ID_VALUE, "ID");
+    check_read(ADDR_STATUS, '0, "STATUS after reset");
     check_read(ADDR_CONFIG, {16'd0, 8'(PASSES), 4'(PARTITIONS), 4'(ROWS)}, "CONFIG");
     check_counters("after reset");
 
@@ -222,6 +280,75 @@ module registers_tb;
       end
     end
 
+    // STATUS[6] with no error bit and with each bit alone, cleared through ERROR
+    check_read(ADDR_ERROR, 32'h2, "ERROR after the counter events");
+    write_register(ADDR_ERROR, 32'h7);
+    check_read(ADDR_STATUS, '0, "STATUS with no error bit");
+    for (int k = 0; k < 3; k++) begin
+      error_events(3'(1 << k));
+      check_read(ADDR_ERROR, 32'(1 << k), $sformatf("ERROR after error %0d", k));
+      check_read(ADDR_STATUS, STATUS_ERROR, $sformatf("STATUS with ERROR bit %0d alone", k));
+      write_register(ADDR_ERROR, 32'(1 << k));
+      check_read(ADDR_STATUS, '0, $sformatf("STATUS after clearing ERROR bit %0d", k));
+    end
+    check_counters("after the errors one by one");
+
+    // CLEAR[1] alone, each bit and all three: counters are kept
+    for (int k = 0; k < 4; k++) begin
+      error_events((k == 3) ? 3'b111 : 3'(1 << k));
+      check_read(ADDR_STATUS, STATUS_ERROR, "STATUS before CLEAR[1]");
+      write_register(ADDR_CLEAR, 32'h2);
+      check_read(ADDR_ERROR, '0, $sformatf("ERROR after CLEAR[1] with bits 0x%0h", (k == 3) ? 7 : 1 << k));
+      check_read(ADDR_STATUS, '0, "STATUS after CLEAR[1]");
+    end
+    check_counters("after CLEAR[1]");
+
+    // Reserved CLEAR bits change nothing
+    error_events(3'b111);
+    write_register(ADDR_CLEAR, 32'hFFFFFFFC);
+    check_read(ADDR_ERROR, 32'h7, "ERROR after CLEAR of reserved bits");
+    check_counters("after CLEAR of reserved bits");
+
+    // CLEAR = 3 clears errors and counters
+    write_register(ADDR_CLEAR, 32'h3);
+    clear_expected();
+    check_read(ADDR_ERROR, '0, "ERROR after CLEAR = 3");
+    check_read(ADDR_STATUS, '0, "STATUS after CLEAR = 3");
+    check_counters("after CLEAR = 3");
+
+    // A new error in the cycle of CLEAR[1], CLEAR = 3 or an ERROR write of
+    // ones keeps its bit. Under CLEAR = 3 it is not counted.
+    for (int k = 0; k < 3; k++) begin
+      error_events(3'b111);
+      write_with_errors(ADDR_CLEAR, 32'h2, 3'(1 << k));
+      check_read(ADDR_ERROR, 32'(1 << k), $sformatf("ERROR after CLEAR[1] with error %0d in its cycle", k));
+      check_read(ADDR_STATUS, STATUS_ERROR, $sformatf("STATUS after CLEAR[1] with error %0d in its cycle", k));
+      check_counters($sformatf("after CLEAR[1] with error %0d in its cycle", k));
+
+      error_events(3'b111);
+      write_with_errors(ADDR_CLEAR, 32'h3, 3'(1 << k));
+      clear_expected();
+      check_read(ADDR_ERROR, 32'(1 << k), $sformatf("ERROR after CLEAR = 3 with error %0d in its cycle", k));
+      check_read(ADDR_STATUS, STATUS_ERROR, $sformatf("STATUS after CLEAR = 3 with error %0d in its cycle", k));
+      check_counters($sformatf("after CLEAR = 3 with error %0d in its cycle", k));
+
+      error_events(3'b111);
+      write_with_errors(ADDR_ERROR, 32'h7, 3'(1 << k));
+      check_read(ADDR_ERROR, 32'(1 << k), $sformatf("ERROR after writing 0x7 with error %0d in its cycle", k));
+      write_with_errors(ADDR_ERROR, 32'(1 << k), 3'(1 << k));
+      check_read(ADDR_ERROR, 32'(1 << k), $sformatf("ERROR after writing bit %0d with error %0d in its cycle", k, k));
+      write_register(ADDR_ERROR, 32'h7);
+      check_counters($sformatf("after ERROR writes with error %0d in their cycle", k));
+    end
+
+    // Reads in the first cycle after a reset with every error bit set
+    error_events(3'b111);
+    reset_then_read(ADDR_STATUS, '0, "STATUS");
+    error_events(3'b111);
+    reset_then_read(ADDR_ERROR, '0, "ERROR");
+    reset_then_read(ADDR_ID, ID_VALUE, "ID");
+    check_counters("after the last reset");
+
     if (reads == 0) begin
       $display("REGISTERS FAIL: nothing read");
     end else if (errors > 0) begin
