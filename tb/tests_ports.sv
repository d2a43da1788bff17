// ==============================================================================
// tests_ports.sv  Offsets, enables, timeouts, mismatched ports, orbit length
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

  // Changes of the bunch counter's orbit_length input, filled by the module
  // orbit_length_watch at the end of this file
  class orbit_length_changes;
    static bit  built         = 0;
    static bit  armed         = 0;
    static int  seen          = 0;
    static int  between_edges = 0;
    static real first_between = -1.0;
  endclass

  class test_ports;
    bench_env env;
    bit       done;
    bit       watching;
    bit       orbit_watching;
    int       orbit_numbers[$];
    real      orbit_edges[$];
    real      busy_rise;
    real      busy_fall;

    // Offsets within 0x100 of 0 modulo 2^21
    localparam bit [20:0] WRAP_OFFSETS[8] = '{21'h1FFFF0, 21'h000008, 21'h1FFFFF, 21'h000000,
                                              21'h000001, 21'h1FFFF8, 21'h0000FF, 21'h1FFF00};

    localparam int SHORT_ORBIT_LENGTH = 40;

    function new(bench_env env);
      this.env = env;
      done     = 0;
    endfunction

    task run();
      string part;
      if ($value$plusargs("part=%s", part)) begin
        run_part(part);
        return;
      end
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
      transfer_after_waiting_set();
      offsets_before_data();
      offsets_after_start();
      offset_with_port_behind();
      env.write(REG_EVENT_TIMEOUT, 32'h400);
      first_event_after_reset();
      configuration_boundaries();
      tag_distance();
      env.final_checks();
    endtask

    // Parts that make a run of their own, selected by +part=NAME
    task run_part(string part);
      env.limit_ns = 300000.0;
      env.startup();
      case (part)
        "enable_at_record_entry": enable_at_record_entry();
        "orbit_length_reset":     orbit_length_reset();
        "port_closes":            port_closes();
        "port_closes,orbit_reset_odd": begin
          port_closes();
          orbit_reset_odd();
        end
        "orbit_reset_odd":        orbit_reset_odd();
        "offset_writes": begin
          port_offset_meets_link();
          offset_in_every_entry();
        end
        default:                  bench_log::error($sformatf("ports: no part named %s", part));
      endcase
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

    // The counters are copies at most 2 us old
    task expect_close_counts(int missing, int timeouts, string what);
      #(2500.0);
      env.expect_read(REG_MISSING_COUNT, 32'(missing), {"MISSING_COUNT ", what});
      env.expect_read(REG_TIMEOUT_COUNT, 32'(timeouts), {"TIMEOUT_COUNT ", what});
    endtask

    // Each port in turn closes one record as missing, with a newer event
    // stored, and one by timeout, with nothing stored. The counters are read
    // after each close, so that a close counted in the wrong counter cannot
    // be made up by the next one.
    task port_closes();
      int missing  = 0;
      int timeouts = 0;
      int check;
      bench_log::test("ports: every port counts a missing close in MISSING_COUNT and a timeout in TIMEOUT_COUNT");
      check = bench_log::begin_check("missing and timeout counts by port");
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      for (int port = 0; port < 8; port++) begin
        event_data skipped = everywhere(2);
        event_data stored  = everywhere(2);
        event_data silent  = everywhere(2);
        env.wait_idle();

        // Newer event stored ahead of both accepts
        skipped.send_port[port] = 0;
        env.send(skipped, ACCEPT_NONE);
        env.send(stored, ACCEPT_NONE);
        env.wait_tdc_idle();
        env.send_accept(skipped);
        env.send_accept(stored);
        env.wait_idle();
        env.expect_trailer(skipped.event_id, FLAG_BITS | 32'h03FF_0000, MISSING_BIT | (32'd14 << 16),
                           $sformatf("port %0d with a newer event", port));
        env.expect_trailer(stored.event_id, FLAG_BITS | 32'h03FF_0000, 32'd16 << 16,
                           $sformatf("port %0d on its stored event", port));
        missing++;
        expect_close_counts(missing, timeouts, $sformatf("after port %0d closed as missing", port));

        // Nothing stored, the other ports decide
        silent.send_port[port] = 0;
        env.send(silent);
        env.wait_idle();
        env.expect_trailer(silent.event_id, FLAG_BITS | 32'h03FF_0000, MISSING_BIT | (32'd14 << 16),
                           $sformatf("port %0d timed out", port));
        timeouts++;
        expect_close_counts(missing, timeouts, $sformatf("after port %0d timed out", port));
      end
      env.write(REG_EVENT_TIMEOUT, 32'h400);
      env.wait_config();
      bench_log::end_check("missing and timeout counts by port", check);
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

    // Port 7 holds the others one record ahead, so a set that reaches clk_core
    // waits for it and completes its transfer 4 clk_core cycles late (5.6).
    // Two thresholds written back to back bracket that completion. busy rises
    // with the first and falls with the second, which starts 3 clk_bc edges
    // after the completion. With the taking edges 6Tc + 2Tbc to 7Tc + 3Tbc
    // apart, and each busy edge on the next clk_bc edge, the busy pulse lies
    // between 6Tc + Tbc and 7Tc + 4Tbc.
    task transfer_after_waiting_set();
      real   shortest = 6.0 * env.core_period_ns + BC_PERIOD_NS;
      real   longest  = 7.0 * env.core_period_ns + 4.0 * BC_PERIOD_NS;
      string pulses = "";
      int    check;
      bench_log::test("ports: a set waiting for port 7 completes its transfer 4 clk_core cycles late");
      check = bench_log::begin_check("transfer after a waiting set");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      for (int round = 0; round < 6; round++) begin
        event_data events[2];
        event_data backlog;
        env.wait_idle();
        foreach (events[i]) begin
          events[i] = everywhere(1);
          events[i].send_port[7] = 0;
        end
        backlog = env.new_event();
        env.patterns.one_port(backlog, 100, 0);

        // Ports 0 to 6 take a new offset with the second record
        env.send(events[0]);
        env.wait_tdc_idle();
        #(1000.0);
        env.link_write(REG_PORT_OFFSET + 1, 32'h4000 | 32'(env.random.below(32'h4000)));
        env.wait_config();
        env.send(events[1]);
        for (int k = 0; k < 8; k++) backlog.send_port[k] = (k == 0);
        env.tdc.push_event(backlog);
        env.wait_tdc_idle();
        #(1000.0 + 100.0 * env.random.fraction());

        // Port 0 holds 101 words while the records wait
        if (env.bus.busy) bench_log::error("busy high before the thresholds");
        busy_rise = -1.0;
        busy_fall = -1.0;
        watching  = 1;
        fork
          watch_busy();
        join_none
        env.link.write(REG_BUFFER_THRESHOLD, 32'd16);
        env.link.write(REG_BUFFER_THRESHOLD, 32'd400, 1);
        env.wait_link_idle();
        env.bc_cycles(40);
        watching = 0;
        env.bc_cycles(2);
        if (busy_rise < 0.0 || busy_fall < 0.0)
          bench_log::error($sformatf("busy rise at %0.1f ns and fall at %0.1f ns after two thresholds", busy_rise, busy_fall));
        else begin
          pulses = $sformatf("%s %0d", pulses, int'((busy_fall - busy_rise) / BC_PERIOD_NS));
          if (busy_fall - busy_rise <= shortest || busy_fall - busy_rise >= longest)
            bench_log::error($sformatf("busy high %0.1f ns between a threshold that waits and the next, expected %0.1f to %0.1f ns",
                                       busy_fall - busy_rise, shortest, longest));
        end

        // Port 7 catches up and the waiting set is applied
        for (int i = 0; i < 2; i++) begin
          for (int k = 0; k < 8; k++) events[i].send_port[k] = (k == 7);
          env.tdc.push_event(events[i]);
        end
        for (int k = 0; k < 8; k++) backlog.send_port[k] = (k != 0);
        env.send(backlog);
        env.wait_idle();
        env.link_write(REG_BUFFER_THRESHOLD, 32'hA0);
        env.link_write(REG_PORT_OFFSET + 1, 32'h0);
        env.wait_config();
      end
      bench_log::note($sformatf("busy pulses after a waiting set, in clk_bc cycles:%s", pulses));
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      bench_log::end_check("transfer after a waiting set", check);
    endtask

    task watch_busy();
      while (watching) begin
        @(posedge env.bus.clk_bc);
        #1;
        if (busy_rise < 0.0 && env.bus.busy) busy_rise = $realtime;
        if (busy_rise >= 0.0 && busy_fall < 0.0 && !env.bus.busy) busy_fall = $realtime;
      end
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

    // The register port writes one port's offset while the link writes
    // another's, sent 1 to 16 clk_bc cycles after the clk_cfg edge that
    // samples reg_req. The link write lands in every cycle from before the
    // port write to after it, so the two meet in the write path once, and
    // both values must still stand. Each delay is tried twice, at clk_cfg
    // phases a few ns apart, because a clk_bc edge close to a clk_cfg edge
    // moves the port write by one cycle.
    task port_offset_meets_link();
      localparam int STEPS = 32;
      bit [20:0] zero[8]    = '{default: 21'h0};
      bit [20:0] offsets[8] = zero;
      event_data ev;
      int        check;
      bench_log::test("ports: an offset written at the register port stands when a link write meets it");
      check = bench_log::begin_check("port offset meeting a link write");
      for (int step = 0; step < STEPS; step++) begin
        int        delay      = 1 + step / 2;
        int        port_side  = step % 8;
        int        link_side  = (step + 1 + step / 8) % 8;
        bit [20:0] port_value = 21'h4000 | 21'(env.random.below(32'h4000));
        bit [20:0] link_value = 21'h8000 | 21'(env.random.below(32'h4000));
        fork
          env.write(REG_PORT_OFFSET + 5'(port_side), 32'(port_value));
          begin
            while (!env.host.in_access) #1.0;
            @(posedge env.bus.clk_cfg);
            env.bc_cycles(delay);
            env.link.write(REG_PORT_OFFSET + 5'(link_side), 32'(link_value));
          end
        join
        env.wait_link_idle();
        offsets[port_side] = port_value;
        offsets[link_side] = link_value;
        env.expect_read(REG_PORT_OFFSET + 5'(port_side), 32'(port_value),
                        $sformatf("port write, link write sent %0d clk_bc cycles after reg_req was sampled", delay));
        env.expect_read(REG_PORT_OFFSET + 5'(link_side), 32'(link_value),
                        $sformatf("link write sent %0d clk_bc cycles after reg_req was sampled", delay));
      end
      env.wait_config();
      ev = everywhere(2);
      env.send(ev);
      env.wait_idle();
      expect_offsets(ev, offsets, "offsets from both write paths");
      set_offsets(zero);
      bench_log::end_check("port offset meeting a link write", check);
    endtask

    // As in offset_with_port_behind, the other ports wait on a record that no
    // port has started while the late port holds the previous one open, and
    // the late port's offset changes then. Port k is late in round k. Eight
    // rounds of three records put the waiting record into each of the eight
    // table entries, whatever entry the first round starts at.
    task offset_in_every_entry();
      bit [20:0] zero[8] = '{default: 21'h0};
      int        check;
      bench_log::test("ports: a waiting record in any table entry takes an offset written while one port is behind");
      check = bench_log::begin_check("offset in every table entry");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      for (int round = 0; round < 8; round++) begin
        bit [20:0] offsets[8] = zero;
        event_data started;
        event_data waiting;
        event_data next;
        env.wait_idle();
        started = everywhere(2);
        waiting = everywhere(2);
        next    = everywhere(2);

        // Late port one record behind
        started.send_port[round] = 0;
        env.send(started);
        env.send_accept(waiting);
        env.wait_link_idle();
        env.wait_tdc_idle();
        #(2000.0);

        // Offset of the late port
        offsets[round] = 21'h4000 | 21'(env.random.below(32'h4000));
        env.link_write(REG_PORT_OFFSET + 5'(round), 32'(offsets[round]));
        env.wait_config();

        // Data of all three records
        for (int k = 0; k < 8; k++) started.send_port[k] = (k == round);
        env.tdc.push_event(started);
        env.tdc.push_event(waiting);
        env.send(next);
        env.wait_idle();
        expect_offsets(started, zero, $sformatf("round %0d, started record", round));
        expect_offsets(waiting, offsets, $sformatf("round %0d, record the other ports wait on", round));
        expect_offsets(next, offsets, $sformatf("round %0d, record after the new offset", round));

        env.link_write(REG_PORT_OFFSET + 5'(round), 32'h0);
        env.wait_config();
      end
      env.write(REG_EVENT_TIMEOUT, 32'h400);
      env.wait_config();
      bench_log::end_check("offset in every table entry", check);
    endtask

    // PORT_ENABLE is 0x01 and port 0 has no data, so ports 1 to 7 run ahead
    // and discard their event of each record as soon as it enters the record
    // table. Port 0's event of the first record lets the fifth one in, and
    // PORT_ENABLE 0x09 is written with its data word from 1 clk_bc cycle
    // before to 12 after that event's end-of-event word. The set can meet a
    // disabled port between its discard and its end of the record in a
    // window of two clk_core cycles only, so the offset steps by one clk_bc
    // cycle and the sweep is made twice, at other clock phases. Every packet
    // must match one set (5.4). Port 3 holds a sixth event, so a record built
    // with both sets shows as a missing-port flag and MISSING_COUNT, not as
    // a hang.
    task enable_at_record_entry();
      localparam int PASSES       = 2;
      localparam int FIRST_OFFSET = -1;
      localparam int LAST_OFFSET  = 12;
      int check;
      bench_log::test("ports: PORT_ENABLE changed as a record enters the table, after disabled ports discarded their data");
      check = bench_log::begin_check("enable at record entry");
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      for (int pass = 0; pass < PASSES; pass++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          event_data events[6];
          env.wait_idle();
          env.link_write(REG_PORT_ENABLE, 32'h01);
          env.wait_config();

          // Ports 1 to 7 store all six events before the accepts
          foreach (events[i]) begin
            events[i] = everywhere(1);
            for (int k = 0; k < 8; k++) events[i].send_port[k] = (k != 0);
            env.tdc.push_event(events[i]);
          end
          env.wait_tdc_idle();
          foreach (events[i]) env.send_accept(events[i]);
          env.wait_link_idle();
          env.bc_cycles(20);

          // Port 0's first event against the write
          for (int k = 0; k < 8; k++) events[0].send_port[k] = (k == 0);
          env.tdc.push_event(events[0], (offset < 0) ? -offset : 0);
          env.link.write(REG_PORT_ENABLE, 32'h09, (offset < 0) ? 0 : offset);
          env.wait_link_idle();
          env.bc_cycles(40);

          // Port 0 catches up
          for (int i = 1; i < 6; i++) begin
            for (int k = 0; k < 8; k++) events[i].send_port[k] = (k == 0);
            env.tdc.push_event(events[i]);
          end
          env.wait_idle(20000.0);
          if (!env.monitor.trailers.exists(events[5].event_id)) begin
            bench_log::error($sformatf("event 0x%04h never left, with PORT_ENABLE written %0d clk_bc cycles after port 0's data",
                                       events[5].event_id, offset));
            bench_log::end_check("enable at record entry", check);
            return;
          end
        end
      env.link_write(REG_PORT_ENABLE, 32'hFF);
      env.write(REG_EVENT_TIMEOUT, 32'd200);
      env.wait_config();
      bench_log::end_check("enable at record entry", check);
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

    // ============================================================================
    // Orbit length under rst_bc_n
    // ============================================================================

    // rst_bc_n clears the registers at once, while the bunch counter takes it
    // through two clk_bc registers and keeps counting meanwhile. With
    // ORBIT_LENGTH away from its reset value and rst_bc_n falling at phases
    // spread over the clk_bc period, the counter's orbit_length may change
    // only at a clk_bc edge while its own reset is high (9.1). The watch
    // reaches inside the design, so it is built only with BENCH_RTL_PROBES,
    // and without it this part fails.
    //
    // rst_bc_n falls well inside an orbit, away from any restart, because
    // the output monitor judges a waiting orbit word by ORBIT_LENGTH, which
    // the reset has already set back to 0xDEB. It falls after an even number
    // of orbits, with orbit_toggle low, since the reset of a high toggle
    // makes the transmitter send an orbit word numbered 0.
    task orbit_length_reset();
      localparam int ROUNDS = 8;
      int check;
      bench_log::test("ports: the bunch counter's orbit_length changes only at clk_bc edges when rst_bc_n falls between them");
      check = bench_log::begin_check("orbit length under rst_bc_n");
      if (!orbit_length_changes::built) begin
        bench_log::error("the orbit_length watch is not in this build; build the bench with +define+BENCH_RTL_PROBES");
        bench_log::end_check("orbit length under rst_bc_n", check);
        return;
      end
      orbit_length_changes::armed = 1;
      for (int round = 0; round < ROUNDS; round++) begin
        real delay  = 2.0 + (BC_PERIOD_NS - 4.0) * (real'(round) + 0.5) / ROUNDS;
        int  orbits;
        env.write(REG_ORBIT_LENGTH, (round % 2) ? 32'h100 : 32'h0A0);
        orbits = env.monitor.orbit_times.size();
        for (int i = 0; i < 800 && env.monitor.orbit_times.size() < orbits + 2; i++) env.bc_cycles(1);
        if (env.monitor.orbit_times.size() < orbits + 2) bench_log::error("fewer than two orbit words after ORBIT_LENGTH was written");
        env.bc_cycles(20 + 8 * round);
        #(delay);
        env.reset_assert(RESET_BC);
        #(MIN_RESET_NS[RESET_BC] + 10.0 * round);
        env.reset_release(RESET_BC);
        env.bc_cycles(6);
        env.wait_config(1);
      end
      orbit_length_changes::armed = 0;
      if (orbit_length_changes::seen < ROUNDS)
        bench_log::error($sformatf("orbit_length changed %0d times in %0d rounds", orbit_length_changes::seen, ROUNDS));
      if (orbit_length_changes::between_edges > 0)
        bench_log::error($sformatf("orbit_length changed %0d times between clk_bc edges with the bunch counter running, first at %0.3f ns",
                                   orbit_length_changes::between_edges, orbit_length_changes::first_between));
      bench_log::end_check("orbit length under rst_bc_n", check);
    endtask

    // ============================================================================
    // Orbit words across rst_bc_n
    // ============================================================================

    // rst_bc_n falls 5 clk_bc cycles after orbit word 5 and after orbit word
    // 6 left, and while word 7 waits under tx_suspend. No orbit word may
    // leave between the fall and the first word after the release, which
    // must carry 1, except the waiting word 7, which must leave with its own
    // number. An odd orbit number leaves the orbit marker high when the
    // reset falls, so the marker's fall must not count as a restart.
    task orbit_reset_odd();
      int check;
      bench_log::test("ports: no orbit word numbered 0 after rst_bc_n falls with an odd orbit number");
      check = bench_log::begin_check("orbit words across rst_bc_n");
      orbit_watching = 1;
      fork
        watch_orbit_words();
      join_none
      env.write(REG_ORBIT_LENGTH, SHORT_ORBIT_LENGTH);
      orbit_reset_case(5, 0);
      orbit_reset_case(6, 0);
      orbit_reset_case(7, 1);
      orbit_watching = 0;
      bench_log::end_check("orbit words across rst_bc_n", check);
    endtask

    task watch_orbit_words();
      while (orbit_watching) begin
        @(posedge env.bus.clk_tx);
        #1;
        if (env.bus.tx_valid && env.bus.tx_data[31:30] == 2'b11) begin
          orbit_numbers.push_back(int'(env.bus.tx_data[23:0]));
          orbit_edges.push_back($realtime - 1.0);
        end
      end
    endtask

    task wait_orbit_number(int number);
      int limit = (number + 2) * (SHORT_ORBIT_LENGTH + 1);
      for (int i = 0; i < limit; i++) begin
        if (orbit_numbers.size() > 0 && orbit_numbers[$] == number) return;
        env.bc_cycles(1);
      end
      bench_log::error($sformatf("no orbit word %0d within %0d clk_bc cycles", number, limit));
    endtask

    // With waiting set, tx_suspend rises once word number - 1 has left and
    // holds word number back over the reset
    task orbit_reset_case(int number, bit waiting);
      int        expected[$];
      string     seen_text     = "";
      string     expected_text = "";
      string     state         = waiting ? "waiting" : "left";
      string     name;
      bit        matched;
      int        check;
      int        first;
      int        last;
      real       fall;
      real       rise;
      real       earliest;
      real       latest;
      name  = $sformatf("orbit word %0d %s at rst_bc_n", number, state);
      check = bench_log::begin_check(name);

      if (waiting) begin
        wait_orbit_number(number - 1);
        env.monitor.suspend = 1;
        env.bc_cycles(SHORT_ORBIT_LENGTH + 6);
        expected.push_back(number);
      end
      else begin
        wait_orbit_number(number);
        env.bc_cycles(5);
      end
      expected.push_back(1);

      // Reset away from the clk_bc edges
      #(8.0);
      first = orbit_numbers.size();
      fall  = $realtime;
      env.reset_assert(RESET_BC);
      #(500.0);
      env.reset_release(RESET_BC);
      rise = $realtime;

      // The counter is still below the short length when the write lands,
      // so the first orbit keeps its length
      env.bc_cycles(6);
      env.link_write(REG_ORBIT_LENGTH, SHORT_ORBIT_LENGTH);
      env.monitor.suspend = 0;

      // Words up to the first numbered 1
      earliest = rise + (SHORT_ORBIT_LENGTH + 3.5) * BC_PERIOD_NS;
      latest   = rise + (SHORT_ORBIT_LENGTH + 4.5) * BC_PERIOD_NS;
      last     = -1;
      while ($realtime < latest + 4.0 * BC_PERIOD_NS && last < 0) begin
        env.bc_cycles(1);
        for (int i = first; i < orbit_numbers.size(); i++)
          if (orbit_numbers[i] == 1) begin
            last = i;
            break;
          end
      end
      if (last < 0) last = orbit_numbers.size() - 1;
      for (int i = first; i <= last; i++)
        seen_text = {seen_text, $sformatf(" %0d at %0.1f ns", orbit_numbers[i], orbit_edges[i])};
      foreach (expected[i]) expected_text = {expected_text, $sformatf(" %0d", expected[i])};
      if (seen_text == "") seen_text = " none";
      bench_log::note($sformatf("orbit word %0d %s when rst_bc_n fell; orbit words after it:%s", number, state, seen_text));
      matched = last - first + 1 == expected.size();
      foreach (expected[i]) if (matched && orbit_numbers[first + i] != expected[i]) matched = 0;
      if (!matched)
        bench_log::error($sformatf("rst_bc_n from %0.1f to %0.1f ns after orbit word %0d: orbit words%s, expected%s",
                                   fall, rise, number, seen_text, expected_text));

      // First word after the release
      if (orbit_numbers.size() > first && orbit_numbers[last] == 1 &&
          (orbit_edges[last] < earliest - 0.05 || orbit_edges[last] > latest + 0.05))
        bench_log::error($sformatf("orbit word 1 at %0.1f ns, %0.2f clk_bc cycles after rst_bc_n rose, expected %0.1f to %0.1f",
                                   orbit_edges[last], (orbit_edges[last] - rise) / BC_PERIOD_NS,
                                   SHORT_ORBIT_LENGTH + 3.5, SHORT_ORBIT_LENGTH + 4.5));
      env.wait_config(1);
      bench_log::end_check(name, check);
    endtask
  endclass

endpackage

// ==============================================================================
// Orbit length watch
// ==============================================================================

// Sign-off builds the bench also on netlists, where bunch_counter is
// flattened away, and keeps the bench out of the design. The watch is
// therefore compiled only where BENCH_RTL_PROBES is defined.

`ifdef BENCH_RTL_PROBES

module orbit_length_watch (
  input logic        clk,
  input logic        rst_n,
  input logic [11:0] orbit_length
);

  timeunit 1ns;
  timeprecision 1ps;

  import test_ports_pkg::*;

  realtime last_edge = -1.0;

  initial orbit_length_changes::built = 1;

  always @(posedge clk) last_edge = $realtime;

  always @(orbit_length) begin
    if (orbit_length_changes::armed && rst_n === 1'b1) begin
      orbit_length_changes::seen++;
      if ($realtime != last_edge) begin
        orbit_length_changes::between_edges++;
        if (orbit_length_changes::first_between < 0.0) orbit_length_changes::first_between = $realtime;
      end
    end
  end

endmodule

bind bunch_counter orbit_length_watch u_orbit_length_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .orbit_length (orbit_length)
);

`endif
