// ==============================================================================
// tests_resets.sv  Each reset alone in traffic and with queued words
// ==============================================================================

package test_resets_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  class test_resets;
    bench_env env;
    bit       pause;
    bit       stop;
    bit       stopped;

    function new(bench_env env);
      this.env = env;
      pause    = 0;
      stop     = 0;
      stopped  = 0;
    endfunction

    task run();
      env.limit_ns = 1.2e6;
      env.startup();
      fork
        background();
      join_none
      alone_in_traffic(RESET_BC);
      alone_in_traffic(RESET_CORE);
      alone_in_traffic(RESET_TX);
      alone_in_traffic(RESET_CFG);
      stop = 1;
      while (!stopped) env.bc_cycles(4);
      env.wait_idle();
      queued_under_suspend(RESET_BC);
      queued_under_suspend(RESET_CORE);
      reset_while_merging();
      core_reset_keeps_configuration();
      env.final_checks();
    endtask

    task background();
      while (!stop) begin
        if (pause) begin
          env.bc_cycles(4);
          continue;
        end
        env.wait_records_below(6);
        if (pause || stop) continue;
        env.send(env.random_event(40));
        env.bc_cycles(env.random.range(0, 30));
      end
      stopped = 1;
    endtask

    // ============================================================================
    // Each reset alone in traffic
    // ============================================================================

    task alone_in_traffic(int kind);
      string     name = bench_env::reset_name(kind);
      event_data lost;
      bit [31:0] hit;
      bit [31:0] status;
      bit [15:0] first_after;
      bit        hit_path = (kind == RESET_CORE || kind == RESET_BC);
      int        check;

      bench_log::test($sformatf("resets: R7 %s alone in mid-traffic, accesses in the first cycle after release", name));
      check = bench_log::begin_check($sformatf("%s alone", name));
      #(2000.0 + 3000.0 * env.random.fraction());

      // rst_tx_n cuts the packet at the output
      if (kind == RESET_TX) begin
        while (!env.monitor.open) env.tx_cycles(1);
        env.tx_cycles(env.random.range(1, 6));
        #(1.0 + 8.0 * env.random.fraction());
        env.reset_pulse(RESET_TX, 100.0);
        #(5000.0);
        bench_log::end_check($sformatf("%s alone", name), check);
        return;
      end

      // A register read is in progress when the reset falls
      if (hit_path) begin
        pause = 1;
        env.wait_link_idle();
        env.tdc.hold_markers = 1;
        env.link.hold        = 1;
      end
      fork
        env.read(REG_SCRATCH, status);
      join_none
      while (!env.host.in_access) #1.0;
      #(250.0 + 200.0 * env.random.fraction());
      env.reset_assert(kind);

      // An accept and a hit while the hit path is held in reset are lost and counted
      if (kind == RESET_CORE) begin
        env.bc_cycles(5);
        #0.5;
        lost = env.new_event();
        env.link.inject({4'h3, lost.bunch_id, lost.event_id});
        for (int k = 0; k < PORTS; k++) env.tdc.inject(k, env.tdc.hit_word({6'(k), 21'h123}));
        fork
          begin
            bit [31:0] value;
            env.host.read(REG_STATUS, value, 0);
            if (value != 32'h3) bench_log::error($sformatf("STATUS 0x%08h during rst_core_n, expected 0x3", value));
          end
        join
      end
      #(500.0);

      // Words sampled in the first clk_bc cycle after release
      if (kind == RESET_CFG) env.reset_release(kind);
      else begin
        @(posedge env.bus.clk_bc);
        #0.5;
        lost = env.new_event();
        hit  = env.tdc.hit_word({6'h2A, 21'h1FFFF});
        env.link.inject({4'h3, lost.bunch_id, lost.event_id});
        env.tdc.inject(0, hit);
        #(BC_PERIOD_NS / 2.0);
        env.reset_release(kind);
      end
      env.bc_cycles(6);
      env.tdc.hold_markers = 0;
      env.link.hold        = 0;
      first_after          = env.next_event_id;
      pause                = 0;
      #(6000.0);

      // The first stored record carries the flag of the accepts lost before it
      if (hit_path) begin
        env.wait_packet(first_after);
        env.expect_trailer(first_after, 32'h0400_0000, (kind == RESET_CORE) ? 32'h0400_0000 : 32'h0,
                           $sformatf("trigger-lost flag after %s", name));
        env.check_drop_counts();
      end
      bench_log::end_check($sformatf("%s alone", name), check);
    endtask

    // ============================================================================
    // Queued words under tx_suspend
    // ============================================================================

    task queued_under_suspend(int kind);
      string name = bench_env::reset_name(kind);
      int    check;
      bench_log::test($sformatf("resets: R6 %s alone with words queued under tx_suspend", name));
      check = bench_log::begin_check($sformatf("no stale word after %s", name));
      env.monitor.suspend = 1;
      for (int i = 0; i < 6; i++) env.send(env.random_event(12));
      #(4000.0);
      env.guarded_reset(kind, 500.0);
      env.wait_config();
      #(1000.0);
      env.monitor.suspend = 0;
      #(2000.0);
      for (int i = 0; i < 4; i++) env.send(env.random_event(20));
      env.wait_idle();
      bench_log::end_check($sformatf("no stale word after %s", name), check);
    endtask

    // ============================================================================
    // Reset while the merge tree streams
    // ============================================================================

    // A one-port event streams through its offset stage at one word per
    // cycle when the reset falls. Nothing of it may reach a later packet
    // (9.1), so the events after release must leave whole. Each round takes
    // another port, as each port has its own offset stage.
    task reset_while_merging();
      int check;
      bench_log::test("resets: rst_core_n and rst_bc_n at their minimum while one port streams an event");
      check = bench_log::begin_check("no stale word after a reset in the merge");
      for (int round = 0; round < 8; round++) begin
        int        kind = (round % 2) ? RESET_BC : RESET_CORE;
        event_data ev   = env.new_event();
        env.patterns.one_port(ev, 200, round);
        env.send(ev);
        env.wait_tdc_idle();
        #(300.0 + 1500.0 * env.random.fraction());
        env.guarded_reset(kind, MIN_RESET_NS[kind]);
        env.wait_config(1);
        for (int i = 0; i < 2; i++) begin
          event_data probe = env.new_event();
          env.patterns.spread_over(probe, 8'hFF, 3, 2000);
          env.send(probe);
          env.wait_packet(probe.event_id);
          env.expect_trailer(probe.event_id, 32'h3FFF_0000, 32'd24 << 16,
                             $sformatf("event after %s in the merge", bench_env::reset_name(kind)));
        end
        env.wait_idle();
      end
      bench_log::end_check("no stale word after a reset in the merge", check);
    endtask

    // ============================================================================
    // Configuration across rst_core_n
    // ============================================================================

    task core_reset_keeps_configuration();
      bit [31:0] offsets[$];
      int        check;
      bench_log::test("resets: R8 rst_core_n alone with offsets, a disabled port and a link write during the reset");
      check = bench_log::begin_check("configuration after rst_core_n");
      for (int k = 0; k < 8; k++) offsets.push_back(env.random.next() & 32'h0000_FFFF);
      env.link_burst(REG_PORT_OFFSET, offsets);
      env.write(REG_PORT_ENABLE, 32'hDF);
      env.write(REG_EVENT_TIMEOUT, 32'h300);
      env.wait_config();
      for (int i = 0; i < 3; i++) env.send(env.random_event(30));
      env.wait_idle();

      // Without and with a link write while the reset is held
      for (int round = 0; round < 2; round++) begin
        bit [31:0] status;
        env.reset_assert(RESET_CORE);
        #(200.0);
        if (round == 1) env.link_write(REG_PORT_OFFSET + 2, 32'h0ABCDE);
        env.host.read(REG_STATUS, status, 0);
        if (status != 32'h3) bench_log::error($sformatf("STATUS 0x%08h during rst_core_n, expected 0x3", status));
        if (round == 1) env.expect_read(REG_PORT_OFFSET + 2, 32'h0ABCDE, "link write during rst_core_n");
        env.reset_release(RESET_CORE);
        env.wait_config(1);
        for (int i = 0; i < 4; i++) begin
          event_data ev = env.new_event();
          env.patterns.spread_over(ev, 8'hFF, 3, 3000);
          env.send(ev);
        end
        env.wait_idle();
      end

      offsets.delete();
      for (int k = 0; k < 8; k++) offsets.push_back(32'h0);
      env.link_burst(REG_PORT_OFFSET, offsets);
      env.write(REG_PORT_ENABLE, 32'hFF);
      env.write(REG_EVENT_TIMEOUT, 32'h400);
      env.wait_config();
      bench_log::end_check("configuration after rst_core_n", check);
    endtask
  endclass

endpackage
