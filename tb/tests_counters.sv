// ==============================================================================
// tests_counters.sv  Status counters at their upper bits and their limit
// ==============================================================================

package test_counters_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  localparam bit [31:0] TRIGGER_BIT = 32'h0400_0000;

  class test_counters;
    bench_env env;

    function new(bench_env env);
      this.env = env;
    endfunction

    task run();
      env.limit_ns = 2.2e6;
      env.startup();
      trigger_lost_limit();
      env.final_checks();
    endtask

    // ============================================================================
    // TRIGGER_LOST
    // ============================================================================

    // Accepts sent while rst_core_n holds the hit path in reset are lost and
    // counted, one a clk_bc cycle (interface specification, section 4.2).
    // TRIGGER_LOST is read at 0x8000, the first count with bit 15 set, at
    // its 0xFFFF limit, after four more losses and after the release, since
    // rst_core_n does not clear it (section 7.1).
    task lose_accepts(int count);
      for (int i = 0; i < count; i++) begin
        env.link.accept(env.next_event_id, 12'(env.random.next()));
        env.next_event_id++;
      end
      env.wait_link_idle(count * BC_PERIOD_NS + 10000.0);
      env.bc_cycles(4);
    endtask

    task trigger_lost_limit();
      event_data next;
      bit [31:0] value;
      int        check;
      bench_log::test("counters: TRIGGER_LOST through bit 15 to its 0xFFFF limit, accepts lost under rst_core_n");
      check = bench_log::begin_check("TRIGGER_LOST limit");
      env.wait_idle();
      env.read(REG_TRIGGER_LOST, value);
      if (value[15:0] >= 16'h8000) bench_log::error($sformatf("TRIGGER_LOST reads 0x%08h before the losses", value));
      env.tdc.hold_markers = 1;
      env.link.hold        = 1;
      env.link.obey_busy   = 0;
      env.reset_assert(RESET_CORE);
      env.bc_cycles(5);
      env.link.hold = 0;
      lose_accepts(32'h8000 - int'(value[15:0]));
      env.expect_read(REG_TRIGGER_LOST, 32'h0000_8000, "TRIGGER_LOST after 0x8000 losses");
      lose_accepts(32'h7FFF);
      env.expect_read(REG_TRIGGER_LOST, 32'h0000_FFFF, "TRIGGER_LOST after 0xFFFF losses");
      lose_accepts(4);
      env.expect_read(REG_TRIGGER_LOST, 32'h0000_FFFF, "TRIGGER_LOST held at its limit");
      env.link.hold = 1;
      env.reset_release(RESET_CORE);
      env.bc_cycles(6);
      env.tdc.hold_markers = 0;
      env.link.hold        = 0;
      env.link.obey_busy   = 1;
      next = env.new_event();
      env.send(next);
      env.wait_packet(next.event_id);
      env.expect_trailer(next.event_id, TRIGGER_BIT, TRIGGER_BIT, "first record after the losses");
      env.wait_idle();
      env.expect_read(REG_TRIGGER_LOST, 32'h0000_FFFF, "TRIGGER_LOST after the release of rst_core_n");
      bench_log::end_check("TRIGGER_LOST limit", check);
    endtask
  endclass

endpackage
