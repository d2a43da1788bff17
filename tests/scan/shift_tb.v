// ==============================================================================
// shift_tb.v  Scan shift through every chain of the netlist
// ==============================================================================
// Plusargs: +length0=N ... +length7=N, the registers of each chain.

`timescale 1ns/1ps

module shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;

  // ----------------------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------------------

  // One 20 MHz shift clock on all four clock pins
  logic clock = 1'b0;
  always #25 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  concentrator dut (
    .clk_core   (clock),
    .clk_bc     (clock),
    .clk_tx     (clock),
    .clk_cfg    (clock),
    .rst_core_n (1'b1),
    .rst_bc_n   (1'b1),
    .rst_tx_n   (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tdc_data   ('0),
    .tdc_valid  ('0),
    .link_data  ('0),
    .link_valid (1'b0),
    .tx_suspend (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .tx_data    (),
    .tx_valid   (),
    .reg_ack    (),
    .reg_rdata  (),
    .busy       ()
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  int length [CHAINS];
  int longest;

  // Alternating bits for the first half, then a single one in zeros, placed
  // apart for each chain.
  function automatic logic pattern(int chain, int cycle);
    int half = longest + MARGIN;
    if (cycle < half) return logic'((cycle + chain) % 2);
    return logic'(cycle == half + 3 * chain + 1);
  endfunction

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  int errors [CHAINS];
  int failed;
  int cycles;
  int taken;
  string key;
  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
    end
    cycles = 3 * (longest + MARGIN);

    // Scan input changes on the falling edge, and the register before
    // scan_out has taken cycle - length + 1 by the next one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        taken = cycle - length[chain];
        if (taken >= 0 && scan_out[chain] !== pattern(chain, taken)) begin
          if (errors[chain] < 3)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], pattern(chain, taken));
          errors[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d mismatches", chain, length[chain], errors[chain]);
      failed += errors[chain] != 0;
    end
    if (failed) $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d cycles at 20 MHz", failed, CHAINS, cycles);
    else $display("SCAN SHIFT PASS: %0d chains, %0d cycles at 20 MHz", CHAINS, cycles);
    $finish;
  end

endmodule
