// ==============================================================================
// tests_ports.sv  Offsets, enables, timeouts and mismatched ports
// ==============================================================================

package test_ports_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  localparam bit [31:0] MISSING_BIT = 32'h1000_0000;
  localparam bit [31:0] FLAG_BITS   = 32'h3C00_0000;

  class test_ports;
    bench_env env;
    bit       done;

    // Offsets within 0x100 of 0 modulo 2^21
    localparam bit [20:0] WRAP_OFFSETS[8] = '{21'h1FFFF0, 21'h000008, 21'h1FFFFF, 21'h000000,
                                              21'h000001, 21'h1FFFF8, 21'h0000FF, 21'h1FFF00};

    function new(bench_env env);
      this.env = env;
      done     = 0;
    endfunction

    task run();
      env.limit_ns = 900000.0;
      env.startup();
      time_wrap_and_offsets();
      disabled_ports();
      enable_mid_run();
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      silent_port();
      healthy_under_suspend();
      mismatched_ports();
      data_after_timeout();
      waiting_without_decision();
      ahead_in_queue();
      enables_while_ports_apart();
      set_waiting_for_ports();
      accept_after_parked_offset();
      offsets_before_data();
      offsets_after_start();
      offset_with_port_behind();
      env.write(REG_EVENT_TIMEOUT, 32'h400);
      first_event_after_reset();
      configuration_boundaries();
      tag_distance();
      env.final_checks();
    endtask

    task set_offsets(bit [20:0] offsets[8]);
      bit [31:0] burst[$];
      for (int k = 0; k < 8; k++) burst.push_back(32'(offsets[k]));
      env.link_burst(REG_PORT_OFFSET, burst);
      env.wait_config();
    endtask

    // Offsets 0x4000 to 0x7FFF
    function void random_offsets(output bit [20:0] offsets[8]);
      for (int k = 0; k < 8; k++) offsets[k] = 21'h4000 | 21'(env.random.below(32'h4000));
    endfunction

    // Each hit of the event's packet must carry the given offset of its port
    function void expect_offsets(event_data ev, bit [20:0] offsets[8], string what);
      packet seen;
      if (!env.monitor.packets.exists(ev.event_id)) begin
        bench_log::error($sformatf("%s: no packet of event 0x%04h", what, ev.event_id));
        return;
      end
      seen = env.monitor.packets[ev.event_id];
      for (int i = 1; i + 1 < seen.words.size(); i++) begin
        bit [31:0] word  = seen.words[i];
        int        port  = word[29:27];
        bit        found = 0;
        foreach (ev.hits[port][j])
          if (ev.hits[port][j][26:21] == word[26:21] && ev.hits[port][j][20:0] + offsets[port] == word[20:0]) found = 1;
        if (!found)
          bench_log::error($sformatf("%s: event 0x%04h hit 0x%08h of port %0d does not carry offset 0x%06h",
                                     what, ev.event_id, word, port, offsets[port]));
      end
    endfunction

    function event_data everywhere(int per_port);
      event_data ev = env.new_event();
      env.patterns.spread_over(ev, 8'hFF, per_port, 3000);
      return ev;
    endfunction

    // ============================================================================
    // Time order
    // ============================================================================

    task time_wrap_and_offsets();
      bit [20:0] zero[8] = '{default: 21'h0};
      int        check;
      bench_log::test("ports: time wrap, offsets modulo 2^21 and the tie order 0, 4, 1, 5, 2, 6, 3, 7");
      check = bench_log::begin_check("time order");
      set_offsets(WRAP_OFFSETS);
      for (int i = 0; i < 6; i++) begin
        event_data ev = env.new_event();
        for (int k = 0; k < 8; k++)
          for (int j = 0; j < 6; j++) ev.add_hit(k, 6'(j), 21'h1FFFF0 + 21'(j * 5 + i + k));
        env.send(ev);
      end

      // Equal times after the offsets
      for (int i = 0; i < 6; i++) begin
        event_data ev = env.new_event();
        bit [20:0] at = env.patterns.random_base();
        for (int k = 0; k < 8; k++) begin
          if (i > 0 && env.random.chance(30)) continue;
          ev.add_hit(k, 6'(k), at - WRAP_OFFSETS[k]);
          ev.add_hit(k, 6'(k + 8), at - WRAP_OFFSETS[k] + 21'd1);
        end
        env.send(ev);
      end
      env.wait_idle();
      set_offsets(zero);
      bench_log::end_check("time order", check);
    endtask

    // ============================================================================
    // Enables
    // ============================================================================

    task disabled_ports();
      event_data ev;
      int        check;
      bench_log::test("ports: disabled ports contribute no data and no flag");
      check = bench_log::begin_check("disabled ports");
      env.write(REG_PORT_ENABLE, 32'hA5);
      env.wait_config();
      for (int i = 0; i < 6; i++) env.send(everywhere(3));
      env.write(REG_PORT_ENABLE, 32'h00);
      env.wait_config();
      ev = everywhere(2);
      env.send(ev);
      env.wait_packet(ev.event_id);
      env.expect_trailer(ev.event_id, FLAG_BITS | 32'h03FF_0000, 32'h0, "every port disabled");
      env.write(REG_PORT_ENABLE, 32'hFF);
      env.wait_config();
      env.wait_idle();
      bench_log::end_check("disabled ports", check);
    endtask

    // Enables change at any point of an event, without waiting for STATUS;
    // every packet must match one configuration set
    task enable_mid_run();
      int check;
      bench_log::test("ports: R7 port enabled and disabled mid-run");
      check = bench_log::begin_check("enable changes mid-run");
      done  = 0;
      fork
        begin
          env.traffic(36, 30, 6);
          done = 1;
        end
        begin
          bit [7:0] enable = 8'hFF;
          while (!done) begin
            #(1500.0 + 3000.0 * env.random.fraction());
            enable = enable ^ ((env.random.chance(50)) ? 8'h40 : 8'h02);
            if (env.random.chance(50)) env.write(REG_PORT_ENABLE, 32'(enable));
            else env.link_write(REG_PORT_ENABLE, 32'(enable));
            bench_log::note($sformatf("PORT_ENABLE 0x%02h written", enable));
          end
          env.write(REG_PORT_ENABLE, 32'hFF);
        end
      join
      env.wait_config();
      env.wait_idle();
      bench_log::end_check("enable changes mid-run", check);
    endtask

    // ============================================================================
    // Timeouts
    // ============================================================================

    task silent_port();
      event_data events[$];
      int        check;
      bench_log::test("ports: R7 silent enabled port times out, the others do not");
      check = bench_log::begin_check("silent port");
      for (int i = 0; i < 5; i++) begin
        event_data ev = everywhere(3);
        ev.send_port[7] = 0;
        events.push_back(ev);
        env.send(ev);
      end
      env.wait_idle();
      foreach (events[i]) env.expect_trailer(events[i].event_id, MISSING_BIT, MISSING_BIT, "silent port");
      #(2500.0);
      env.check_counters();
      for (int i = 0; i < 3; i++) env.send(everywhere(2));
      env.wait_idle();
      bench_log::end_check("silent port", check);
    endtask

    // Ports with stored data do not time out while the output is suspended,
    // and a late port does not count while the event buffer stalls the merge
    task healthy_under_suspend();
      event_data events[$];
      int        check;
      bench_log::test("ports: R7 healthy ports under a long tx_suspend do not time out");
      check               = bench_log::begin_check("no timeout under suspend");
      env.monitor.suspend = 1;
      for (int i = 0; i < 6; i++) begin
        event_data ev = everywhere(4);
        events.push_back(ev);
        env.send(ev);
      end
      #(8000.0);
      for (int i = 0; i < 3; i++) begin
        event_data ev = everywhere(4);
        ev.send_port[3] = 0;
        events.push_back(ev);
        env.send(ev);
      end
      #(4000.0);
      for (int i = 6; i < 9; i++) begin
        events[i].send_port[3] = 1;
        for (int k = 0; k < 8; k++) events[i].send_port[k] = (k == 3);
        env.tdc.push_event(events[i]);
      end
      #(8000.0);
      env.monitor.suspend = 0;
      env.wait_idle();
      foreach (events[i]) env.expect_trailer(events[i].event_id, MISSING_BIT, 32'h0, "port with data under suspend");
      bench_log::end_check("no timeout under suspend", check);
    endtask

    // Port 2 loses one end-of-event word, port 5 skips an event
    task mismatched_ports();
      event_data first  = env.new_event();
      event_data second = env.new_event();
      event_data third  = env.new_event();
      event_data fourth = env.new_event();
      bit [20:0] base   = env.patterns.random_base();
      int        check;
      bench_log::test("ports: R7 mismatched ports, a lost end-of-event word and a port ahead by one");
      check = bench_log::begin_check("mismatched ports");
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 3; j++) begin
          first.add_hit(k, 6'(j), base + 21'(j * 10 + k));
          second.add_hit(k, 6'(j), base + 21'(2000 + j * 10 + k));
          third.add_hit(k, 6'(j), base + 21'(j * 10 + k));
          fourth.add_hit(k, 6'(j), base + 21'(j * 10 + k));
        end
      first.send_marker[2] = 0;
      third.send_port[5]   = 0;
      env.send(first);
      env.send(second);
      env.send(third);
      env.send(fourth);
      env.wait_idle();
      env.expect_trailer(first.event_id, MISSING_BIT | 32'h03FF_0000, MISSING_BIT | (32'd21 << 16), "lost end-of-event word");
      env.expect_trailer(second.event_id, MISSING_BIT | 32'h03FF_0000, 32'd27 << 16, "event after the lost end-of-event word");
      env.expect_trailer(third.event_id, MISSING_BIT | 32'h03FF_0000, MISSING_BIT | (32'd21 << 16), "port ahead by one");
      env.expect_trailer(fourth.event_id, MISSING_BIT | 32'h03FF_0000, 32'd24 << 16, "event after the port ahead");
      bench_log::end_check("mismatched ports", check);
    endtask

    task data_after_timeout();
      event_data late = everywhere(3);
      event_data next = everywhere(3);
      event_data part = new();
      int        check;
      bench_log::test("ports: data after a timeout is discarded, not merged into the next event");
      check             = bench_log::begin_check("data after a timeout");
      late.send_port[6] = 0;
      env.send(late);
      env.wait_packet(late.event_id);
      env.expect_trailer(late.event_id, MISSING_BIT, MISSING_BIT, "timed-out port");
      part.tag[6]  = late.tag[6];
      part.hits[6] = late.hits[6];
      for (int k = 0; k < 8; k++) part.send_port[k] = (k == 6);
      env.tdc.push_event(part);
      env.wait_tdc_idle();
      env.send(next);
      env.wait_idle();
      env.expect_trailer(next.event_id, MISSING_BIT | 32'h03FF_0000, 32'd24 << 16, "event after late data");
      bench_log::end_check("data after a timeout", check);
    endtask

    // With no enabled port decided there is no timeout, and a zero timeout
    // never closes a port
    task waiting_without_decision();
      event_data quiet  = everywhere(2);
      event_data silent = everywhere(2);
      int        check;
      bench_log::test("ports: records wait without a timeout when no port decided or EVENT_TIMEOUT is 0");
      check = bench_log::begin_check("waiting records");
      env.send_accept(quiet);
      #(10000.0);
      if (env.monitor.trailers.exists(quiet.event_id)) bench_log::error("a record without data on any port left");
      env.tdc.push_event(quiet);
      env.wait_packet(quiet.event_id);
      env.expect_trailer(quiet.event_id, FLAG_BITS, 32'h0, "record that waited for every port");

      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      silent.send_port[7] = 0;
      env.send(silent);
      #(15000.0);
      if (env.monitor.trailers.exists(silent.event_id)) bench_log::error("a port closed by timeout with EVENT_TIMEOUT 0");
      for (int k = 0; k < 8; k++) silent.send_port[k] = (k == 7);
      env.tdc.push_event(silent);
      env.wait_packet(silent.event_id);
      env.expect_trailer(silent.event_id, FLAG_BITS, 32'h0, "late port with EVENT_TIMEOUT 0");
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      env.wait_idle();
      bench_log::end_check("waiting records", check);
    endtask

    // Port k skips event k + 1, and every event is stored before the
    // accepts, so each port finds the newer event second in its list
    task ahead_in_queue();
      event_data events[10];
      int        check;
      bench_log::test("ports: every port ahead by one with the events stored before the accepts");
      check = bench_log::begin_check("ports ahead in the queue");
      env.wait_idle();
      for (int i = 0; i < 10; i++) begin
        events[i] = everywhere(2);
        if (i > 0 && i < 9) events[i].send_port[i - 1] = 0;
        env.send(events[i], ACCEPT_NONE);
      end
      env.wait_tdc_idle();
      foreach (events[i]) env.send_accept(events[i]);
      env.wait_idle();
      foreach (events[i])
        env.expect_trailer(events[i].event_id, MISSING_BIT | 32'h03FF_0000,
                           (i > 0 && i < 9) ? (MISSING_BIT | (32'd14 << 16)) : (32'd16 << 16), "port ahead in the queue");
      bench_log::end_check("ports ahead in the queue", check);
    endtask

    // ============================================================================
    // Configuration epochs
    // ============================================================================

    // Ports 0 to 6 run three records ahead of port 7, which has no data and
    // no timeout, when ports 0 and 7 are disabled. The three records were
    // begun with both enabled, so each packet must still use one set.
    task enables_while_ports_apart();
      event_data events[3];
      int        check;
      bench_log::test("ports: enables change while port 7 is three records behind the others");
      check = bench_log::begin_check("enables with ports apart");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      foreach (events[i]) begin
        events[i] = everywhere(1);
        events[i].send_port[7] = 0;
        env.send(events[i]);
      end
      #(2000.0);
      env.link_write(REG_PORT_ENABLE, 32'h7E);
      env.wait_config();
      foreach (events[i]) begin
        for (int k = 0; k < 8; k++) events[i].send_port[k] = (k == 7);
        env.tdc.push_event(events[i]);
      end
      env.wait_idle();
      foreach (events[i]) env.expect_trailer(events[i].event_id, FLAG_BITS, 32'h0, "ports apart");
      env.link_write(REG_PORT_ENABLE, 32'hFF);
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      bench_log::end_check("enables with ports apart", check);
    endtask

    // Two records wait with no data, so no port has started either, and an
    // offset arriving then is taken by both (5.4). A second offset waits
    // until every port holds the first, and the accept that follows STATUS
    // reading 0 must use it. Three records a round move that accept through
    // every entry of the record table.
    task set_waiting_for_ports();
      int check;
      bench_log::test("ports: a second offset waits until every port holds the first");
      check = bench_log::begin_check("offset waiting for the ports");
      for (int round = 0; round < 4; round++) begin
        event_data waiting[2];
        event_data late;
        env.wait_idle();
        waiting[0] = everywhere(1);
        waiting[1] = everywhere(20);
        late       = everywhere(1);
        foreach (waiting[i]) env.send_accept(waiting[i]);
        env.wait_link_idle();
        #(500.0);
        env.link_write(REG_PORT_OFFSET, 32'h4000 | 32'(env.random.below(32'h4000)));
        env.wait_config();
        env.link_write(REG_PORT_OFFSET, 32'h8000 | 32'(env.random.below(32'h4000)));
        foreach (waiting[i]) env.tdc.push_event(waiting[i]);
        env.wait_config();
        env.send_accept(late);
        env.wait_link_idle();
        env.tdc.push_event(late);
        env.wait_idle();
        env.expect_trailer(late.event_id, FLAG_BITS | 32'h03FF_0000, 32'd8 << 16, "accept after the second offset");
      end
      env.link_write(REG_PORT_OFFSET, 32'h0);
      env.wait_config();
      bench_log::end_check("offset waiting for the ports", check);
    endtask

    // Port 7 has no data and no timeout while ports 0 to 6 wait at the newest
    // record. The first offset is taken at once and the second is parked
    // until port 7 takes the first, so STATUS bit 1 must stay high meanwhile
    // (5.4). The accept that follows STATUS reading 0 must use the second.
    task accept_after_parked_offset();
      event_data events[3];
      bit [31:0] status;
      int        check;
      bench_log::test("ports: a set parked behind port 7 keeps STATUS bit 1 high, and the next accept uses it");
      check = bench_log::begin_check("accept after a waiting offset");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      foreach (events[i]) begin
        events[i] = everywhere(1);
        events[i].send_port[7] = 0;
      end
      env.send(events[0]);
      env.wait_tdc_idle();
      #(1000.0);
      env.link_write(REG_PORT_OFFSET, 32'h4000 | 32'(env.random.below(32'h4000)));
      env.wait_config();
      env.send(events[1]);
      env.wait_tdc_idle();
      #(1000.0);
      env.link_write(REG_PORT_OFFSET, 32'h8000 | 32'(env.random.below(32'h4000)));
      #(5000.0);
      env.host.read(REG_STATUS, status, 0);
      if (!status[1]) bench_log::error($sformatf("STATUS 0x%08h while a set is parked behind port 7", status));
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 8; k++) events[i].send_port[k] = (k == 7);
        env.tdc.push_event(events[i]);
      end
      env.wait_config();
      env.send(events[2]);
      env.wait_tdc_idle();
      #(1000.0);
      for (int k = 0; k < 8; k++) events[2].send_port[k] = (k == 7);
      env.tdc.push_event(events[2]);
      env.wait_idle();
      env.link_write(REG_PORT_OFFSET, 32'h0);
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      bench_log::end_check("accept after a waiting offset", check);
    endtask

    // Three records wait with no data on any port, so no port has started
    // them when the new offset reaches clk_core, and each must use it (5.4).
    // One register is written, as a burst may arrive as two sets and park
    // the second. Three records a round move them through every entry of
    // the record table.
    task offsets_before_data();
      bit [20:0] offsets[8];
      int        check;
      bench_log::test("ports: records that no port has started take an offset written before their data");
      check = bench_log::begin_check("offset before data");
      for (int round = 0; round < 4; round++) begin
        event_data waiting[3];
        int        port = env.random.below(8);
        env.wait_idle();
        foreach (waiting[i]) begin
          waiting[i] = everywhere(1);
          env.send_accept(waiting[i]);
        end
        env.wait_link_idle();
        #(500.0);
        offsets       = '{default: 21'h0};
        offsets[port] = 21'h4000 | 21'(env.random.below(32'h4000));
        env.link_write(REG_PORT_OFFSET + 5'(port), 32'(offsets[port]));
        env.wait_config();
        foreach (waiting[i]) env.tdc.push_event(waiting[i]);
        env.wait_idle();
        foreach (waiting[i]) expect_offsets(waiting[i], offsets, $sformatf("record %0d of 3 waiting", i + 1));
        env.link_write(REG_PORT_OFFSET + 5'(port), 32'h0);
        env.wait_config();
      end
      bench_log::end_check("offset before data", check);
    endtask

    // Ports 0 to 6 merge two records that port 7 holds open with no timeout.
    // Both have started, so new offsets must not reach them; the next
    // record uses the new offsets.
    task offsets_after_start();
      bit [20:0] zero[8] = '{default: 21'h0};
      bit [20:0] offsets[8];
      event_data started[2];
      event_data next;
      int        check;
      bench_log::test("ports: records that ports have started keep their offsets");
      check = bench_log::begin_check("offsets after start");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      foreach (started[i]) begin
        started[i] = everywhere(2);
        started[i].send_port[7] = 0;
        env.send(started[i]);
      end
      env.wait_tdc_idle();
      #(2000.0);
      random_offsets(offsets);
      set_offsets(offsets);
      foreach (started[i]) begin
        for (int k = 0; k < 8; k++) started[i].send_port[k] = (k == 7);
        env.tdc.push_event(started[i]);
      end
      next = everywhere(2);
      env.send(next);
      env.wait_idle();
      foreach (started[i]) expect_offsets(started[i], zero, "started record");
      expect_offsets(next, offsets, "record after the new offsets");
      set_offsets(zero);
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      bench_log::end_check("offsets after start", check);
    endtask

    // The other ports merge a record that the late port holds open with no
    // timeout, and then wait on the next record, which has no data yet. No
    // port has started that record when the late port's offset reaches
    // clk_core, so it must carry the new offset on every port, the late port
    // included once it catches up. Three records a round move the waiting
    // record through every entry of the record table.
    task offset_with_port_behind();
      bit [20:0] zero[8] = '{default: 21'h0};
      int        check;
      bench_log::test("ports: a record that the other ports wait on takes an offset written while one port is behind");
      check = bench_log::begin_check("offset with a port behind");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      for (int round = 0; round < 4; round++) begin
        bit [20:0] offsets[8] = zero;
        int        late       = env.random.below(8);
        event_data started;
        event_data waiting;
        event_data next;
        env.wait_idle();
        started = everywhere(2);
        waiting = everywhere(2);
        next    = everywhere(2);

        // Late port one record behind
        started.send_port[late] = 0;
        env.send(started);
        env.send_accept(waiting);
        env.wait_link_idle();
        env.wait_tdc_idle();
        #(2000.0);

        // Offset of the late port
        offsets[late] = 21'h4000 | 21'(env.random.below(32'h4000));
        env.link_write(REG_PORT_OFFSET + 5'(late), 32'(offsets[late]));
        env.wait_config();

        // Data of all three records
        for (int k = 0; k < 8; k++) started.send_port[k] = (k == late);
        env.tdc.push_event(started);
        env.tdc.push_event(waiting);
        env.send(next);
        env.wait_idle();
        expect_offsets(started, zero, "started record");
        expect_offsets(waiting, offsets, "record the other ports wait on");
        expect_offsets(next, offsets, "record after the new offset");

        env.link_write(REG_PORT_OFFSET + 5'(late), 32'h0);
        env.wait_config();
      end
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      bench_log::end_check("offset with a port behind", check);
    endtask

    // ============================================================================
    // Resets and configuration changes
    // ============================================================================

    task first_event_after_reset();
      int check;
      bench_log::test("ports: the first event after rst_core_n arrives whole");
      check = bench_log::begin_check("first event after reset");
      for (int round = 0; round < 2; round++) begin
        event_data ev = everywhere(5);
        env.wait_idle();
        env.guarded_reset(RESET_CORE, 300.0);
        env.wait_config(1);
        env.send(ev, round ? ACCEPT_AFTER : ACCEPT_FIRST);
        env.wait_packet(ev.event_id);
        env.expect_trailer(ev.event_id, FLAG_BITS | 32'h03FF_0000, 32'd40 << 16, "first event after reset");
      end
      bench_log::end_check("first event after reset", check);
    endtask

    // Bursts rewrite the enables and offsets while events stream
    task configuration_boundaries();
      int check;
      bench_log::test("ports: configuration changes at event boundaries, one configuration per packet");
      check = bench_log::begin_check("one configuration per packet");
      done  = 0;
      fork
        begin
          env.traffic(30, 24, 6);
          done = 1;
        end
        while (!done) begin
          bit [31:0] burst[$];
          #(2000.0 + 2000.0 * env.random.fraction());
          burst.push_back(32'(env.random.next() | 32'h11));
          for (int address = 1; address < 8; address++) burst.push_back(env.model.value(address[4:0]));
          for (int k = 0; k < 8; k++) burst.push_back(env.random.next() & 32'h7FFF);
          env.link_burst(REG_PORT_ENABLE, burst);
        end
      join
      env.write(REG_PORT_ENABLE, 32'hFF);
      env.wait_config();
      env.wait_idle();
      bench_log::end_check("one configuration per packet", check);
    endtask

    // A stored tag 128 behind the record is older and is discarded
    task tag_distance();
      event_data ev  = everywhere(2);
      event_data old = new();
      int        check;
      bench_log::test("ports: a stored tag 128 behind the record is older");
      check = bench_log::begin_check("tag distance 128");
      old.tag[1] = ev.tag[1] - 8'd128;
      old.add_hit(1, 6'h01, 21'h0);
      for (int k = 0; k < 8; k++) old.send_port[k] = (k == 1);
      env.tdc.push_event(old);
      env.send(ev);
      env.wait_idle();
      env.expect_trailer(ev.event_id, FLAG_BITS | 32'h03FF_0000, 32'd16 << 16, "tag 128 behind");
      bench_log::end_check("tag distance 128", check);
    endtask
  endclass

endpackage
