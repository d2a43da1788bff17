// ==============================================================================
// tests_overflow.sv  Full buffers, lost accepts and truncated events
// ==============================================================================

package test_overflow_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  localparam bit [31:0] LOST_BIT      = 32'h2000_0000;
  localparam bit [31:0] MISSING_BIT   = 32'h1000_0000;
  localparam bit [31:0] TRUNCATED_BIT = 32'h0800_0000;
  localparam bit [31:0] TRIGGER_BIT   = 32'h0400_0000;
  localparam bit [31:0] COUNT_FIELD   = 32'h03FF_0000;

  class test_overflow;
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
      input_overflow();
      crossing_full();
      trigger_busy();
      trigger_overflow();
      truncation();
      input_boundary();
      crossing_drops();
      env.final_checks();
    endtask

    static function bit [31:0] count_bits(int count);
      return 32'(count) << 16;
    endfunction

    // ============================================================================
    // Input buffer
    // ============================================================================

    // 300 hits into an empty 256-word buffer: 255 hits and the end-of-event
    // word are stored, 45 hits are dropped
    task input_overflow();
      event_data ev   = env.new_event();
      bit [20:0] base = env.patterns.random_base();
      int        check;
      bench_log::test("overflow: input-buffer overflow, OVERFLOW_COUNT and the lost-hits flag");
      check = bench_log::begin_check("input-buffer overflow");
      for (int i = 0; i < 300; i++) ev.add_hit(3, 6'(i), base + 21'(i));
      for (int k = 0; k < 8; k++) if (k != 3) for (int i = 0; i < 4; i++) ev.add_hit(k, 6'(i), base + 21'(i * 50));
      env.send(ev, ACCEPT_NONE);
      env.wait_tdc_idle();
      env.check_busy_quiet("with a full input buffer and no record");

      // The accept goes out whatever busy says, so that a busy fault above
      // does not also hold the rest of the run
      env.link.obey_busy = 0;
      env.send_accept(ev);
      env.wait_link_idle();
      env.link.obey_busy = 1;
      env.wait_packet(ev.event_id);
      env.expect_trailer(ev.event_id, LOST_BIT | COUNT_FIELD, LOST_BIT | count_bits(255 + 28), "input-buffer overflow");
      env.wait_idle();
      #(2500.0);
      env.expect_read(REG_OVERFLOW_COUNT, 32'd45, "OVERFLOW_COUNT");
      bench_log::end_check("input-buffer overflow", check);
    endtask

    function event_data filled_event(int hits);
      event_data ev   = env.new_event();
      bit [20:0] base = env.patterns.random_base();
      for (int k = 0; k < 8; k++) for (int i = 0; i < hits; i++) ev.add_hit(k, 6'(i), base + 21'(i));
      return ev;
    endfunction

    task accept_regardless(event_data ev);
      env.link.obey_busy = 0;
      env.send_accept(ev);
      env.wait_link_idle();
      env.link.obey_busy = 1;
      env.wait_packet(ev.event_id);
    endtask

    // Every port at the exact limits: 256 hits leave one dropped and the
    // end-of-event word in the last free word, 255 hits fill the buffer
    // without a drop, and hits into the full buffer are dropped. Both fills
    // store 256 words, so the read pointer keeps its alignment between them.
    task input_boundary();
      event_data last_free = filled_event(256);
      event_data exact     = filled_event(255);
      event_data after     = env.new_event();
      bit [31:0] overflow;
      int        check;
      bench_log::test("overflow: every input buffer filled to its exact limits");
      check = bench_log::begin_check("input-buffer limits");
      env.wait_idle();
      #(2500.0);
      env.read(REG_OVERFLOW_COUNT, overflow);
      env.send(last_free, ACCEPT_NONE);
      env.wait_tdc_idle();
      #(2500.0);
      env.expect_read(REG_OVERFLOW_COUNT, overflow + 32'd8, "OVERFLOW_COUNT after 256 hits per port");
      accept_regardless(last_free);
      env.expect_trailer(last_free.event_id, LOST_BIT | TRUNCATED_BIT | COUNT_FIELD, LOST_BIT | TRUNCATED_BIT | count_bits(512),
                         "256 hits per port");
      env.wait_idle();

      env.send(exact, ACCEPT_NONE);
      env.wait_tdc_idle();
      for (int k = 0; k < 8; k++) for (int i = 0; i < 2; i++) env.tdc.push(k, env.tdc.hit_word({6'(i), 21'(i)}));
      env.wait_tdc_idle();
      #(2500.0);
      env.expect_read(REG_OVERFLOW_COUNT, overflow + 32'd24, "OVERFLOW_COUNT after hits into full buffers");
      accept_regardless(exact);
      env.expect_trailer(exact.event_id, LOST_BIT | TRUNCATED_BIT | COUNT_FIELD, TRUNCATED_BIT | count_bits(512),
                         "255 hits per port");
      env.wait_idle();
      env.send(after);
      env.wait_packet(after.event_id);
      env.expect_trailer(after.event_id, LOST_BIT | MISSING_BIT | COUNT_FIELD, LOST_BIT, "event after hits into full buffers");
      env.wait_idle();
      bench_log::end_check("input-buffer limits", check);
    endtask

    // ============================================================================
    // Crossing buffer
    // ============================================================================

    // With clk_core stopped each crossing buffer takes 8 words. Port 1
    // loses 4 hits before its end-of-event word, port 2 fills exactly, and
    // port 4 has its second end-of-event word held and its third dropped.
    task crossing_full();
      event_data events[4];
      bit [20:0] base = env.patterns.random_base();
      int        check;
      bench_log::test("overflow: R7 crossing buffer full with an end-of-event word arriving, held and not lost");
      check = bench_log::begin_check("end-of-event word at a full crossing buffer");
      for (int i = 0; i < 4; i++) events[i] = env.new_event();
      env.wait_idle();
      env.stop_core();
      for (int i = 0; i < 12; i++) env.tdc.push(1, env.tdc.hit_word({6'(i), base + 21'(i)}));
      for (int i = 0; i < 8; i++) env.tdc.push(2, env.tdc.hit_word({6'(i), base + 21'(i)}));
      for (int i = 0; i < 5; i++) env.tdc.push(4, env.tdc.hit_word({6'(i), base + 21'(i)}));
      env.tdc.push(4, env.tdc.marker_word(events[0].tag[4]));
      for (int i = 0; i < 5; i++) env.tdc.push(4, env.tdc.hit_word({6'(i), base + 21'(i)}));
      env.tdc.push(4, env.tdc.marker_word(events[1].tag[4]));
      for (int i = 0; i < 3; i++) env.tdc.push(4, env.tdc.hit_word({6'(i), base + 21'(i)}));
      env.tdc.push(4, env.tdc.marker_word(events[2].tag[4]));
      for (int k = 0; k < 8; k++) if (k != 4) env.tdc.push(k, env.tdc.marker_word(events[0].tag[k]));
      env.wait_tdc_idle();
      env.bc_cycles(20);
      env.start_core();
      #(1000.0);

      for (int k = 0; k < 8; k++) begin
        if (k == 4) continue;
        if (k == 1) for (int i = 0; i < 2; i++) env.tdc.push(1, env.tdc.hit_word({6'(i), base + 21'(i)}));
        env.tdc.push(k, env.tdc.marker_word(events[1].tag[k]));
        env.tdc.push(k, env.tdc.marker_word(events[2].tag[k]));
      end
      env.patterns.spread_over(events[3], 8'hFF, 2, 1000);
      env.tdc.push_event(events[3]);
      env.wait_tdc_idle();
      for (int i = 0; i < 4; i++) env.send_accept(events[i]);
      env.wait_packet(events[3].event_id);
      env.expect_trailer(events[0].event_id, LOST_BIT | MISSING_BIT | COUNT_FIELD, LOST_BIT | count_bits(21), "held end-of-event word");
      env.expect_trailer(events[1].event_id, LOST_BIT | MISSING_BIT | COUNT_FIELD, LOST_BIT | count_bits(4), "end-of-event word held behind a full buffer");
      env.expect_trailer(events[2].event_id, MISSING_BIT | COUNT_FIELD, MISSING_BIT, "end-of-event word dropped while one is held");
      env.expect_trailer(events[3].event_id, LOST_BIT | MISSING_BIT, 32'h0, "event after the full crossing buffer");
      env.wait_idle();
      env.expect_read(REG_DROP_COUNT + 1, 32'd4, "DROP_COUNT1");
      env.expect_read(REG_DROP_COUNT + 2, 32'd0, "DROP_COUNT2");
      bench_log::end_check("end-of-event word at a full crossing buffer", check);
    endtask

    // With clk_core stopped port k gets k + 1 hits more than its crossing
    // buffer takes, and its end-of-event word is held
    task crossing_drops();
      event_data ev   = env.new_event();
      bit [20:0] base = env.patterns.random_base();
      bit [31:0] dropped[8];
      int        check;
      bench_log::test("overflow: exact DROP_COUNTk of hits at a full crossing buffer on every port");
      check = bench_log::begin_check("drop counts");
      env.wait_idle();
      for (int k = 0; k < 8; k++) env.read(REG_DROP_COUNT + k, dropped[k]);
      env.stop_core();
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < CROSSING_ENTRIES + k + 1; i++) env.tdc.push(k, env.tdc.hit_word({6'(i), base + 21'(i)}));
        env.tdc.push(k, env.tdc.marker_word(ev.tag[k]));
      end
      env.wait_tdc_idle();
      env.bc_cycles(20);
      env.start_core();
      #(1000.0);
      for (int k = 0; k < 8; k++) env.expect_read(REG_DROP_COUNT + k, dropped[k] + 32'(k + 1), $sformatf("DROP_COUNT%0d", k));
      env.send_accept(ev);
      env.wait_packet(ev.event_id);
      env.expect_trailer(ev.event_id, LOST_BIT | MISSING_BIT | COUNT_FIELD, LOST_BIT | count_bits(8 * CROSSING_ENTRIES),
                         "hits dropped at full crossing buffers");
      env.wait_idle();
      bench_log::end_check("drop counts", check);
    endtask

    // ============================================================================
    // Trigger buffer
    // ============================================================================

    task trigger_busy();
      int check;
      bench_log::test("overflow: R3 busy from the trigger level with empty events under a long suspend");
      check                   = bench_log::begin_check("trigger-level busy");
      env.link.busy_high_seen = 0;
      env.monitor.suspend     = 1;
      done                    = 0;
      sent                    = 0;
      fork
        begin
          for (int i = 0; i < 48 && !done; i++) begin
            env.send(env.new_event());
            env.bc_cycles(4);
          end
          sent = 1;
        end
      join_none
      #(20000.0);
      done = 1;
      if (!env.link.busy_high_seen) bench_log::error("busy did not rise from the trigger level under a 20 us suspend");
      env.monitor.suspend = 0;
      while (!sent) env.bc_cycles(8);
      env.wait_idle();
      if (env.model.accepts_lost != 0) bench_log::error($sformatf("%0d accepts lost although busy was obeyed", env.model.accepts_lost));
      bench_log::end_check("trigger-level busy", check);
    endtask

    // With every port disabled each record is an empty packet without flags
    task trigger_overflow();
      event_data next;
      int        lost;
      int        check;
      bench_log::test("overflow: R3 trigger buffer overflow, TRIGGER_LOST and the trigger-lost flag");
      check = bench_log::begin_check("trigger buffer overflow");
      env.write(REG_PORT_ENABLE, 32'h0);
      env.wait_config();
      env.link.busy_high_seen = 0;
      env.link.obey_busy      = 0;
      env.monitor.suspend     = 1;
      for (int i = 0; i < 64; i++) begin
        event_data ev = env.new_event();
        env.link.accept(ev.event_id, ev.bunch_id, 1);
      end
      env.wait_link_idle();
      #(3000.0);
      if (!env.link.busy_high_seen) bench_log::error("busy did not rise with 64 accepts waiting");
      env.monitor.suspend = 0;
      env.link.obey_busy  = 1;
      env.wait_idle();
      lost = env.model.accepts_lost;
      if (lost == 0) bench_log::error("no accept lost with 64 accepts under suspend");
      bench_log::note($sformatf("%0d of 64 accepts lost", lost));
      next = env.new_event();
      env.send(next);
      env.wait_packet(next.event_id);
      env.expect_trailer(next.event_id, TRIGGER_BIT | MISSING_BIT, TRIGGER_BIT, "record after lost accepts");
      env.wait_idle();
      env.expect_read(REG_TRIGGER_LOST, 32'(lost), "TRIGGER_LOST");
      env.write(REG_PORT_ENABLE, 32'hFF);
      env.wait_config();
      bench_log::end_check("trigger buffer overflow", check);
    endtask

    // ============================================================================
    // Event size
    // ============================================================================

    task truncation();
      int sizes[3] = '{600, 512, 513};
      int check;
      bench_log::test("overflow: events over 512 hits, truncated flag and TRUNCATED_COUNT");
      check = bench_log::begin_check("event size");
      foreach (sizes[i]) begin
        event_data ev = env.new_event();
        int        kept = (sizes[i] > 512) ? 512 : sizes[i];
        if (sizes[i] == 600) env.patterns.spread_over(ev, 8'h3F, 100, 30000);
        else begin
          env.patterns.spread_over(ev, 8'hFF, 64, 30000);
          if (sizes[i] == 513) ev.add_hit(7, 6'h3F, ev.hits[7][$][20:0] + 21'd1);
        end
        env.send(ev);
        env.wait_packet(ev.event_id);
        env.expect_trailer(ev.event_id, TRUNCATED_BIT | COUNT_FIELD, ((sizes[i] > 512) ? TRUNCATED_BIT : 32'h0) | count_bits(kept),
                           $sformatf("event of %0d hits", sizes[i]));
      end
      env.wait_idle();
      #(2500.0);
      env.expect_read(REG_TRUNCATED_COUNT, 32'd2, "TRUNCATED_COUNT");
      bench_log::end_check("event size", check);
    endtask
  endclass

endpackage
