// ==============================================================================
// bench_env.sv  Testbench environment shared by the runs
// ==============================================================================

package bench_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_random_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import hit_pattern_pkg::*;
  import tdc_driver_pkg::*;
  import link_driver_pkg::*;
  import register_host_pkg::*;
  import output_monitor_pkg::*;

  localparam int ACCEPT_FIRST = 0;
  localparam int ACCEPT_AFTER = 1;
  localparam int ACCEPT_NONE  = 2;

  localparam real BC_PERIOD_NS  = 24.950;
  localparam real TX_PERIOD_NS  = 12.475;
  localparam real CFG_PERIOD_NS = 100.0;

  // Minimum reset lengths, indexed by RESET_CORE, RESET_BC, RESET_TX, RESET_CFG
  localparam real MIN_RESET_NS[4] = '{100.0, 400.0, 54.0, 400.0};

  class bench_env;
    virtual concentrator_bus bus;
    concentrator_model       model;
    bench_random             random;
    hit_pattern              patterns;
    tdc_driver               tdc;
    link_driver              link;
    register_host            host;
    output_monitor           monitor;
    real                     core_period_ns;
    bit [15:0]               next_event_id;
    real                     limit_ns;

    function new(virtual concentrator_bus bus, int seed, real core_period);
      this.bus       = bus;
      core_period_ns = core_period;
      model          = new(core_period, BC_PERIOD_NS);
      random         = new(seed);
      patterns       = new(random);
      tdc            = new(bus, model, seed * 7 + 1);
      link           = new(bus, model, seed * 7 + 2);
      host           = new(bus, model, link);
      monitor        = new(bus, model, TX_PERIOD_NS, BC_PERIOD_NS);
      next_event_id  = 16'(random.next());
      limit_ns       = 1.0e6;
    endfunction

    task start();
      fork
        tdc.run();
        link.run();
        host.watch();
        monitor.run();
      join_none
    endtask

    // ============================================================================
    // Clocks
    // ============================================================================

    task bc_cycles(int count);
      repeat (count) @(posedge bus.clk_bc);
    endtask

    task tx_cycles(int count);
      repeat (count) @(posedge bus.clk_tx);
    endtask

    // clk_core stops after the edge in progress
    task stop_core();
      @(negedge bus.clk_core);
      bus.core_run = 0;
      #(2.0 * core_period_ns);
      model.core_clock_stop($realtime);
    endtask

    task start_core();
      bus.core_run = 1;
      @(posedge bus.clk_core);
      model.core_clock_start($realtime);
    endtask

    // ============================================================================
    // Resets
    // ============================================================================

    task reset_assert(int kind);
      case (kind)
        RESET_CORE: bus.rst_core_n = 0;
        RESET_BC:   bus.rst_bc_n   = 0;
        RESET_TX:   bus.rst_tx_n   = 0;
        default:    bus.rst_cfg_n  = 0;
      endcase
      model.reset_assert(kind, $realtime);
      monitor.reset_asserted(kind);
    endtask

    task reset_release(int kind);
      case (kind)
        RESET_CORE: bus.rst_core_n = 1;
        RESET_BC:   bus.rst_bc_n   = 1;
        RESET_TX:   bus.rst_tx_n   = 1;
        default:    bus.rst_cfg_n  = 1;
      endcase
      model.reset_release(kind, $realtime);
      host.release_time[kind] = $realtime;
      if (kind == RESET_BC) monitor.bc_released($realtime);
    endtask

    task reset_pulse(int kind, real length);
      reset_assert(kind);
      #(length);
      reset_release(kind);
    endtask

    // No end-of-event or link word is sampled in the windows around the
    // reset edges, where the outcome of a word is open. Traffic must be
    // paused before, so that no accept of an event in progress is held.
    task guarded_reset(int kind, real length);
      wait_link_idle();
      tdc.hold_markers = 1;
      link.hold        = 1;
      @(posedge bus.clk_bc);
      #(1.0 + (BC_PERIOD_NS - 2.0) * random.fraction());
      reset_assert(kind);
      #(length);
      reset_release(kind);
      bc_cycles(6);
      tdc.hold_markers = 0;
      link.hold        = 0;
    endtask

    static function string reset_name(int kind);
      case (kind)
        RESET_CORE: return "rst_core_n";
        RESET_BC:   return "rst_bc_n";
        RESET_TX:   return "rst_tx_n";
        default:    return "rst_cfg_n";
      endcase
    endfunction

    // Power-on reset
    task startup();
      int order[4] = '{0, 1, 2, 3};
      #(400.0);
      for (int kind = 0; kind < 4; kind++) reset_assert(kind);
      #(600.0 + 50.0 * random.fraction());
      for (int i = 3; i > 0; i--) begin
        int j    = random.below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) begin
        reset_release(order[i]);
        #(40.0 * random.fraction());
      end
      bc_cycles(8);
      monitor.enable();
      host.check_ack  = 1;
      link.check_busy = 1;
      wait_config(1);
    endtask

    // ============================================================================
    // Registers
    // ============================================================================

    // The new orbit length lands somewhere in the handshake, so orbit timing
    // is judged afresh from the first orbit word after it
    task write(bit [4:0] address, bit [31:0] data);
      if (address == REG_ORBIT_LENGTH) monitor.orbit_length_changed(0);
      host.write(address, data);
      if (address == REG_ORBIT_LENGTH) monitor.orbit_length_changed(1);
    endtask

    task read(bit [4:0] address, output bit [31:0] value, input bit quiet = 1);
      host.read(address, value, quiet);
    endtask

    task expect_read(bit [4:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      host.read(address, value, 1);
      if (value !== expected)
        bench_log::error($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    task link_write(bit [4:0] address, bit [31:0] data);
      bit orbit = address == REG_ORBIT_LENGTH;
      if (orbit) monitor.orbit_length_changed(0);
      link.write(address, data);
      wait_link_idle();
      if (orbit) begin
        bc_cycles(LINK_APPLY_CYCLES);
        monitor.orbit_length_changed(1);
      end
    endtask

    task link_burst(bit [4:0] first, bit [31:0] data[$]);
      bit orbit = first <= REG_ORBIT_LENGTH && int'(first) + data.size() > REG_ORBIT_LENGTH;
      if (orbit) monitor.orbit_length_changed(0);
      link.burst(first, data);
      wait_link_idle();
      if (orbit) begin
        bc_cycles(LINK_APPLY_CYCLES);
        monitor.orbit_length_changed(1);
      end
    endtask

    // Polls STATUS until the configuration transfer is taken. The first read
    // follows the application of the last link write, so that a 0 confirms it.
    task wait_config(bit expect_idle = 0, real limit = 30000.0);
      bit [31:0] status;
      real       start = $realtime;
      while ($realtime < link.last_write_time + (LINK_APPLY_CYCLES + 1) * BC_PERIOD_NS) bc_cycles(1);
      forever begin
        host.read(REG_STATUS, status, 0);
        if (!status[1] && (!expect_idle || !status[0])) break;
        if ($realtime - start > limit) begin
          bench_log::error($sformatf("STATUS still 0x%08h after %0.0f ns", status, limit));
          break;
        end
      end
    endtask

    task check_counters();
      bit [31:0] value;
      for (int address = REG_DROP_COUNT; address <= REG_OVERFLOW_COUNT; address++) host.read(address[4:0], value, 1);
    endtask

    // DROP_COUNTk are counted in clk_bc, so they are settled also in traffic
    task check_drop_counts();
      bit [31:0] value;
      for (int k = 0; k < PORTS; k++) host.read(REG_DROP_COUNT + k, value, 1);
    endtask

    // ============================================================================
    // Events
    // ============================================================================

    function event_data new_event();
      event_data ev = new();
      ev.set_id(next_event_id, 12'(random.next()));
      next_event_id++;
      return ev;
    endfunction

    function event_data random_event(int most_hits);
      event_data ev = new_event();
      patterns.random_small(ev, most_hits);
      return ev;
    endfunction

    // While the trigger system obeys busy, an event's data follows its
    // accept, as the TDCs only send data of accepted triggers
    task send(event_data ev, int accept_mode = ACCEPT_FIRST, int gap = 0);
      if (accept_mode == ACCEPT_FIRST) begin
        link.accept(ev.event_id, ev.bunch_id, gap);
        if (link.obey_busy) wait_accepts_sent();
      end
      tdc.push_event(ev, gap);
      if (accept_mode == ACCEPT_AFTER) begin
        wait_tdc_idle();
        link.accept(ev.event_id, ev.bunch_id);
      end
    endtask

    task send_accept(event_data ev, int gap = 0);
      link.accept(ev.event_id, ev.bunch_id, gap);
    endtask

    task wait_tdc_idle(real limit = 100000.0);
      real start = $realtime;
      while (!tdc.idle() && $realtime - start < limit) bc_cycles(1);
      if (!tdc.idle()) bench_log::error("TDC words still queued");
    endtask

    task wait_accepts_sent(real limit = 100000.0);
      real start = $realtime;
      while (link.accepts_queued() > 0 && $realtime - start < limit) bc_cycles(1);
      if (link.accepts_queued() > 0) bench_log::error("accepts still held, busy may be stuck high");
    endtask

    task wait_link_idle(real limit = 100000.0);
      real start = $realtime;
      while (!link.idle() && $realtime - start < limit) bc_cycles(1);
      if (!link.idle()) bench_log::error("link words still queued, busy may be stuck high");
    endtask

    task wait_records_below(int count, real limit = 100000.0);
      real start = $realtime;
      while (model.records_waiting() + link.accepts_queued() >= count) begin
        bc_cycles(1);
        if ($realtime - start > limit) begin
          bench_log::error($sformatf("%0d records still wait", model.records_waiting()));
          break;
        end
      end
    endtask

    task wait_packet(bit [15:0] event_id, real limit = 50000.0);
      real start = $realtime;
      while (!monitor.trailers.exists(event_id)) begin
        bc_cycles(4);
        if ($realtime - start > limit) begin
          bench_log::error($sformatf("no packet of event 0x%04h", event_id));
          break;
        end
      end
    endtask

    // Idle once every record has left and the output was quiet for 1.5 us
    task wait_idle(real limit = 100000.0);
      real start = $realtime;
      forever begin
        bc_cycles(8);
        if (tdc.idle() && link.idle() && model.records_due() == 0 && !monitor.open &&
            $realtime - monitor.last_packet_word > 1500.0 && $realtime - tdc.last_word_time > 1000.0) break;
        if ($realtime - start > limit) begin
          bench_log::error($sformatf("not idle after %0.0f ns: %0d records due, suspend %0d, link %0d words, TDC %0d words",
                                     limit, model.records_due(), monitor.suspend, link.words.size(), tdc.backlog()));
          model.records.delete();
          break;
        end
      end
      model.settle_lost();
    endtask

    // Expected busy is judged only where the model knows it
    task check_busy_quiet(string where);
      int expected = model.quiet_busy();
      bc_cycles(2);
      if (expected == FLAG_SET && !bus.busy) bench_log::error($sformatf("busy low %s", where));
      if (expected == FLAG_CLEAR && bus.busy) bench_log::error($sformatf("busy high %s", where));
    endtask

    function void expect_trailer(bit [15:0] event_id, bit [31:0] mask, bit [31:0] bits, string what);
      bit [31:0] trailer;
      if (!monitor.trailer_of(event_id, trailer))
        bench_log::error($sformatf("%s: no trailer of event 0x%04h", what, event_id));
      else if ((trailer & mask) != (bits & mask))
        bench_log::error($sformatf("%s: event 0x%04h %s", what, event_id, output_monitor::trailer_text(trailer)));
    endfunction

    // ============================================================================
    // Traffic
    // ============================================================================

    task traffic(int count, int most_hits, int outstanding = 8);
      for (int i = 0; i < count; i++) begin
        wait_records_below(outstanding);
        send(random_event(most_hits));
        bc_cycles(random.range(0, 20));
      end
    endtask

    // ============================================================================
    // End of run
    // ============================================================================

    task final_checks();
      wait_idle();
      #(2500.0);
      check_counters();
      foreach (model.problems[i]) bench_log::error({"model: ", model.problems[i]});
      bench_log::note($sformatf("%0d packets checked, %0d skipped, %0d accepts lost, %0d register accesses",
                                model.packets_checked, model.packets_skipped, model.accepts_lost, host.accesses));
    endtask
  endclass

endpackage
