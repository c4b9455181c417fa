// Scan shift through every chain of a routed netlist, against the chain table traced from it
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`include "scan_chains.svh"

  // Each chain is flushed with zeros, then takes a one followed by random bits. Its length is the
  // number of cycles until the one appears at scan_out, inverted where the chain inverts.
  localparam int PATTERN = 64;
  localparam int FLUSH = LONGEST + 16;
  localparam int CYCLES = FLUSH + LONGEST + PATTERN + 16;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`include "scan_dut.svh"

  // Shift clock of 100 MHz
  always #5 clock = ~clock;

  bit stimulus [CHAINS][CYCLES];
  bit sampled [CHAINS][CYCLES];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = 1'b0;
      end
      stimulus[chain][FLUSH] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++) begin
        stimulus[chain][FLUSH + bit_index] = 1'($urandom());
      end
    end

    // Inputs change and outputs are sampled at the falling edge, half a period from the shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain] === 1'b1;
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit polarity;
      int measured;
      int errors;
      polarity = sampled[chain][FLUSH];
      measured = -1;
      for (int cycle = FLUSH + 1; cycle < CYCLES; cycle++) begin
        if (sampled[chain][cycle] != polarity) begin
          measured = cycle - FLUSH;
          break;
        end
      end
      errors = 0;
      for (int cycle = FLUSH - LENGTH[chain]; cycle < FLUSH + PATTERN + 16; cycle++) begin
        if (sampled[chain][cycle + LENGTH[chain]] != (stimulus[chain][cycle] ^ INVERTED[chain])) begin
          errors++;
        end
      end
      if (measured != LENGTH[chain] || polarity != INVERTED[chain] || errors != 0) begin
        failures++;
      end
      $display("chain %0d: length %0d for %0d flops, %s for %s, %0d of %0d bits wrong", chain, measured,
               LENGTH[chain], polarity ? "inverting" : "true", INVERTED[chain] ? "inverting" : "true", errors,
               PATTERN + 16 + LENGTH[chain]);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
