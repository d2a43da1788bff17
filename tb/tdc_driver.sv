// ==============================================================================
// tdc_driver.sv  Drives the eight TDC ports in clk_bc
// ==============================================================================

package tdc_driver_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_random_pkg::*;
  import event_data_pkg::*;

  class tdc_driver;
    virtual concentrator_bus bus;
    concentrator_model       model;
    bench_random             random;
    bit [31:0]               words[8][$];
    int                      gaps[8][$];
    bit [31:0]               driven_word[8];
    bit                      driven_valid[8];
    real                     last_word_time;
    bit                      hold_markers;

    function new(virtual concentrator_bus bus, concentrator_model model, int seed);
      this.bus       = bus;
      this.model     = model;
      random         = new(seed);
      last_word_time = 0.0;
      hold_markers   = 0;
      for (int k = 0; k < 8; k++) begin
        driven_word[k]  = 0;
        driven_valid[k] = 0;
      end
    endfunction

    // ============================================================================
    // Queues
    // ============================================================================

    function void push(int port, bit [31:0] word, int gap = 0);
      words[port].push_back(word);
      gaps[port].push_back(gap);
    endfunction

    // Called within 1 ns after an edge, the word is sampled on the next one
    function void inject(int port, bit [31:0] word);
      words[port].push_front(word);
      gaps[port].push_front(0);
    endfunction

    // Ignored fields carry random bits
    function bit [31:0] hit_word(bit [26:0] hit);
      return {1'b0, 4'(random.next()), hit};
    endfunction

    function bit [31:0] marker_word(bit [7:0] tag);
      return {1'b1, 23'(random.next()), tag};
    endfunction

    function void push_event(event_data ev, int gap = 0);
      for (int k = 0; k < 8; k++) begin
        int first_gap = gap;
        if (!ev.send_port[k]) continue;
        foreach (ev.hits[k][i]) begin
          push(k, hit_word(ev.hits[k][i]), first_gap);
          first_gap = 0;
        end
        if (ev.send_marker[k]) push(k, marker_word(ev.tag[k]), first_gap);
      end
    endfunction

    function int backlog();
      int most = 0;
      for (int k = 0; k < 8; k++) if (words[k].size() > most) most = words[k].size();
      return most;
    endfunction

    function bit idle();
      for (int k = 0; k < 8; k++) if (words[k].size() > 0 || driven_valid[k]) return 0;
      return 1;
    endfunction

    // ============================================================================
    // Pins
    // ============================================================================

    // Words are handed to the model at the edge that samples them
    task run();
      forever begin
        @(posedge bus.clk_bc);
        for (int k = 0; k < 8; k++) if (driven_valid[k]) model.tdc_word(k, driven_word[k], $realtime);
        #1;
        drive();
      end
    endtask

    function void drive();
      logic [255:0] data;
      logic [7:0]   valid;
      for (int k = 0; k < 8; k++) begin
        driven_valid[k] = 0;
        if (words[k].size() > 0) begin
          if (gaps[k][0] > 0) gaps[k][0] = gaps[k][0] - 1;
          else if (!(hold_markers && words[k][0][31])) begin
            driven_word[k]  = words[k].pop_front();
            driven_valid[k] = 1;
            void'(gaps[k].pop_front());
            last_word_time  = $realtime;
          end
        end
        data[32 * k +: 32] = driven_valid[k] ? driven_word[k] : random.next();
        valid[k]           = driven_valid[k];
      end
      bus.tdc_data  = data;
      bus.tdc_valid = valid;
    endfunction
  endclass

endpackage
