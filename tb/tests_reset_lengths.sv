// ==============================================================================
// tests_reset_lengths.sv  Minimum-length resets and sweeps across transfers
// ==============================================================================

package test_reset_lengths_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  class test_reset_lengths;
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
      env.limit_ns = 1.5e6;
      env.startup();
      fork
        background();
      join_none
      random_start();
      alone_at_minimum();
      together_at_minimum();
      stop = 1;
      while (!stopped) env.bc_cycles(4);
      env.wait_idle();
      sweep_handshake(RESET_CFG, 14, 100.0);
      sweep_handshake(RESET_BC, 8, 180.0);
      sweep_configuration_transfer();
      sweep_fifo_transfer();
      sweep_output_transfer();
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
        env.send(env.random_event(30));
        env.bc_cycles(env.random.range(0, 40));
      end
      stopped = 1;
    endtask

    // An event with hits on every port must leave whole after each reset
    task probe(string after);
      event_data ev = env.new_event();
      int        check = bench_log::begin_check($sformatf("event after %s", after));
      env.patterns.spread_over(ev, 8'hFF, 2, 2000);
      env.send(ev);
      env.wait_packet(ev.event_id, 40000.0);
      bench_log::end_check($sformatf("event after %s", after), check);
    endtask

    task paused_reset(int kind, real length);
      pause = 1;
      env.guarded_reset(kind, length);
      pause = 0;
    endtask

    // ============================================================================
    // Random start and minimum lengths
    // ============================================================================

    task random_start();
      bench_log::test("reset lengths: random traffic, writes and suspends before the resets");
      for (int i = 0; i < 12; i++) begin
        case (env.random.below(4))
          0:       env.write(REG_SCRATCH, env.random.next());
          1:       env.write(REG_BUFFER_THRESHOLD, 32'(env.random.range(100, 220)));
          2:       env.write(REG_EVENT_TIMEOUT, 32'(env.random.range(32'h200, 32'h800)));
          default: begin
            env.monitor.suspend = 1;
            #(200.0 + 1800.0 * env.random.fraction());
            env.monitor.suspend = 0;
          end
        endcase
        #(500.0 * env.random.fraction());
      end
    endtask

    task alone_at_minimum();
      for (int round = 0; round < 2; round++) begin
        for (int kind = 0; kind < 4; kind++) begin
          string name = bench_env::reset_name(kind);
          bench_log::test($sformatf("reset lengths: %s alone at its minimum of %0.0f ns", name, MIN_RESET_NS[kind]));
          #(1000.0 + 2000.0 * env.random.fraction());
          paused_reset(kind, MIN_RESET_NS[kind]);
          #(2000.0);
          probe(name);
        end
      end
    endtask

    task together_at_minimum();
      for (int round = 0; round < 3; round++) begin
        real   delay[4];
        string how = "asserted together";
        if (round > 0) how = "staggered";
        bench_log::test($sformatf("reset lengths: all four resets at their minimum, %s", how));
        for (int kind = 0; kind < 4; kind++) delay[kind] = (round == 0) ? 0.0 : 200.0 * env.random.fraction();
        pause = 1;
        env.wait_link_idle();
        env.tdc.hold_markers = 1;
        env.link.hold        = 1;
        #(BC_PERIOD_NS * env.random.fraction());
        for (int kind = 0; kind < 4; kind++) begin
          automatic int which = kind;
          fork
            begin
              #(delay[which]);
              env.reset_assert(which);
              #(MIN_RESET_NS[which]);
              env.reset_release(which);
            end
          join_none
        end
        #(700.0);
        env.bc_cycles(6);
        env.tdc.hold_markers = 0;
        env.link.hold        = 0;
        pause                = 0;
        #(2000.0);
        probe("all resets");
      end
    endtask

    // ============================================================================
    // Sweeps across transfers between clocks
    // ============================================================================

    task sweep_handshake(int kind, int steps, real step_ns);
      string name = bench_env::reset_name(kind);
      bench_log::test($sformatf("reset lengths: %s at its minimum swept across a register-port write", name));
      for (int i = 0; i < steps; i++) begin
        bit [31:0] value = env.random.next();
        bit [31:0] seen;
        fork
          env.write(REG_SCRATCH, value);
          begin
            while (!env.host.in_access) #1.0;
            #(real'(i) * step_ns);
            env.guarded_reset(kind, MIN_RESET_NS[kind]);
          end
        join
        env.read(REG_SCRATCH, seen);
        if (kind == RESET_BC) begin
          env.wait_config(1);
          probe(name);
        end
      end
    endtask

    task sweep_configuration_transfer();
      bench_log::test("reset lengths: rst_core_n at its minimum swept across a configuration transfer");
      for (int i = 0; i < 12; i++) begin
        env.link.write(REG_PORT_OFFSET + 3, env.random.next() & 32'hFFFF);
        env.wait_link_idle();
        #(real'(i) * 20.0);
        env.guarded_reset(RESET_CORE, MIN_RESET_NS[RESET_CORE]);
        env.wait_config(1);
        probe("rst_core_n during a configuration transfer");
      end
    endtask

    // Half of the steps end with the accept, half with the end-of-event words
    task sweep_fifo_transfer();
      bench_log::test("reset lengths: rst_core_n at its minimum swept across trigger and port FIFO transfers");
      for (int i = 0; i < 16; i++) begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, 2, 2000);
        env.send(ev, (i % 2) ? ACCEPT_AFTER : ACCEPT_FIRST);
        env.wait_tdc_idle();
        env.wait_link_idle();
        #(real'(i / 2) * 16.0);
        env.guarded_reset(RESET_CORE, MIN_RESET_NS[RESET_CORE]);
        env.wait_config(1);
        probe("rst_core_n during a FIFO transfer");
      end
    endtask

    task sweep_output_transfer();
      bench_log::test("reset lengths: rst_tx_n at its minimum swept across the output FIFO");
      for (int i = 0; i < 8; i++) begin
        event_data ev = env.new_event();
        env.patterns.spread_over(ev, 8'hFF, 3, 2000);
        env.send(ev);
        while (!env.monitor.open) env.tx_cycles(1);
        #(real'(i) * TX_PERIOD_NS + 2.0);
        env.reset_pulse(RESET_TX, MIN_RESET_NS[RESET_TX]);
        probe("rst_tx_n during an output transfer");
      end
    endtask
  endclass

endpackage
