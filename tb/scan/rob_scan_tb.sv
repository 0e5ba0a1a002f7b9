// Scan shift and capture testbench
`timescale 1ns/1ps

module rob_scan_tb;
  `include "scan_plan.svh"

  localparam real TCK_HALF_NS = 10.0;
  localparam real CLK_HALF_NS = 0.588;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 64;

  // Ports
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic capturing = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b0;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] disp_valid = '0;
  logic [15:0] disp_cluster = '0;
  logic [367:0] disp_entry = '0;
  logic [511:0] disp_pc = '0;
  wire disp_ready;
  logic [47:0] cmap_arch = '0;
  wire [71:0] cmap_phys;
  logic flush_valid = 1'b0;
  logic [11:0] flush_seq = '0;
  logic [5:0] wb0_valid = '0, wb1_valid = '0, wb2_valid = '0, wb3_valid = '0;
  logic [41:0] wb0_index = '0, wb1_index = '0, wb2_index = '0, wb3_index = '0;
  logic [5:0] wb0_exc = '0, wb1_exc = '0, wb2_exc = '0, wb3_exc = '0;
  logic [23:0] wb0_cause = '0, wb1_cause = '0, wb2_cause = '0, wb3_cause = '0;
  wire [7:0] ret_valid;
  wire [47:0] ret_arch;
  wire [71:0] ret_phys;
  wire [55:0] ret_flags;
  wire ret_exc_valid;
  wire [11:0] ret_exc_seq;
  wire [63:0] ret_exc_pc;
  wire [3:0] ret_exc_cause;
  wire commit_valid;
  wire [11:0] commit_seq;
  wire [3:0] commit_count;
  wire [7:0] free_valid;
  wire [71:0] free_preg;

  rob_top dut (.*);

  bit sent [CHAINS][MAX_LENGTH + EXTRA];
  bit captured [CHAINS][MAX_LENGTH];

  // Hold rst_n through the capture pulses
  // The capture SDC leaves every path from rst_n untimed on this rule.
  always @(rst_n) begin
    if (capturing) $fatal(1, "scan_sim: rst_n changed during the capture pulses");
  end
  int longest;
  int shortest;
  int errors = 0;
  int unsigned seed = 1;

  // Apply one bit to every chain and sample the outputs before the rising edge of tck
  task automatic shift_cycle(input logic [7:0] bits, output logic [7:0] seen);
    scan_in = bits;
    #(TCK_HALF_NS);
    seen = scan_out;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // Change mode pins only with both clocks stopped low
  task automatic set_mode(input logic test, input logic shift);
    if (clk !== 1'b0 || tck !== 1'b0) $fatal(1, "scan_sim: mode change with a clock high");
    #(TCK_HALF_NS);
    test_mode = test;
    scan_en = shift;
    #(TCK_HALF_NS);
  endtask

  initial begin
    logic [7:0] bits;
    logic [7:0] seen;
    bit expected;
    int flop;
    int flip;
    int pulses;

    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    if (!$value$plusargs("pulses=%d", pulses)) pulses = 2;
    void'($urandom(seed));
    longest = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      shortest = LENGTH[chain] < shortest ? LENGTH[chain] : shortest;
    end
    if (longest > MAX_LENGTH) $fatal(1, "scan_sim: chain of %0d flops, over %0d", longest, MAX_LENGTH);
    $display("scan_sim: %0d chains, %0d to %0d flops, %0d capture checks", CHAINS, shortest, longest, CHECKS);

    // Enter shift mode
    set_mode(1'b1, 1'b1);

    // Shift a random stream through every chain
    // SDFH has only QN, so a chain of odd length returns its input inverted.
    $display("scan_sim: shift test, %0d tck cycles", longest + EXTRA);
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        bits[chain] = sent[chain][cycle];
      end
      shift_cycle(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) continue;
        expected = sent[chain][cycle - LENGTH[chain]] ^ 1'(LENGTH[chain] % 2);
        if (seen[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("scan_sim: MISMATCH shift chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     seen[chain], expected);
        end
      end
      if (cycle % 512 == 511) $display("scan_sim: shift cycle %0d, %0d mismatches", cycle + 1, errors);
    end
    if (errors) $fatal(1, "scan_sim: FAIL, %0d shift mismatches", errors);
    $display("scan_sim: shift test passed on all %0d chains", CHAINS);

    // Load a random pattern with the planned values
    // The flop at position p holds the bit sent at cycle longest - 1 - p, inverted when p is odd.
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < longest; cycle++) sent[chain][cycle] = 1'($urandom);
    for (int load = 0; load < LOADS; load++) begin
      flop = LOAD_POSITION[load];
      sent[LOAD_CHAIN[load]][longest - 1 - flop] = LOAD_VALUE[load] ^ 1'(flop % 2);
    end
    $display("scan_sim: loading %0d tck cycles", longest);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = sent[chain][cycle];
      shift_cycle(bits, seen);
    end

    // Capture with two clk pulses and rst_n low
    // +pulses=N changes the count, which only a failing run needs.
    set_mode(1'b1, 1'b0);
    rst_n = 1'b0;
    $display("scan_sim: capture, %0d clk pulses", pulses);
    capturing = 1'b1;
    repeat (pulses) begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
      // Release rst_n between the pulses with +reset_in_capture, which only a failing run needs
      if ($test$plusargs("reset_in_capture")) rst_n = 1'b1;
    end
    capturing = 1'b0;
    set_mode(1'b1, 1'b1);

    // Unload; the flop at position p appears after LENGTH - 1 - p cycles
    $display("scan_sim: unloading %0d tck cycles", longest);
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle(8'h00, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        flop = LENGTH[chain] - 1 - cycle;
        if (flop >= 0) captured[chain][flop] = seen[chain] ^ 1'((LENGTH[chain] - flop) % 2);
      end
    end

    // Compare the predictions
    for (int check = 0; check < CHECKS; check++) begin
      expected = CHECK_VALUE[check] ^ (check == flip);
      if (captured[CHECK_CHAIN[check]][CHECK_POSITION[check]] !== expected) begin
        errors++;
        if (errors <= 10)
          $display("scan_sim: MISMATCH capture chain %0d position %0d %s: captured %b, expected %b",
                   CHECK_CHAIN[check], CHECK_POSITION[check], CHECK_NAME[check],
                   captured[CHECK_CHAIN[check]][CHECK_POSITION[check]], expected);
      end
    end
    if (errors) $fatal(1, "scan_sim: FAIL, %0d of %0d capture checks mismatch", errors, CHECKS);
    $display("scan_sim: capture test passed, %0d flops as predicted", CHECKS);
    $display("SCAN SIM PASS");
    $finish;
  end

endmodule
