// ==============================================================================
// tests_workload.sv  Sustained 64-hit workload, the event_cycles figure, packet rate
// ==============================================================================

package test_workload_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  class test_workload;
    bench_env env;
    string    pattern_of[bit [15:0]];

    localparam int HITS        = 64;
    localparam int WINDOW      = 64;
    localparam int WARMUP      = 16;
    localparam int AHEAD       = 8;
    localparam int MOST_EVENTS = 240;

    function new(bench_env env);
      this.env = env;
    endfunction

    // Single-port and two-port events rotate over the ports, so that no TDC
    // port has to deliver two large events in a row
    function event_data next_event(int index);
      event_data ev    = env.new_event();
      int        round = index / 4;
      case (index % 4)
        0:       env.patterns.uniform(ev, HITS, 1 << 16);
        1:       env.patterns.runs_of_eight(ev, HITS);
        2:       env.patterns.two_ports(ev, HITS, round % 8, (round + 3) % 8, 1 << 14);
        default: env.patterns.one_port(ev, HITS, (round * 3) % 8);
      endcase
      pattern_of[ev.event_id] = ev.pattern;
      return ev;
    endfunction

    // First window of WINDOW events after the warm-up with no orbit word
    function int clean_window();
      for (int i = WARMUP; i + WINDOW < env.monitor.header_times.size(); i++)
        if (!env.monitor.orbit_between(env.monitor.header_times[i], env.monitor.header_times[i + WINDOW])) return i;
      return -1;
    endfunction

    task run();
      bit [31:0] offsets[$];
      int        generated = 0;
      int        first;
      int        check;
      string     part;

      if ($value$plusargs("part=%s", part)) begin
        run_part(part);
        return;
      end
      bench_log::test("workload: R1 sustained 64-hit events, uniform, runs of eight, two ports and one port");
      env.limit_ns = 500000.0;
      env.startup();

      // Longest orbit, so that a window fits between orbit words
      env.write(REG_ORBIT_LENGTH, 32'hFFF);
      for (int k = 0; k < 8; k++) offsets.push_back(32'(k * 32'h111));
      env.link_burst(REG_PORT_OFFSET, offsets);
      env.wait_config();

      check = bench_log::begin_check("workload packets");
      while (generated < MOST_EVENTS) begin
        env.wait_records_below(AHEAD);
        env.send(next_event(generated));
        generated++;
        if (generated % 8 == 0 && clean_window() >= 0) break;
      end
      env.final_checks();
      bench_log::end_check("workload packets", check);

      first = clean_window();
      if (first < 0) begin
        bench_log::error($sformatf("no window of %0d events without an orbit word in %0d events", WINDOW, generated));
        return;
      end
      report(first);
    endtask

    // ============================================================================
    // Figure
    // ============================================================================

    task report(int first);
      real   spacing[string];
      int    count[string];
      real   cycles;
      string text = "";
      for (int i = first; i < first + WINDOW; i++) begin
        string pattern = pattern_of[env.monitor.header_ids[i]];
        real   gap     = (env.monitor.header_times[i + 1] - env.monitor.header_times[i]) / env.core_period_ns;
        if (!spacing.exists(pattern)) begin
          spacing[pattern] = 0.0;
          count[pattern]   = 0;
        end
        spacing[pattern] += gap;
        count[pattern]++;
      end
      foreach (spacing[pattern]) text = {text, $sformatf(" %s %0.2f", pattern, spacing[pattern] / count[pattern])};
      bench_log::note($sformatf("clk_core cycles per event by pattern, events %0d to %0d:%s", first, first + WINDOW, text));
      cycles = (env.monitor.header_times[first + WINDOW] - env.monitor.header_times[first]) / (WINDOW * env.core_period_ns);
      $display("FIGURE event_cycles %0.2f", cycles);
    endtask

    // ============================================================================
    // Parts
    // ============================================================================

    // Parts that make a run of their own, selected by +part=NAME
    task run_part(string part);
      env.limit_ns = 200000.0;
      env.startup();
      case (part)
        "packet_rate": packet_rate();
        "busy_event_lists": busy_event_lists();
        "packet_rate,busy_event_lists": begin
          packet_rate();
          busy_event_lists();
        end
        "event_lists_full": event_lists_full();
        "packet_rate,busy_event_lists,event_lists_full": begin
          packet_rate();
          busy_event_lists();
          event_lists_full();
        end
        default:       bench_log::error($sformatf("workload: no part named %s", part));
      endcase
      env.final_checks();
    endtask

    // Records and data of RATE_RECORDS events wait in the block for port 7,
    // which then sends its empty events one per clk_bc cycle, faster than
    // the smallest packet is built. Each event has one hit on each port below
    // n, and the packets must follow each other at n + 2 clk_core cycles
    // (6.3). The output runs at clk_tx and is never the bottleneck, so the
    // headers are timed at tx_data. The output crossing moves each header by
    // up to two clk_tx periods, and an orbit word inside the run adds one,
    // which the limit allows for.
    task packet_rate();
      localparam int RATE_RECORDS = 14;
      localparam int SIZES[6]     = '{0, 1, 2, 3, 4, 6};
      string text = "";
      int    check;
      bench_log::test("workload: packets of 0 to 6 hits built in n + 2 clk_core cycles");
      check = bench_log::begin_check("packet rate");
      env.write(REG_ORBIT_LENGTH, 32'hFFF);
      env.write(REG_EVENT_TIMEOUT, 32'h0);
      env.wait_config();
      foreach (SIZES[s]) begin
        event_data events[RATE_RECORDS];
        int        first_header;
        int        intervals = RATE_RECORDS - 1;
        real       span;
        real       cycles;
        real       crossing;
        real       limit;
        env.wait_idle();

        // Ports 0 to 6 and the records wait for port 7
        foreach (events[i]) begin
          events[i] = env.new_event();
          env.patterns.spread_over(events[i], 8'((1 << SIZES[s]) - 1), 1, 1000);
          for (int k = 0; k < 8; k++) events[i].send_port[k] = (k != 7);
          env.tdc.push_event(events[i]);
        end
        env.wait_tdc_idle();
        foreach (events[i]) env.send_accept(events[i]);
        env.wait_link_idle();
        env.bc_cycles(20);

        first_header = env.monitor.header_times.size();
        foreach (events[i]) begin
          for (int k = 0; k < 8; k++) events[i].send_port[k] = (k == 7);
          env.tdc.push_event(events[i]);
        end
        env.wait_idle();

        // Spacing from the first header of the run to the last
        if (env.monitor.header_times.size() != first_header + RATE_RECORDS ||
            env.monitor.header_ids[first_header] != events[0].event_id) begin
          bench_log::error($sformatf("%0d-hit packets: %0d headers, expected %0d", SIZES[s],
                                     env.monitor.header_times.size() - first_header, RATE_RECORDS));
          continue;
        end
        span     = env.monitor.header_times[first_header + intervals] - env.monitor.header_times[first_header];
        cycles   = span / (intervals * env.core_period_ns);
        crossing = 2.0 * TX_PERIOD_NS;
        if (env.monitor.orbit_between(env.monitor.header_times[first_header], env.monitor.header_times[first_header + intervals]))
          crossing += TX_PERIOD_NS;
        limit = SIZES[s] + 2 + crossing / (intervals * env.core_period_ns);
        text  = {text, $sformatf(" %0d hits %0.2f", SIZES[s], cycles)};
        if (cycles > limit)
          bench_log::error($sformatf("%0d-hit packets %0.2f clk_core cycles apart over %0d packets, expected %0d, at most %0.2f",
                                     SIZES[s], cycles, RATE_RECORDS, SIZES[s] + 2, limit));
      end
      bench_log::note($sformatf("clk_core cycles per packet, runs of %0d:%s", RATE_RECORDS, text));
      bench_log::end_check("packet rate", check);
    endtask

    // Two 64-hit events fill both event-buffer banks and the output FIFO
    // under tx_suspend, so the merge stops at the third record. Accepts are
    // then offered one per clk_bc cycle by a trigger system that holds an
    // accept when busy was high two cycles before, the slowest reaction that
    // the default thresholds allow for, and every port answers each accept
    // taken with 8 or 9 hits. The ports then store about 20 events each
    // while nothing leaves. With busy obeyed no hit may be dropped, and once
    // tx_suspend falls every packet must arrive whole.
    task busy_event_lists();
      localparam int OFFERS      = 38;
      localparam int FULL_EVENTS = 2;
      localparam int FULL_HITS   = 8;
      event_data events[$];
      bit        older;
      bit        previous;
      int        check;
      bench_log::test("workload: no hit dropped with accepts held 2 clk_bc cycles after busy and the merge stalled");
      check = bench_log::begin_check("busy with a stalled merge");
      env.monitor.suspend = 1;

      // Output path full
      for (int i = 0; i < FULL_EVENTS; i++) begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, FULL_HITS, 2000);
        env.send(ev);
        events.push_back(ev);
      end
      env.wait_tdc_idle();
      #(2000.0);
      if (env.bus.busy) bench_log::error("busy high before the accepts are offered");

      // busy read just after edge n is sampled at edge n + 1, as is an
      // accept pushed now, so the reading from two edges back decides
      env.link.obey_busy = 0;
      @(posedge env.bus.clk_bc);
      #0.5;
      older = env.bus.busy;
      @(posedge env.bus.clk_bc);
      #0.5;
      previous = env.bus.busy;
      for (int offer = 0; offer < OFFERS; offer++) begin
        @(posedge env.bus.clk_bc);
        #0.5;
        if (!older) begin
          event_data ev   = env.new_event();
          bit [20:0] base = env.patterns.random_base();
          for (int k = 0; k < 8; k++) begin
            int delta[$];
            repeat (8 + (events.size() + k) % 2) delta.push_back(env.random.below(2000));
            env.patterns.add_sorted(ev, k, delta, base);
          end
          env.send_accept(ev);
          env.tdc.push_event(ev);
          events.push_back(ev);
        end
        older    = previous;
        previous = env.bus.busy;
      end
      env.wait_link_idle();
      env.link.obey_busy = 1;
      bench_log::note($sformatf("%0d of %0d accepts taken, %0d TDC words queued on each port",
                                events.size() - FULL_EVENTS, OFFERS, env.tdc.backlog()));

      // Drain
      env.wait_tdc_idle();
      #(2000.0);
      env.monitor.suspend = 0;
      env.wait_idle();
      #(2500.0);
      for (int k = 0; k < 8; k++) env.expect_read(REG_DROP_COUNT + 5'(k), 32'h0, $sformatf("DROP_COUNT%0d", k));
      env.expect_read(REG_OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT");
      foreach (events[i]) begin
        int hits = 0;
        for (int k = 0; k < 8; k++) hits += events[i].hits[k].size();
        env.expect_trailer(events[i].event_id, 32'h2000_0000 | 32'h03FF_0000, 32'(hits) << 16, "stored while the merge stalled");
      end
      bench_log::end_check("busy with a stalled merge", check);
    endtask

    // Every port's event list is filled to its 20 entries, one for each
    // record that can wait for the port. TRIGGER_THRESHOLD at 31 keeps busy
    // low, so that nothing but the offered count limits the trigger FIFO.
    // Under tx_suspend two 64-hit events fill the output path and the third
    // record stalls the merge. Its 24 hits on each port are more than one
    // port's hit queue and merge nodes can hold, so every leaf stops inside
    // it and none runs ahead. The record table then holds it and three more,
    // four ahead of every port, and the trigger FIFO the last 16, all of
    // which the block must hold without a loss. Each port answers the
    // later accepts with 1 to 3 hits. Once tx_suspend falls every packet,
    // and those of a few events sent after, must arrive whole and in order
    // with no flag.
    task event_lists_full();
      localparam int FULL_EVENTS  = 2;
      localparam int FULL_HITS    = 8;
      localparam int STALL_HITS   = 24;
      localparam int SMALL_EVENTS = 19;
      localparam int AFTER_EVENTS = 4;
      event_data events[$];
      int        waiting = 0;
      int        check;
      bench_log::test("workload: every port's event list filled to 20 events under tx_suspend, every packet whole");
      check = bench_log::begin_check("event lists full");
      env.write(REG_TRIGGER_THRESHOLD, 32'h1F);
      env.monitor.suspend = 1;

      // Output path full
      for (int i = 0; i < FULL_EVENTS; i++) begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, FULL_HITS, 2000);
        env.send(ev);
        events.push_back(ev);
      end
      env.wait_tdc_idle();
      #(2000.0);

      // Record that stalls the merge
      begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, STALL_HITS, 2000);
        env.send(ev);
        events.push_back(ev);
      end
      env.wait_tdc_idle();
      #(2000.0);

      // Small events up to a full list
      for (int i = 0; i < SMALL_EVENTS; i++) begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, 1 + i % 3, 1000);
        env.send(ev);
        events.push_back(ev);
      end
      env.wait_tdc_idle();
      #(2000.0);
      if (env.bus.busy) bench_log::error("busy high with TRIGGER_THRESHOLD at 31");

      // Lists and trigger FIFO full. At TRIGGER_THRESHOLD 16 busy is high
      // only with all 16 records in the trigger FIFO, so one accept short of
      // the count fails here, and one over is lost and counted.
      for (int i = FULL_EVENTS; i < events.size(); i++)
        if (!env.monitor.trailers.exists(events[i].event_id)) waiting++;
      env.write(REG_TRIGGER_THRESHOLD, 32'd16);
      env.bc_cycles(4);
      bench_log::note($sformatf("%0d accepts taken, %0d events stored on every port and not yet read out, busy %0d at TRIGGER_THRESHOLD 16",
                                events.size(), waiting, env.bus.busy));
      if (!env.bus.busy) bench_log::error("busy low at TRIGGER_THRESHOLD 16, the trigger FIFO holds fewer than 16 records");

      // Drain
      env.monitor.suspend = 0;
      env.wait_idle();

      // A wrong end address in a list entry need not spoil its own packet,
      // since the port reads on into the next event of the same ring. The
      // words it reads past its last event show only in a later packet.
      for (int i = 0; i < AFTER_EVENTS; i++) begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, 2, 1000);
        env.send(ev);
        events.push_back(ev);
      end
      env.wait_idle();
      #(2500.0);
      for (int k = 0; k < 8; k++) env.expect_read(REG_DROP_COUNT + 5'(k), 32'h0, $sformatf("DROP_COUNT%0d", k));
      env.expect_read(REG_OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT");
      env.expect_read(REG_TRIGGER_LOST, 32'h0, "TRIGGER_LOST");
      foreach (events[i]) begin
        int hits = 0;
        for (int k = 0; k < 8; k++) hits += events[i].hits[k].size();
        env.expect_trailer(events[i].event_id, 32'h3FFF_0000, 32'(hits) << 16, "stored with every event list full");
      end
      env.write(REG_TRIGGER_THRESHOLD, 32'h0B);
      bench_log::end_check("event lists full", check);
    endtask
  endclass

endpackage
