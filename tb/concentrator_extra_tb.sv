// ==============================================================================
// concentrator_extra_tb.sv  Testbench of the runs outside the main bench
// ==============================================================================

`timescale 1ns/1ps

module concentrator_extra_tb;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import bench_env_pkg::*;
  import test_counters_pkg::*;

  concentrator_bus bus ();

  string    test_name;
  int       seed;
  real      core_period_ns;
  bench_env env;

  // ============================================================================
  // Device
  // ============================================================================

  concentrator dut (
    .clk_core   (bus.clk_core),
    .clk_bc     (bus.clk_bc),
    .clk_tx     (bus.clk_tx),
    .clk_cfg    (bus.clk_cfg),
    .rst_core_n (bus.rst_core_n),
    .rst_bc_n   (bus.rst_bc_n),
    .rst_tx_n   (bus.rst_tx_n),
    .rst_cfg_n  (bus.rst_cfg_n),
    .tdc_data   (bus.tdc_data),
    .tdc_valid  (bus.tdc_valid),
    .link_data  (bus.link_data),
    .link_valid (bus.link_valid),
    .tx_data    (bus.tx_data),
    .tx_valid   (bus.tx_valid),
    .tx_suspend (bus.tx_suspend),
    .reg_req    (bus.reg_req),
    .reg_write  (bus.reg_write),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_ack    (bus.reg_ack),
    .reg_rdata  (bus.reg_rdata),
    .busy       (bus.busy),
    .scan_en    (bus.scan_en),
    .test_mode  (bus.test_mode),
    .scan_in    (bus.scan_in),
    .scan_out   (bus.scan_out)
  );

  // ============================================================================
  // Clocks
  // ============================================================================

  function automatic real phase(int salt);
    int unsigned mix = (seed * 32'd2654435761) ^ (salt * 32'd40503);
    return real'(mix % 1000) / 1000.0;
  endfunction

  task automatic core_clock();
    real high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    real low  = core_period_ns - high;
    #(1.0 + 10.0 * phase(1));
    forever begin
      if (!bus.core_run) #1.0;
      else begin
        bus.clk_core = 1;
        #(high);
        bus.clk_core = 0;
        #(low);
      end
    end
  endtask

  // clk_tx and clk_bc change in the same step, so that they stay in phase,
  // and the half periods alternate to keep 12.475 ns at 1 ps resolution
  task automatic bc_tx_clock();
    #(1.0 + 20.0 * phase(2));
    forever begin
      bus.clk_bc = 1;
      bus.clk_tx = 1;
      #6.237;
      bus.clk_tx = 0;
      #6.238;
      bus.clk_tx = 1;
      #6.237;
      bus.clk_bc = 0;
      bus.clk_tx = 0;
      #6.238;
    end
  endtask

  task automatic cfg_clock();
    #(1.0 + 90.0 * phase(3));
    forever begin
      bus.clk_cfg = 1;
      #50.0;
      bus.clk_cfg = 0;
      #50.0;
    end
  endtask

  // ============================================================================
  // Pins at rest
  // ============================================================================

  // The resets start high and fall only after the synchronized resets have
  // risen, so that every asynchronous reset sees a falling edge also in a
  // two-state simulator

  task automatic pins_at_rest();
    bus.clk_core   = 0;
    bus.clk_bc     = 0;
    bus.clk_tx     = 0;
    bus.clk_cfg    = 0;
    bus.core_run   = 1;
    bus.rst_core_n = 1;
    bus.rst_bc_n   = 1;
    bus.rst_tx_n   = 1;
    bus.rst_cfg_n  = 1;
    bus.tdc_data   = '0;
    bus.tdc_valid  = '0;
    bus.link_data  = '0;
    bus.link_valid = 0;
    bus.tx_suspend = 0;
    bus.reg_req    = 0;
    bus.reg_write  = 0;
    bus.reg_addr   = '0;
    bus.reg_wdata  = '0;
    bus.scan_en    = 0;
    bus.test_mode  = 0;
    bus.scan_in    = '0;
  endtask

  // ============================================================================
  // Runs
  // ============================================================================

  task automatic finish_run();
    bench_log::note($sformatf("run %s seed %0d: %0d errors, %0d checks", test_name, seed, bench_log::errors, bench_log::checks));
    if (bench_log::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    forever begin
      #1000.0;
      if ($realtime > env.limit_ns) begin
        bench_log::error($sformatf("watchdog: run %s still going at %0.0f ns", test_name, env.limit_ns));
        finish_run();
      end
    end
  endtask

  task automatic run_test();
    case (test_name)
      "counters": begin
        test_counters test = new(env);
        test.run();
      end
      default: bench_log::error($sformatf("no run named %s", test_name));
    endcase
  endtask

  initial begin : bench
    pins_at_rest();
    if (!$value$plusargs("test=%s", test_name)) test_name = "counters";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 13.333;
    env = new(bus, seed, core_period_ns);
    fork
      core_clock();
      bc_tx_clock();
      cfg_clock();
      watchdog();
    join_none
    if (concentrator_model::crc_check_value() != 16'h29B1)
      bench_log::error($sformatf("CRC-16 of 123456789 is 0x%04h, expected 0x29B1", concentrator_model::crc_check_value()));
    env.start();
    bench_log::note($sformatf("run %s seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns));
    run_test();
    finish_run();
  end

endmodule
