// ==============================================================================
// tests_suspend.sv  tx_suspend timing, long suspends and busy
// ==============================================================================

package test_suspend_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  class test_suspend;
    bench_env env;
    bit       done;
    bit       sent;

    function new(bench_env env);
      this.env = env;
      done     = 0;
      sent     = 0;
    endfunction

    task run();
      env.limit_ns = 700000.0;
      env.startup();

      // Short orbits, so that orbit words meet the suspends
      env.write(REG_ORBIT_LENGTH, 32'd99);
      short_pulses();
      resume_timing();
      long_fill();
      stored_without_record();
      long_orbits();
      env.final_checks();
    endtask

    // ============================================================================
    // Suspend timing
    // ============================================================================

    task short_pulses();
      int check;
      bench_log::test("suspend: short tx_suspend pulses in traffic, words valid only 3 edges after a low sample");
      check = bench_log::begin_check("suspend pulses");
      done  = 0;
      fork
        begin
          env.traffic(40, 40, 8);
          done = 1;
        end
        while (!done) begin
          env.tx_cycles(env.random.range(1, 30));
          env.monitor.suspend = 1;
          env.tx_cycles(env.random.range(1, 8));
          env.monitor.suspend = 0;
        end
      join
      env.monitor.suspend = 0;
      env.wait_idle();
      bench_log::end_check("suspend pulses", check);
    endtask

    // The first word leaves exactly 3 edges after tx_suspend is sampled low,
    // for a waiting packet and for a waiting orbit word alone
    task resume_timing();
      int check;
      bench_log::test("suspend: first word 3 edges after tx_suspend is sampled low");
      check = bench_log::begin_check("resume timing");
      for (int i = 0; i < 4; i++) begin
        env.monitor.suspend = 1;
        env.send(env.random_event(20));
        #(3000.0);
        env.monitor.expect_resume = 1;
        env.monitor.suspend       = 0;
        env.wait_idle();
      end
      for (int i = 0; i < 2; i++) begin
        env.monitor.suspend = 1;
        #(2.0 * 100.0 * BC_PERIOD_NS + 500.0);
        env.monitor.expect_resume = 1;
        env.monitor.suspend       = 0;
        #(1000.0);
      end
      bench_log::end_check("resume timing", check);
    endtask

    // ============================================================================
    // Long suspends
    // ============================================================================

    // Busy must stop the trigger system before any buffer overflows, and
    // ports whose data is stored must not time out while the output waits
    task long_fill();
      int check;
      bench_log::test("suspend: long tx_suspend that fills the buffers, busy, no loss and no timeout");
      check                   = bench_log::begin_check("long suspend");
      env.link.busy_high_seen = 0;
      env.monitor.suspend     = 1;
      done                    = 0;
      sent                    = 0;
      fork
        begin
          for (int i = 0; i < 40 && !done; i++) begin
            event_data ev = env.new_event();
            env.patterns.uniform(ev, 64, 1 << 14);
            env.send(ev);
          end
          sent = 1;
        end
      join_none
      #(30000.0);
      done = 1;
      if (!env.link.busy_high_seen) bench_log::error("busy did not rise during a 30 us suspend");
      env.monitor.expect_resume = 1;
      env.monitor.suspend       = 0;
      while (!sent) env.bc_cycles(8);
      env.wait_idle();
      if (env.model.accepts_lost != 0) bench_log::error($sformatf("%0d accepts lost although busy was obeyed", env.model.accepts_lost));
      if (env.model.counter_high(COUNT_OVERFLOW) != 0 || env.model.counter_high(COUNT_TIMEOUT) != 0)
        bench_log::error("hits dropped or ports timed out under a long suspend");
      bench_log::end_check("long suspend", check);
    endtask

    // Stored data without a record does not raise busy. With a record that
    // cannot be built, because port 5 has not closed it, the 61 words of
    // port 2 behind it must raise busy.
    task stored_without_record();
      event_data blocked = env.new_event();
      event_data loaded   = env.new_event();
      int        check;
      bench_log::test("suspend: busy from the input buffers only while a record waits");
      check = bench_log::begin_check("busy without a record");
      env.write(REG_BUFFER_THRESHOLD, 32'd32);
      env.wait_config();
      blocked.send_port[5] = 0;
      env.patterns.one_port(loaded, 60, 2);
      env.send(blocked, ACCEPT_NONE);
      env.send(loaded, ACCEPT_NONE);
      env.wait_tdc_idle();
      for (int i = 0; i < 20; i++) begin
        env.bc_cycles(10);
        if (env.bus.busy) begin
          bench_log::error("busy high with input-buffer data but no record");
          break;
        end
      end
      env.link.busy_high_seen = 0;
      env.link.obey_busy      = 0;
      env.send_accept(blocked);
      env.send_accept(loaded);
      #(2000.0);
      if (!env.link.busy_high_seen) bench_log::error("busy low with 61 words stored behind a record that waits");
      env.link.obey_busy = 1;
      env.tdc.push(5, env.tdc.marker_word(blocked.tag[5]));
      env.wait_packet(loaded.event_id);
      env.wait_idle();
      env.check_busy_quiet("after the events left");
      env.write(REG_BUFFER_THRESHOLD, 32'hA0);
      env.wait_config();
      bench_log::end_check("busy without a record", check);
    endtask

    // ============================================================================
    // Orbit words
    // ============================================================================

    // An orbit past bunch 255 with no traffic and no suspend, so that every
    // orbit word leaves at the exact period
    task long_orbits();
      localparam int LENGTH = 600;
      real period = real'(LENGTH + 1) * BC_PERIOD_NS;
      int  first;
      int  count;
      int  check;
      bench_log::test("suspend: orbit words of a 601-cycle orbit at the exact interval");
      check = bench_log::begin_check("long orbit");
      env.wait_idle();
      env.write(REG_ORBIT_LENGTH, 32'(LENGTH));
      first = env.monitor.orbit_times.size();
      #(4.5 * period);
      count = env.monitor.orbit_times.size() - first;
      if (count < 4) bench_log::error($sformatf("%0d orbit words in 4.5 orbits of %0d clk_bc cycles", count, LENGTH + 1));
      for (int i = first + 1; i < env.monitor.orbit_times.size(); i++) begin
        real gap = env.monitor.orbit_times[i] - env.monitor.orbit_times[i - 1];
        if (gap > period + TX_PERIOD_NS / 2.0 || gap < period - TX_PERIOD_NS / 2.0)
          bench_log::error($sformatf("orbit words %0.1f ns apart, expected %0.1f ns", gap, period));
      end
      bench_log::end_check("long orbit", check);
    endtask
  endclass

endpackage
