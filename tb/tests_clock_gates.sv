// ==============================================================================
// tests_clock_gates.sv  Input-buffer clock gates closed while idle
// ==============================================================================

package test_clock_gates_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;
  import gate_watch_pkg::*;

  class test_clock_gates;
    bench_env env;
    int       reset_windows;

    localparam int INPUT_BUFFER_GATES = 8;
    localparam int IDLE_CYCLES        = 200;
    localparam int RESET_EDGES        = 3;

    function new(bench_env env);
      this.env      = env;
      reset_windows = 0;
    endfunction

    task run();
      env.limit_ns = 400000.0;
      fork
        watch_resets();
      join_none
      env.startup();
      gates_found();
      busy_buffers();
      idle_window("after traffic");
      stored_without_accept();
      resets();
      env.final_checks();
      idle_window("at the end of the run");
      if (reset_windows != 3)
        bench_log::error($sformatf("%0d reset windows watched, expected 3", reset_windows));
    endtask

    // ============================================================================
    // Edge counts
    // ============================================================================

    function void gates_found();
      int found = 0;
      foreach (gate_watch::edges[gate]) if (gate_watch::input_buffer(gate)) found++;
      if (found != INPUT_BUFFER_GATES)
        bench_log::error($sformatf("%0d input-buffer clock gates watched, expected %0d", found, INPUT_BUFFER_GATES));
    endfunction

    function void expect_still(int earlier[string], string when, real span_ns);
      string text = "";
      // The gate test is taken into a local first. With the call inside the
      // condition, Verilator 5.046 loses the text built in this loop.
      foreach (gate_watch::edges[gate]) begin
        bit watched = gate_watch::input_buffer(gate);
        int added   = gate_watch::edges[gate] - earlier[gate];
        text = {text, $sformatf(" %s %0d", gate, added)};
        if (watched && added != 0)
          bench_log::error($sformatf("%s: %0d gated clock edges in %0.0f ns %s", gate, added, span_ns, when));
      end
      bench_log::note($sformatf("gated edges %s:%s", when, text));
    endfunction

    task idle_window(string when);
      int  earlier[string];
      real start;
      int  check = bench_log::begin_check($sformatf("input-buffer gates closed %s", when));
      @(negedge env.bus.clk_core);
      earlier = gate_watch::edges;
      start  = $realtime;
      repeat (IDLE_CYCLES) @(negedge env.bus.clk_core);
      expect_still(earlier, when, $realtime - start);
      bench_log::end_check($sformatf("input-buffer gates closed %s", when), check);
    endtask

    // The hit path is held from the third clk_core edge after either pin
    // falls until both are high again
    task watch_resets();
      forever begin
        int  earlier[string];
        real start;
        wait (env.bus.rst_core_n === 1'b0 || env.bus.rst_bc_n === 1'b0);
        repeat (RESET_EDGES) @(posedge env.bus.clk_core);
        @(negedge env.bus.clk_core);
        if (env.bus.rst_core_n && env.bus.rst_bc_n) continue;
        earlier = gate_watch::edges;
        start  = $realtime;
        wait (env.bus.rst_core_n === 1'b1 && env.bus.rst_bc_n === 1'b1);
        expect_still(earlier, "while the hit path is held in reset", $realtime - start);
        reset_windows++;
      end
    endtask

    // ============================================================================
    // Steps
    // ============================================================================

    task busy_buffers();
      int earlier[string] = gate_watch::edges;
      int check = bench_log::begin_check("every input-buffer gate opens in traffic");
      bench_log::test("clock gates: events on every port");
      for (int i = 0; i < 12; i++) begin
        event_data ev;
        env.wait_records_below(4);
        if (i % 3 == 2) ev = env.random_event(24);
        else begin
          ev = env.new_event();
          env.patterns.spread_over(ev, 8'hFF, 1 + i % 4, 3000);
        end
        env.send(ev);
        env.bc_cycles(env.random.range(0, 30));
      end
      env.wait_idle();
      foreach (gate_watch::edges[gate])
        if (gate_watch::input_buffer(gate) && gate_watch::edges[gate] == earlier[gate])
          bench_log::error($sformatf("%s: no gated clock edge in traffic", gate));
      bench_log::end_check("every input-buffer gate opens in traffic", check);
    endtask

    // An event without its accept stays stored and needs no clock
    task stored_without_accept();
      event_data ev = env.new_event();
      bench_log::test("clock gates: an event stored on every port with no accept");
      env.patterns.spread_over(ev, 8'hFF, 2, 2000);
      env.send(ev, ACCEPT_NONE);
      env.wait_tdc_idle();
      env.wait_idle();
      idle_window("with an event stored and no accept");
    endtask

    task probe(string after);
      event_data ev = env.new_event();
      int        check = bench_log::begin_check($sformatf("event after %s", after));
      env.patterns.spread_over(ev, 8'hFF, 2, 2000);
      env.send(ev);
      env.wait_packet(ev.event_id, 40000.0);
      bench_log::end_check($sformatf("event after %s", after), check);
    endtask

    task resets();
      bench_log::test("clock gates: rst_core_n and rst_bc_n at their minimum");
      env.guarded_reset(RESET_CORE, MIN_RESET_NS[RESET_CORE]);
      env.wait_config(1);
      probe("rst_core_n");
      env.guarded_reset(RESET_BC, MIN_RESET_NS[RESET_BC]);
      env.wait_config(1);
      probe("rst_bc_n");
    endtask
  endclass

endpackage
