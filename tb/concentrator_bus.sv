// ==============================================================================
// concentrator_bus.sv  Pins of the concentrator as seen by the testbench
// ==============================================================================

`timescale 1ns/1ps

interface concentrator_bus;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  logic         clk_core;
  logic         clk_bc;
  logic         clk_tx;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_bc_n;
  logic         rst_tx_n;
  logic         rst_cfg_n;

  // Clearing core_run holds clk_core low
  bit           core_run;

  // ============================================================================
  // Ports
  // ============================================================================

  logic [255:0] tdc_data;
  logic [7:0]   tdc_valid;
  logic [31:0]  link_data;
  logic         link_valid;
  logic [31:0]  tx_data;
  logic         tx_valid;
  logic         tx_suspend;
  logic         reg_req;
  logic         reg_write;
  logic [4:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         busy;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

endinterface
