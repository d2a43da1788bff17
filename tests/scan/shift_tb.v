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

  logic [255:0] tdc_data   = '0;
  logic [7:0]   tdc_valid  = '0;
  logic [31:0]  link_data  = '0;
  logic         link_valid = 1'b0;
  logic         tx_suspend = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [4:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;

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
    .tdc_data   (tdc_data),
    .tdc_valid  (tdc_valid),
    .link_data  (link_data),
    .link_valid (link_valid),
    .tx_suspend (tx_suspend),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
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
  // Functional inputs
  // ----------------------------------------------------------------------------

  // The inputs are not held, since the shift exceptions rest on SCE alone
  // keeping their D paths out of the chains. Each input flips a random,
  // nonzero set of its bits on every shift cycle, so a single bit toggles.
  int seed = 23;

  function automatic logic [255:0] flips(int width);
    logic [255:0] bits;
    do begin
      for (int word = 0; word < 8; word++) bits[32*word +: 32] = $random(seed);
      if (width < 256) bits &= (256'd1 << width) - 1;
    end while (bits == '0);
    return bits;
  endfunction

  task automatic change_inputs();
    tdc_data   ^= flips(256);
    tdc_valid  ^= flips(8);
    link_data  ^= flips(32);
    link_valid ^= flips(1);
    tx_suspend ^= flips(1);
    reg_req    ^= flips(1);
    reg_write  ^= flips(1);
    reg_addr   ^= flips(5);
    reg_wdata  ^= flips(32);
  endtask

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

    // Scan and functional inputs change on the falling edge, and the register
    // before scan_out has taken cycle - length + 1 by the next one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      change_inputs();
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
