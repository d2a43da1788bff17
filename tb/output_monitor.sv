// ==============================================================================
// output_monitor.sv  Drives tx_suspend and checks the output stream
// ==============================================================================

package output_monitor_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_model_pkg::*;
  import bench_log_pkg::*;

  class output_monitor;
    virtual concentrator_bus bus;
    concentrator_model       model;
    real                     tx_period_ns;
    real                     bc_period_ns;
    bit                      enabled;

    // Suspend
    bit                      suspend;
    bit                      history[8];
    longint                  edge_count;
    longint                  tracked_from;
    bit                      expect_resume;
    longint                  resume_edge;
    bit                      tx_reset_low;
    bit                      suspended_since_orbit;
    longint                  last_suspend_edge;
    real                     last_suspend_time;

    // Packets
    packet                   current;
    bit                      open;
    real                     t_header;
    bit                      current_stale;
    bit                      stale_mode;
    int                      stale_allowance;
    longint                  stale_free_until;
    bit                      may_skip;
    real                     header_times[$];
    bit [15:0]               header_ids[$];
    bit [31:0]               trailers[bit [15:0]];
    packet                   packets[bit [15:0]];
    real                     last_packet_word;

    // Orbit words
    bit                      orbit_known;
    bit [23:0]               orbit_expected;
    bit                      orbit_free;
    bit                      orbit_reference_valid;
    real                     orbit_reference_time;
    bit [23:0]               orbit_reference_number;
    bit                      orbit_due_valid;
    bit                      orbit_length_open;
    real                     orbit_due_low;
    real                     orbit_due_high;
    bit                      orbit_old_allowed;
    bit [23:0]               orbit_old;
    bit                      orbit_missing_reported;
    real                     orbit_times[$];

    function new(virtual concentrator_bus bus, concentrator_model model, real tx_period, real bc_period);
      this.bus     = bus;
      this.model   = model;
      tx_period_ns = tx_period;
      bc_period_ns = bc_period;
      enabled      = 0;
      suspend      = 0;
      for (int i = 0; i < 8; i++) history[i] = 0;
      edge_count             = 0;
      tracked_from           = 1 << 30;
      expect_resume          = 0;
      resume_edge            = -1;
      tx_reset_low           = 0;
      suspended_since_orbit  = 0;
      last_suspend_edge      = -100;
      last_suspend_time      = -1.0e9;
      current                = null;
      open                   = 0;
      t_header               = 0.0;
      current_stale          = 0;
      stale_mode             = 0;
      stale_allowance        = 0;
      stale_free_until       = -1;
      may_skip               = 0;
      last_packet_word       = 0.0;
      orbit_known            = 0;
      orbit_expected         = 0;
      orbit_free             = 0;
      orbit_reference_valid  = 0;
      orbit_reference_time   = 0.0;
      orbit_reference_number = 0;
      orbit_due_valid        = 0;
      orbit_length_open      = 0;
      orbit_due_low          = 0.0;
      orbit_due_high         = 0.0;
      orbit_old_allowed      = 0;
      orbit_old              = 0;
      orbit_missing_reported = 0;
    endfunction

    function void enable();
      enabled      = 1;
      tracked_from = edge_count + 4;
    endfunction

    function real orbit_period();
      return real'((model.value(REG_ORBIT_LENGTH) & 32'hFFF) + 1) * bc_period_ns;
    endfunction

    // ============================================================================
    // Notices from the environment
    // ============================================================================

    // Up to two words can leave after the output buffer is cleared, and the
    // tx side sees the reset within 3 of its edges
    function void reset_asserted(int kind);
      if (kind == RESET_CORE || kind == RESET_BC) begin
        if (!stale_mode) begin
          stale_mode       = 1;
          stale_allowance  = 2;
          stale_free_until = edge_count + 3;
        end
        if (open) current_stale = 1;
      end
      if (kind == RESET_BC && orbit_known) begin
        orbit_old_allowed = 1;
        orbit_old         = orbit_expected;
      end
      if (kind == RESET_TX) begin
        if (open) finish_packet(0);
        may_skip   = 1;
        orbit_free = 1;
      end
    endfunction

    function void bc_released(real t);
      real length = orbit_period();
      orbit_known           = 1;
      orbit_expected        = 1;
      orbit_free            = 0;
      orbit_reference_valid = 0;
      orbit_due_valid       = 1;
      orbit_due_low         = t + length;
      orbit_due_high        = t + length + 4.0 * bc_period_ns + 4.0 * tx_period_ns;
    endfunction

    // Orbit words during a length write belong to either length
    function void orbit_length_changed(bit settled = 1);
      orbit_reference_valid = 0;
      orbit_due_valid       = 0;
      orbit_length_open     = !settled;
    endfunction

    // ============================================================================
    // Pins
    // ============================================================================

    task run();
      forever begin
        @(posedge bus.clk_tx);
        edge_count++;
        history[edge_count % 8] = bus.tx_suspend;
        if (bus.tx_suspend) begin
          suspended_since_orbit = 1;
          last_suspend_edge     = edge_count;
          last_suspend_time     = $realtime;
        end
        if (!history[edge_count % 8] && history[(edge_count - 1) % 8] && expect_resume) begin
          resume_edge   = edge_count + 3;
          expect_resume = 0;
        end
        #1;
        if (enabled) sample($realtime - 1.0);
        bus.tx_suspend = suspend;
      end
    endtask

    function void sample(real t_edge);
      bit        valid = bus.tx_valid;
      bit [31:0] data  = bus.tx_data;
      if (bus.scan_out !== 8'h00) bench_log::error($sformatf("scan_out is 0x%02h in functional mode", bus.scan_out));
      if (!valid && data !== 32'h0) bench_log::error($sformatf("tx_data is 0x%08h while tx_valid is low", data));
      if (!bus.rst_tx_n) begin
        if (valid) bench_log::error("tx_valid high while rst_tx_n is asserted");
        tx_reset_low = 1;
        return;
      end
      if (tx_reset_low) begin
        tx_reset_low = 0;
        if (valid) bench_log::error("tx_valid high in the first clk_tx cycle after rst_tx_n");
      end
      if (valid && edge_count - 3 >= tracked_from && history[(edge_count - 3) % 8])
        bench_log::error($sformatf("word 0x%08h driven although tx_suspend was sampled high 3 edges before", data));
      if (edge_count == resume_edge && !valid)
        bench_log::error("no word 3 edges after tx_suspend was sampled low with words waiting");
      check_orbit_gap(t_edge);
      if (!valid) return;
      if (data[31:30] == 2'b11) orbit_word(data, t_edge);
      else if (data[31:30] == 2'b01) header_word(data, t_edge);
      else body_word(data, t_edge);
    endfunction

    // ============================================================================
    // Packets
    // ============================================================================

    function void header_word(bit [31:0] data, real t_edge);
      bit stale = 0;
      if (open) begin
        if (!current_stale)
          bench_log::error($sformatf("header 0x%08h inside the packet of event 0x%04h", data, current.words[0][15:0]));
        finish_packet(0);
      end
      if (stale_mode) begin
        if (edge_count > stale_free_until) stale_allowance--;
        if ((stale_allowance >= 0 || edge_count <= stale_free_until) && model.stale_header(data[15:0])) stale = 1;
        else stale_mode = 0;
      end
      current = new();
      current.words.push_back(data);
      open             = 1;
      current_stale    = stale;
      t_header         = t_edge;
      last_packet_word = t_edge;
      if (!stale) begin
        header_times.push_back(t_edge);
        header_ids.push_back(data[15:0]);
      end
    endfunction

    function void body_word(bit [31:0] data, real t_edge);
      last_packet_word = t_edge;
      if (!open) begin
        bench_log::error($sformatf("word 0x%08h outside a packet", data));
        return;
      end
      if (current_stale && edge_count > stale_free_until) begin
        stale_allowance--;
        if (stale_allowance < 0)
          bench_log::error($sformatf("word 0x%08h from before the reset left after the output buffer was cleared", data));
      end
      current.words.push_back(data);
      if (data[31:30] == 2'b10) finish_packet(1);
      else if (current.words.size() > EVENT_HITS + 2) begin
        bench_log::error($sformatf("packet of event 0x%04h longer than %0d words", current.words[0][15:0], EVENT_HITS + 2));
        finish_packet(0);
      end
    endfunction

    function void finish_packet(bit complete);
      packet expected;
      int    result;
      open = 0;
      if (current_stale) result = model.stale_packet(current, t_header, !complete, expected);
      else begin
        result   = model.next_packet(current, t_header, may_skip, !complete, expected);
        may_skip = 0;
      end
      if (complete) begin
        trailers[current.words[0][15:0]] = current.words[$];
        packets[current.words[0][15:0]]  = current;
      end
      if (result == RESULT_MATCH) return;
      if (result == RESULT_UNEXPECTED) bench_log::error($sformatf("packet of event 0x%04h has no record", current.words[0][15:0]));
      else bench_log::error(describe(current, expected, complete));
    endfunction

    static function string trailer_text(bit [31:0] word);
      return $sformatf("trailer 0x%08h (lost %0d missing %0d truncated %0d trigger-lost %0d count %0d crc 0x%04h)",
                       word, word[29], word[28], word[27], word[26], word[25:16], word[15:0]);
    endfunction

    function string describe(packet seen, packet expected, bit complete);
      string cut   = complete ? "" : " (cut)";
      string text  = $sformatf("packet of event 0x%04h at %0.1f ns: %0d words%s, expected %0d",
                               seen.words[0][15:0], t_header, seen.words.size(), cut, expected.words.size());
      int    count = (seen.words.size() < expected.words.size()) ? seen.words.size() : expected.words.size();
      for (int i = 0; i < count; i++) begin
        if (seen.words[i] != expected.words[i]) begin
          text = {text, $sformatf(", first difference at word %0d: 0x%08h, expected 0x%08h", i, seen.words[i], expected.words[i])};
          break;
        end
      end
      if (complete) text = {text, "; seen ", trailer_text(seen.words[$])};
      if (expected.words.size() > 0) text = {text, "; expected ", trailer_text(expected.words[$])};

      // Short packets are listed whole
      if (seen.words.size() <= 12 && expected.words.size() <= 12) begin
        text = {text, "; seen"};
        foreach (seen.words[i]) text = {text, $sformatf(" %08h", seen.words[i])};
        text = {text, "; expected"};
        foreach (expected.words[i]) text = {text, $sformatf(" %08h", expected.words[i])};
      end
      if (expected.note != "") text = {text, ";", expected.note};
      return text;
    endfunction

    function bit trailer_of(bit [15:0] event_id, output bit [31:0] trailer);
      trailer = 0;
      if (!trailers.exists(event_id)) return 0;
      trailer = trailers[event_id];
      return 1;
    endfunction

    // ============================================================================
    // Orbit words
    // ============================================================================

    // A waiting orbit word is replaced by a newer one, so numbers may jump
    // after a suspend or in orbits of a few cycles. Words that no suspend
    // delayed keep the orbit period to within two clk_tx cycles.
    function void orbit_word(bit [31:0] data, real t_edge);
      bit [23:0] number  = data[23:0];
      bit        delayed = edge_count - last_suspend_edge <= 8;
      bit        jump    = orbit_free || suspended_since_orbit || orbit_period() < 8.0 * tx_period_ns;
      orbit_times.push_back(t_edge);
      if (data[29:24] != 0) bench_log::error($sformatf("orbit word 0x%08h has bits 29:24 set", data));
      if (orbit_old_allowed && number == orbit_old) begin
        orbit_old_allowed = 0;
        return;
      end
      orbit_old_allowed = 0;
      if (orbit_known && number != orbit_expected && !(jump && number > orbit_expected && number - orbit_expected < 24'd1000))
        bench_log::error($sformatf("orbit number %0d, expected %0d", number, orbit_expected));
      if (!delayed && !orbit_length_open) begin
        if (orbit_due_valid && number == 1 && (t_edge < orbit_due_low || t_edge > orbit_due_high))
          bench_log::error($sformatf("first orbit word after rst_bc_n at %0.1f ns, expected %0.1f to %0.1f ns",
                                     t_edge, orbit_due_low, orbit_due_high));
        else if (orbit_reference_valid) begin
          real due = orbit_reference_time + real'(int'(number - orbit_reference_number)) * orbit_period();
          if (t_edge - due > 2.0 * tx_period_ns || due - t_edge > 2.0 * tx_period_ns)
            bench_log::error($sformatf("orbit word %0d at %0.1f ns, expected %0.1f ns", number, t_edge, due));
        end
        orbit_reference_valid  = 1;
        orbit_reference_time   = t_edge;
        orbit_reference_number = number;
      end
      orbit_known            = 1;
      orbit_expected         = number + 1;
      orbit_due_valid        = 0;
      orbit_free             = 0;
      orbit_missing_reported = 0;
      suspended_since_orbit  = bus.tx_suspend;
    endfunction

    function void check_orbit_gap(real t_edge);
      real due;
      if (orbit_missing_reported || orbit_free) return;
      if (orbit_due_valid) due = orbit_due_high;
      else if (orbit_reference_valid)
        due = orbit_reference_time + real'(int'(orbit_expected - orbit_reference_number)) * orbit_period();
      else return;
      if (t_edge <= due + 8.0 * tx_period_ns || last_suspend_time > due - orbit_period() - 8.0 * tx_period_ns) return;
      bench_log::error($sformatf("orbit word %0d due at %0.1f ns did not come", orbit_expected, due));
      orbit_missing_reported = 1;
    endfunction

    // ============================================================================
    // Figures
    // ============================================================================

    function bit orbit_between(real t_first, real t_last);
      foreach (orbit_times[i]) if (orbit_times[i] > t_first && orbit_times[i] < t_last) return 1;
      return 0;
    endfunction

  endclass

endpackage
