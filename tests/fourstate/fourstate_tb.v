// ==============================================================================
// fourstate_tb.v  No control output unknown after reset
// ==============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  reg          clk_core = 1'b0;
  reg          clk_bc   = 1'b0;
  reg          clk_tx   = 1'b0;
  reg          clk_cfg  = 1'b0;
  reg          rst_core_n;
  reg          rst_bc_n;
  reg          rst_tx_n;
  reg          rst_cfg_n;
  reg  [255:0] tdc_data   = 256'd0;
  reg  [7:0]   tdc_valid  = 8'd0;
  reg  [31:0]  link_data  = 32'd0;
  reg          link_valid = 1'b0;
  reg          tx_suspend = 1'b0;
  reg          reg_req    = 1'b0;
  reg          reg_write  = 1'b0;
  reg  [4:0]   reg_addr   = 5'd0;
  reg  [31:0]  reg_wdata  = 32'd0;
  reg          scan_en    = 1'b0;
  reg          test_mode  = 1'b0;
  reg  [7:0]   scan_in    = 8'd0;
  wire [31:0]  tx_data;
  wire         tx_valid;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         busy;
  wire [7:0]   scan_out;

  integer      errors = 0;
  integer      samples = 0;

  concentrator dut (
    .clk_core   (clk_core),
    .clk_bc     (clk_bc),
    .clk_tx     (clk_tx),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_bc_n   (rst_bc_n),
    .rst_tx_n   (rst_tx_n),
    .rst_cfg_n  (rst_cfg_n),
    .tdc_data   (tdc_data),
    .tdc_valid  (tdc_valid),
    .link_data  (link_data),
    .link_valid (link_valid),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_suspend (tx_suspend),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .busy       (busy),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #6.6665 clk_core = !clk_core;
  always #12.475 clk_bc   = !clk_bc;
  always #6.2375 clk_tx   = !clk_tx;
  always #50.0   clk_cfg  = !clk_cfg;

  // Outputs after reset, sampled at every clk_tx edge
  task check_outputs;
    begin
      samples = samples + 1;
      if (^{tx_valid, busy, reg_ack, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("%0.1f ns: unknown control output tx_valid=%b busy=%b reg_ack=%b scan_out=%b",
                                   $realtime, tx_valid, busy, reg_ack, scan_out);
      end
      if (tx_valid === 1'b1 && ^tx_data === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("%0.1f ns: unknown tx_data with tx_valid", $realtime);
      end
    end
  endtask

  // The four resets start asserted from time 0, with every register unknown
  initial begin
    rst_core_n = 1'b0;
    rst_bc_n   = 1'b0;
    rst_tx_n   = 1'b0;
    rst_cfg_n  = 1'b0;
    #1000.0;
    rst_core_n = 1'b1;
    rst_bc_n   = 1'b1;
    rst_tx_n   = 1'b1;
    rst_cfg_n  = 1'b1;
    #1000.0;
    repeat (400) begin
      @(posedge clk_tx);
      #1.0;
      check_outputs;
    end

    // A register read after reset must return known data
    @(posedge clk_cfg);
    #5.0;
    reg_addr = 5'h1F;
    reg_req  = 1'b1;
    wait (reg_ack === 1'b1);
    if (^reg_rdata === 1'bx) begin
      errors = errors + 1;
      $display("%0.1f ns: unknown reg_rdata on a read", $realtime);
    end
    @(posedge clk_cfg);
    #5.0;
    reg_req = 1'b0;
    repeat (400) begin
      @(posedge clk_tx);
      #1.0;
      check_outputs;
    end

    if (errors == 0) $display("FOURSTATE PASS: %0d samples", samples);
    else $display("FOURSTATE FAIL: %0d unknown outputs in %0d samples", errors, samples);
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
