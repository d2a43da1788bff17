// ==============================================================================
// register_host.sv  Four-phase register port host in clk_cfg
// ==============================================================================

package register_host_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;
  import link_driver_pkg::*;

  class register_host;
    virtual concentrator_bus bus;
    concentrator_model       model;
    link_driver              link;
    real                     release_time[4];
    bit                      in_access;
    bit                      locked;
    bit                      check_ack;
    int                      accesses;

    // Acknowledge bounds in clk_cfg cycles
    localparam int ACK_RISE_CYCLES = 8;
    localparam int ACK_HOLD_CYCLES = 9;
    localparam int ACK_FALL_LOW    = 3;
    localparam int ACK_FALL_HIGH   = 6;

    function new(virtual concentrator_bus bus, concentrator_model model, link_driver link);
      this.bus   = bus;
      this.model = model;
      this.link  = link;
      for (int i = 0; i < 4; i++) release_time[i] = -1.0e9;
      in_access = 0;
      locked    = 0;
      check_ack = 0;
      accesses  = 0;
    endfunction

    // ============================================================================
    // Handshake
    // ============================================================================

    // Cycles are counted from the edge that samples reg_req. A reset during
    // the access restarts the count at its release, because the request is
    // made again then.
    task access(bit write, bit [4:0] address, bit [31:0] data, output bit [31:0] rdata,
                output real t_req, output real t_ack, output bit bc_reset, output register_entry entry);
      bit [31:0] rdata_before;
      int        cycles  = -1;
      int        after   = -1;
      int        limit;
      bit        reset_seen = 0;
      bit        reported   = 0;
      bc_reset = 0;

      // One access at a time, whichever process asks
      while (locked) @(posedge bus.clk_cfg);
      locked = 1;
      @(posedge bus.clk_cfg);
      #1;
      while (bus.reg_ack) begin
        @(posedge bus.clk_cfg);
        #1;
      end
      rdata_before        = bus.reg_rdata;
      bus.reg_addr  = address;
      bus.reg_write = write;
      bus.reg_wdata = data;
      bus.reg_req   = 1;
      t_req         = $realtime;
      in_access     = 1;
      entry         = write ? model.port_write_begin(address, data, t_req) : null;
      accesses++;

      // Rising acknowledge
      forever begin
        @(posedge bus.clk_cfg);
        #1;
        if (!bus.rst_cfg_n || !bus.rst_bc_n) begin
          reset_seen = 1;
          if (!bus.rst_bc_n) bc_reset = 1;
          cycles = -5;
          continue;
        end
        cycles++;
        if (bus.reg_ack) break;
        limit = ACK_RISE_CYCLES + ((link.last_write_time > t_req - 50.0) ? ACK_HOLD_CYCLES : 0);
        if (cycles > limit && !reported) begin
          bench_log::error($sformatf("reg_ack not high %0d clk_cfg cycles after reg_req (address 0x%02h)", limit, address));
          reported = 1;
        end
        if (cycles > 400) break;
      end
      t_ack = $realtime - 1.0;
      rdata = bus.reg_rdata;
      if (write && !reset_seen && bus.reg_rdata !== rdata_before)
        bench_log::error($sformatf("write to 0x%02h changed reg_rdata from 0x%08h to 0x%08h", address, rdata_before, bus.reg_rdata));
      bus.reg_req = 0;

      // Falling acknowledge
      forever begin
        @(posedge bus.clk_cfg);
        #1;
        after++;
        if (!bus.rst_cfg_n || !bus.rst_bc_n) reset_seen = 1;
        if (!bus.reg_ack) break;
        if (!write && bus.reg_rdata !== rdata)
          bench_log::error($sformatf("reg_rdata of 0x%02h changed while reg_ack was high", address));
        if (after == ACK_FALL_HIGH + 1)
          bench_log::error($sformatf("reg_ack still high %0d clk_cfg cycles after reg_req fell", after));
        if (after > 400) break;
      end
      if (!reset_seen && after < ACK_FALL_LOW)
        bench_log::error($sformatf("reg_ack fell %0d clk_cfg cycles after reg_req fell, expected %0d to %0d",
                                   after, ACK_FALL_LOW, ACK_FALL_HIGH));
      in_access = 0;
      locked    = 0;
    endtask

    // ============================================================================
    // Accesses
    // ============================================================================

    task write(bit [4:0] address, bit [31:0] data);
      bit [31:0]     rdata;
      real           t_req;
      real           t_ack;
      bit            bc_reset;
      register_entry entry;
      access(1, address, data, rdata, t_req, t_ack, bc_reset, entry);
      if (bc_reset && release_time[RESET_BC] > t_req) t_req = release_time[RESET_BC];
      model.port_write_end(entry, address, data, t_req, t_ack);
    endtask

    // A quiet read expects the counters to be settled
    task read(bit [4:0] address, output bit [31:0] value, input bit quiet = 1);
      real           t_req;
      real           t_ack;
      bit            bc_reset;
      string         expected;
      register_entry entry;
      access(0, address, 32'h0, value, t_req, t_ack, bc_reset, entry);
      if (bc_reset && release_time[RESET_BC] > t_req) t_req = release_time[RESET_BC];
      if (address == REG_STATUS) model.status_seen(value, t_req, t_ack);
      if (!model.check_read(address, value, t_req, t_ack, quiet, expected))
        bench_log::error($sformatf("register 0x%02h read 0x%08h, expected %s", address, value, expected));
    endtask

    // ============================================================================
    // Acknowledge watch
    // ============================================================================

    task watch();
      int cfg_low_edges = 0;
      int bc_low_edges  = 0;
      forever begin
        @(posedge bus.clk_cfg);
        #1;
        cfg_low_edges = bus.rst_cfg_n ? 0 : cfg_low_edges + 1;
        bc_low_edges  = bus.rst_bc_n ? 0 : bc_low_edges + 1;
        if (!check_ack) continue;
        if ((cfg_low_edges >= 1 || bc_low_edges >= 3) && bus.reg_ack) bench_log::error("reg_ack high during reset");
        if (!in_access && bus.reg_ack) bench_log::error("reg_ack high without a request");
      end
    endtask
  endclass

endpackage
