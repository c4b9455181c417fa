// The sign-off testbench with the design's invariant checkers bound in
module assertions_tb;

  timeunit 1ns;
  timeprecision 1ps;

  arad_cq_tb arad_cq_tb ();

  // Checks start once the core reset has been applied. Every flop may start random, so rst can read
  // high for its first three edges without the pin having been low. The reset counts as applied
  // after four high edges in a row, and the checks are enabled when it falls. Later resets mask them
  // through each checker's own disable.
  localparam int RESET_EDGES = 4;

  int reset_edges = 0;
  logic reset_applied = 1'b0;
  logic checks_enabled = 1'b0;

  always @(posedge arad_cq_tb.clk) begin
    if (arad_cq_tb.dut.rst === 1'b1) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges + 1 >= RESET_EDGES) begin
        reset_applied <= 1'b1;
      end
    end else begin
      reset_edges <= 0;
      if (reset_applied && arad_cq_tb.dut.rst === 1'b0 && !checks_enabled) begin
        checks_enabled <= 1'b1;
        $display("CHECKS ON at cycle %0d", arad_cq_tb.cycle);
      end
    end
  end

endmodule

// Checkers in their target modules
bind cq_descriptor_buffer cq_descriptor_buffer_checks u_checks (
  .clk       (clk),
  .rst       (rst),
  .enable    (assertions_tb.checks_enabled),
  .push      (push),
  .remaining (remaining)
);

bind cq_mask_flags cq_mask_flags_checks u_checks (
  .clk           (clk),
  .rst           (rst),
  .enable        (assertions_tb.checks_enabled),
  .swap          (swap),
  .flag_set      (flag_set),
  .group_clear   (group_clear),
  .walking_flags (walking_flags)
);

bind cq_merge cq_merge_checks u_checks (
  .clk        (clk),
  .rst        (rst),
  .enable     (assertions_tb.checks_enabled),
  .list_valid (list_valid),
  .list_query (list_query),
  .list_last  (list_last)
);

bind cq_probe_queue cq_probe_queue_checks #(
  .COUNT_BITS (COUNT_BITS)
) u_checks (
  .clk         (clk),
  .rst         (rst),
  .enable      (assertions_tb.checks_enabled),
  .probe_valid (probe_valid),
  .take        (take),
  .available   (available),
  .count       (count)
);

bind cq_scheduler cq_scheduler_checks u_checks (
  .clk             (clk),
  .rst             (rst),
  .enable          (assertions_tb.checks_enabled),
  .walk_enable     (walk_enable),
  .walk_running    (walk_running),
  .walk_last       (walk_last),
  .swap            (swap),
  .mark_enable     (mark_enable),
  .batch_filled    (batch_filled),
  .batch_start     (batch_start),
  .table_write     (table_write),
  .descriptor_read (descriptor_read)
);

bind cq_walker cq_walker_checks u_checks (
  .clk           (clk),
  .rst           (rst),
  .enable        (assertions_tb.checks_enabled),
  .walk_running  (walk_running),
  .flags         (flags),
  .walk_last     (walk_last),
  .head_valid    (head_valid),
  .head_lanes    (head_lanes),
  .group_pending (group_pending),
  .word_inflight (word_inflight)
);
