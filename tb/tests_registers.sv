// ==============================================================================
// tests_registers.sv  Register map, link commands and write collisions
// ==============================================================================

package test_registers_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import event_data_pkg::*;
  import bench_env_pkg::*;

  class test_registers;
    bench_env env;

    // Offsets within 0x20 of 2^20, two sets that cross the boundary
    localparam bit [20:0] LOW_SIDE[8]  = '{21'h0FFFF0, 21'h0FFFFF, 21'h0FFFFE, 21'h0FFFF8,
                                           21'h0FFFFD, 21'h0FFFF1, 21'h0FFFFB, 21'h0FFFF4};
    localparam bit [20:0] HIGH_SIDE[8] = '{21'h100001, 21'h100000, 21'h100010, 21'h100007,
                                           21'h100003, 21'h10000E, 21'h100002, 21'h10000A};

    function new(bench_env env);
      this.env = env;
    endfunction

    task run();
      env.limit_ns = 900000.0;
      env.startup();
      reset_values();
      access_types();
      link_commands();
      burst_collisions();
      offset_bursts();
      burst_past_end();
      read_during_write();
      link_after_acknowledge();
      env.final_checks();
    endtask

    // ============================================================================
    // Reset values and access types
    // ============================================================================

    task reset_values();
      int check;
      bench_log::test("registers: reset value of every register");
      check = bench_log::begin_check("reset values");
      for (int address = 0; address < REGISTERS; address++)
        env.expect_read(address[4:0], (address == REG_STATUS) ? 32'h0 : concentrator_model::reset_value(address[4:0]), "reset value");
      bench_log::end_check("reset values", check);
    endtask

    // Read-write registers keep only their listed bits, the others ignore writes
    task access_types();
      bit [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
      int        check;
      bench_log::test("registers: access type of every register");
      check = bench_log::begin_check("access types");
      for (int address = 0; address < REGISTERS; address++) begin
        bit [4:0]  a    = address[4:0];
        bit [31:0] mask = concentrator_model::write_mask(a);
        if (a == REG_STATUS) continue;
        foreach (patterns[i]) begin
          bit [31:0] previous;
          env.read(a, previous);
          env.write(a, patterns[i]);
          env.expect_read(a, (mask != 0) ? (patterns[i] & mask) : previous, "access type");
        end
        if (mask != 0) env.write(a, concentrator_model::reset_value(a));
      end
      env.wait_config();
      bench_log::end_check("access types", check);
    endtask

    // ============================================================================
    // Link commands
    // ============================================================================

    task link_commands();
      event_data ev;
      bit [31:0] accept_word;
      int        check;
      bench_log::test("registers: link write, ignored commands and read-only targets");
      check = bench_log::begin_check("link commands");
      env.link_write(REG_SCRATCH, 32'h1234_5678);
      env.expect_read(REG_SCRATCH, 32'h1234_5678, "link write");
      env.link_write(REG_IDENT, 32'h0);
      env.link_write(5'h06, 32'hFFFF_FFFF);
      env.link_write(REG_MISSING_COUNT, 32'h0000_FFFF);
      env.expect_read(REG_IDENT, IDENT_VALUE, "link write to IDENT");
      env.expect_read(5'h06, 32'h0, "link write to a reserved address");
      for (int type_code = 0; type_code < 16; type_code++)
        if (type_code < 1 || type_code > 3) env.link.push({4'(type_code), 28'(env.random.next())});
      env.link_write(REG_SCRATCH, 32'h1000_0005);
      env.expect_read(REG_SCRATCH, 32'h1000_0005, "write after ignored commands, data shaped like a command");

      // The accept word after a write command is the write's data
      ev          = env.new_event();
      accept_word = {4'h3, ev.bunch_id, ev.event_id};
      env.link.push({4'h1, 23'h0, REG_SCRATCH});
      env.link.push(accept_word);
      env.wait_link_idle();
      env.expect_read(REG_SCRATCH, accept_word, "accept taken as write data");
      env.wait_idle();
      if (env.monitor.trailers.exists(ev.event_id)) bench_log::error("the accept taken as data gave a packet");
      bench_log::end_check("link commands", check);
    endtask

    // ============================================================================
    // Collisions of port writes with link bursts
    // ============================================================================

    // The request reaches clk_bc two to three clk_bc cycles after the clk_cfg
    // edge that samples it, so the burst start is swept over that span and
    // beyond, from before reg_req rises to after reg_ack
    task collide(bit write, int k, bit [31:0] port_value, bit [31:0] burst[$], real offset);
      bit [31:0] seen;
      fork
        begin
          if (offset < 0.0) begin
            while (env.link.idle()) #1.0;
            #(-offset);
          end
          if (write) env.write(REG_PORT_OFFSET + k, port_value);
          else env.read(REG_PORT_OFFSET + k, seen);
        end
        begin
          if (offset >= 0.0) begin
            while (!env.host.in_access) #1.0;
            #(offset);
          end
          env.link.burst(REG_PORT_OFFSET, burst);
        end
      join
      env.wait_link_idle();
    endtask

    // Offsets stay below 2^19, so that the hits of the tie event after the
    // sweep lie less than 2^20 apart and their order is defined
    task burst_collisions();
      int port_stood = 0;
      int link_stood = 0;
      int check;
      bench_log::test("registers: R5 port writes colliding with an offset burst at every cycle offset");
      check = bench_log::begin_check("port write during a link burst");
      for (int step = 0; step < 20; step++) begin
        int        k          = step % 8;
        bit [31:0] port_value = env.random.next() & 32'h0007_FFFF;
        bit [31:0] burst[$];
        bit [31:0] seen;
        for (int j = 0; j < 8; j++) burst.push_back(env.random.next() & 32'h0007_FFFF);
        collide(1, k, port_value, burst, real'(step - 6) * BC_PERIOD_NS);
        env.read(REG_PORT_OFFSET + k, seen);
        if (seen == port_value) port_stood++;
        else if (seen == burst[k]) link_stood++;
        env.read(REG_PORT_OFFSET + (k + 1) % 8, seen);
      end
      bench_log::note($sformatf("collisions: port value stood %0d times, burst value %0d times", port_stood, link_stood));
      env.wait_config();
      tie_event();
      bench_log::end_check("port write during a link burst", check);

      check = bench_log::begin_check("port read during a link burst");
      for (int step = 0; step < 10; step++) begin
        bit [31:0] burst[$];
        for (int j = 0; j < 8; j++) burst.push_back(env.random.next() & 32'h0007_FFFF);
        collide(0, step % 8, 0, burst, real'(step - 3) * BC_PERIOD_NS);
      end
      bench_log::end_check("port read during a link burst", check);
    endtask

    // One hit per port at one time, so that the packet order shows the offsets
    task tie_event();
      event_data ev = env.new_event();
      env.patterns.ties(ev, 8'hFF, env.patterns.random_base());
      env.send(ev);
      env.wait_packet(ev.event_id);
    endtask

    // Shorter bursts and pairs of single writes end at different points of
    // a transfer, so that a write landing during one must start the next
    task offset_bursts();
      int check;
      bench_log::test("registers: R4 offset bursts on consecutive cycles across the 2^20 boundary");
      check = bench_log::begin_check("offsets after a burst");
      for (int round = 0; round < 16; round++) begin
        bit [31:0] burst[$];
        int        count = (round < 8) ? 8 : round - 7;
        int        first = (count == 8) ? 0 : env.random.below(9 - count);
        for (int j = 0; j < count; j++)
          burst.push_back(32'((round % 2) ? HIGH_SIDE[(first + j + round) % 8] : LOW_SIDE[(first + j + round) % 8]));
        env.link_burst(REG_PORT_OFFSET + first, burst);
        env.wait_config();
        tie_event();
      end
      for (int gap = 0; gap < 6; gap++) begin
        int k = env.random.below(7);
        env.link.write(REG_PORT_OFFSET + k, 32'((gap % 2) ? HIGH_SIDE[k] : LOW_SIDE[k]));
        env.link.write(REG_PORT_OFFSET + k + 1, 32'((gap % 2) ? HIGH_SIDE[k + 1] : LOW_SIDE[k + 1]), gap);
        env.wait_link_idle();
        env.wait_config();
        tie_event();
      end
      bench_log::end_check("offsets after a burst", check);
    endtask

    task burst_past_end();
      bit [31:0] burst[$];
      int        check;
      bench_log::test("registers: bursts past register 31");
      check = bench_log::begin_check("burst past register 31");

      // Words beyond register 31 are discarded, not written to 0 to 2
      burst = '{32'hFFFF, 32'h3, 32'h5, 32'h0, 32'h1, 32'h0};
      env.link_burst(REG_OVERFLOW_COUNT, burst);
      env.expect_read(REG_PORT_ENABLE, 32'hFF, "burst past register 31");
      env.expect_read(REG_EVENT_TIMEOUT, 32'h400, "burst past register 31");
      env.expect_read(REG_BUFFER_THRESHOLD, 32'hA0, "burst past register 31");

      // 32 words from SCRATCH, of which 5 pass the end
      burst.delete();
      for (int i = 0; i < 32; i++) burst.push_back((i >= 3 && i < 11) ? 32'(i * 16) : 32'(env.random.next()));
      env.link_burst(REG_SCRATCH, burst);
      env.expect_read(REG_SCRATCH, burst[0], "long burst");
      for (int k = 0; k < 8; k++) env.expect_read(REG_PORT_OFFSET + k, 32'(k * 16 + 48), "long burst");
      for (int address = 0; address < 5; address++)
        env.expect_read(address[4:0], concentrator_model::reset_value(address[4:0]), "long burst");
      env.wait_config();
      tie_event();
      bench_log::end_check("burst past register 31", check);
    endtask

    task read_during_write();
      int check;
      bench_log::test("registers: port reads and writes meeting a link write on one register");
      check = bench_log::begin_check("read during a write");
      for (int step = 0; step < 12; step++) begin
        bit [31:0] seen;
        bit [31:0] data = env.random.next();
        fork
          if (step % 2) env.read(REG_SCRATCH, seen);
          else env.write(REG_SCRATCH, ~data);
          begin
            while (!env.host.in_access) #1.0;
            #(real'(step / 2) * 60.0 + 20.0);
            env.link.write(REG_SCRATCH, data);
          end
        join
        env.wait_link_idle();
        env.read(REG_SCRATCH, seen);
      end
      bench_log::end_check("read during a write", check);
    endtask

    // A link write applied after reg_ack rose overwrites the port write, also
    // while reg_req is still high or its fall has not yet reached clk_bc
    task link_after_acknowledge();
      int check;
      bench_log::test("registers: link writes after reg_ack overwrite the port write");
      check = bench_log::begin_check("link write after the acknowledge");
      for (int step = 0; step < 12; step++) begin
        bit [31:0] data = env.random.next();
        fork
          env.write(REG_SCRATCH, ~data);
          begin
            while (!env.host.in_access) #1.0;
            while (!env.bus.reg_ack) #1.0;
            #(real'(step) * BC_PERIOD_NS);
            env.link.write(REG_SCRATCH, data);
          end
        join
        env.wait_link_idle();
        env.expect_read(REG_SCRATCH, data, "link write after reg_ack");
      end
      bench_log::end_check("link write after the acknowledge", check);
    endtask
  endclass

endpackage
