// ==============================================================================
// link_driver.sv  Drives link words and watches busy in clk_bc
// ==============================================================================

package link_driver_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_random_pkg::*;
  import bench_log_pkg::*;

  class link_driver;
    virtual concentrator_bus bus;
    concentrator_model       model;
    bench_random             random;
    bit [31:0]               words[$];
    int                      gaps[$];
    bit                      accepts[$];
    int                      queue_data_left;
    bit [31:0]               driven_word;
    bit                      driven_valid;
    int                      sampled_data_left;
    real                     last_write_time;
    bit                      hold;
    bit                      injected_valid;
    bit [31:0]               injected_word;

    // Trigger system behaviour and busy
    bit                      obey_busy;
    bit                      busy_now;
    bit                      busy_high_seen;
    bit                      check_busy;
    int                      bc_low_edges;
    int                      core_low_edges;

    function new(virtual concentrator_bus bus, concentrator_model model, int seed);
      this.bus          = bus;
      this.model        = model;
      random            = new(seed);
      queue_data_left   = 0;
      driven_word       = 0;
      driven_valid      = 0;
      sampled_data_left = 0;
      last_write_time   = -1.0e9;
      hold              = 0;
      injected_valid    = 0;
      injected_word     = 0;
      obey_busy         = 1;
      busy_now          = 1;
      busy_high_seen    = 0;
      check_busy        = 0;
      bc_low_edges      = 0;
      core_low_edges    = 0;
    endfunction

    // ============================================================================
    // Queue
    // ============================================================================

    // Only command words can be held for busy, so the queue is decoded here
    function void push(bit [31:0] word, int gap = 0);
      bit accept = 0;
      if (queue_data_left > 0) queue_data_left--;
      else begin
        case (word[31:28])
          4'h1:    queue_data_left = 1;
          4'h2:    queue_data_left = int'(word[12:8]) + 1;
          4'h3:    accept = 1;
          default: ;
        endcase
      end
      words.push_back(word);
      gaps.push_back(gap);
      accepts.push_back(accept);
    endfunction

    function void write(bit [4:0] address, bit [31:0] data, int gap = 0);
      push({4'h1, 23'h0, address}, gap);
      push(data);
    endfunction

    function void burst(bit [4:0] first, bit [31:0] data[$], int gap = 0);
      push({4'h2, 15'h0, 5'(data.size() - 1), 3'h0, first}, gap);
      foreach (data[i]) push(data[i]);
    endfunction

    function void accept(bit [15:0] event_id, bit [11:0] bunch_id, int gap = 0);
      push({4'h3, bunch_id, event_id}, gap);
    endfunction

    // Called within 1 ns after an edge, the word is sampled on the next one,
    // whatever hold and busy say
    function void inject(bit [31:0] word);
      injected_valid = 1;
      injected_word  = word;
    endfunction

    function int accepts_queued();
      int count = 0;
      foreach (accepts[i]) count += accepts[i];
      return count;
    endfunction

    function bit idle();
      return words.size() == 0 && !driven_valid && !injected_valid;
    endfunction

    // ============================================================================
    // Pins
    // ============================================================================

    task run();
      forever begin
        @(posedge bus.clk_bc);
        if (driven_valid) sampled(driven_word);
        if (!bus.rst_bc_n) sampled_data_left = 0;
        #1;
        watch_busy();
        drive();
      end
    endtask

    function void sampled(bit [31:0] word);
      model.link_word(word, $realtime);
      if (sampled_data_left > 0) begin
        sampled_data_left--;
        last_write_time = $realtime;
      end
      else if (word[31:28] == 4'h1) sampled_data_left = 1;
      else if (word[31:28] == 4'h2) sampled_data_left = int'(word[12:8]) + 1;
    endfunction

    function void watch_busy();
      busy_now       = bus.busy;
      bc_low_edges   = bus.rst_bc_n ? 0 : bc_low_edges + 1;
      core_low_edges = bus.rst_core_n ? 0 : core_low_edges + 1;
      if (busy_now) busy_high_seen = 1;
      if (!check_busy) return;
      if (bc_low_edges >= 1 && !busy_now) bench_log::error("busy low while rst_bc_n is asserted");
      if (core_low_edges >= 4 && !busy_now) bench_log::error("busy low 3 clk_bc cycles after rst_core_n fell");
    endfunction

    // The trigger system holds accepts from the cycle after it sees busy
    function void drive();
      driven_valid = 0;
      if (injected_valid) begin
        driven_word    = injected_word;
        driven_valid   = 1;
        injected_valid = 0;
      end
      else if (words.size() > 0 && !hold) begin
        if (gaps[0] > 0) gaps[0] = gaps[0] - 1;
        else if (!(obey_busy && accepts[0] && busy_now)) begin
          driven_word  = words.pop_front();
          driven_valid = 1;
          void'(gaps.pop_front());
          void'(accepts.pop_front());
        end
      end
      bus.link_data  = driven_valid ? driven_word : random.next();
      bus.link_valid = driven_valid;
    endfunction
  endclass

endpackage
