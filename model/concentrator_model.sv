// ==============================================================================
// concentrator_model.sv  Transaction-level reference model of the concentrator
// ==============================================================================

package concentrator_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ============================================================================
  // Sizes, register map and codes
  // ============================================================================

  localparam int PORTS            = 8;
  localparam int CROSSING_ENTRIES = 8;
  localparam int INPUT_WORDS      = 256;
  localparam int EVENT_HITS       = 512;
  localparam int TRIGGER_ENTRIES  = 16;
  localparam int REGISTERS        = 32;

  localparam bit [4:0] REG_PORT_ENABLE       = 5'h00;
  localparam bit [4:0] REG_EVENT_TIMEOUT     = 5'h01;
  localparam bit [4:0] REG_BUFFER_THRESHOLD  = 5'h02;
  localparam bit [4:0] REG_TRIGGER_THRESHOLD = 5'h03;
  localparam bit [4:0] REG_ORBIT_LENGTH      = 5'h04;
  localparam bit [4:0] REG_SCRATCH           = 5'h05;
  localparam bit [4:0] REG_PORT_OFFSET       = 5'h08;
  localparam bit [4:0] REG_DROP_COUNT        = 5'h10;
  localparam bit [4:0] REG_TRIGGER_LOST      = 5'h18;
  localparam bit [4:0] REG_MISSING_COUNT     = 5'h19;
  localparam bit [4:0] REG_TIMEOUT_COUNT     = 5'h1A;
  localparam bit [4:0] REG_UNMATCHED_COUNT   = 5'h1B;
  localparam bit [4:0] REG_TRUNCATED_COUNT   = 5'h1C;
  localparam bit [4:0] REG_OVERFLOW_COUNT    = 5'h1D;
  localparam bit [4:0] REG_STATUS            = 5'h1E;
  localparam bit [4:0] REG_IDENT             = 5'h1F;

  localparam bit [31:0] IDENT_VALUE = 32'h544F_4643;

  // Counter index is the register address less 0x10
  localparam int COUNT_DROP         = 0;
  localparam int COUNT_TRIGGER_LOST = 8;
  localparam int COUNT_MISSING      = 9;
  localparam int COUNT_TIMEOUT      = 10;
  localparam int COUNT_UNMATCHED    = 11;
  localparam int COUNT_TRUNCATED    = 12;
  localparam int COUNT_OVERFLOW     = 13;
  localparam int COUNTERS           = 14;
  localparam int COUNT_LIMIT        = 16'hFFFF;

  localparam int FLAG_CLEAR  = 0;
  localparam int FLAG_SET    = 1;
  localparam int FLAG_EITHER = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_BC   = 1;
  localparam int RESET_TX   = 2;
  localparam int RESET_CFG  = 3;

  // Possible fates of a word at capture, as a bit set
  localparam int OUTCOME_NONE    = 1;
  localparam int OUTCOME_DROPPED = 2;
  localparam int OUTCOME_TAKEN   = 4;

  localparam int RESULT_MATCH      = 0;
  localparam int RESULT_MISMATCH   = 1;
  localparam int RESULT_UNEXPECTED = 2;

  // Latest arrival of a stored event in the input buffer after its
  // end-of-event word was sampled, and latest application of a link write
  // after its data word was sampled
  localparam real ARRIVAL_MARGIN_NS = 250.0;
  localparam int  LINK_APPLY_CYCLES = 4;
  localparam real NEVER             = 1.0e18;

  // ============================================================================
  // Transactions
  // ============================================================================

  class port_event;
    bit [7:0]  tag;
    bit [26:0] hits[$];
    int        lost;
    int        words;
    int        epoch;
    real       t_arrival;
    bit        uncertain;

    function new(int epoch);
      this.tag   = 0;
      lost       = FLAG_CLEAR;
      words      = 0;
      this.epoch = epoch;
      t_arrival  = 0.0;
      uncertain  = 0;
    endfunction
  endclass

  class trigger_record;
    bit [15:0] event_id;
    bit [11:0] bunch_id;
    real       t_accept;
    int        epoch;
    bit        maybe_lost;
    int        loss_counted;
    int        trigger_lost;
    int        set_floor;
    int        timeout_cycles;
  endclass

  class config_set;
    bit [7:0]  enable;
    bit [20:0] offset[PORTS];
    real       t_low;
    real       t_high;
    real       t_confirmed;
  endclass

  class register_entry;
    bit [31:0] value;
    bit        alt_valid;
    bit [31:0] alt;
    real       t_low;
    real       t_high;
    int        first_set;
  endclass

  class packet;
    bit [31:0] words[$];
    bit [31:0] trailer_care;
    bit        invalid;
    string     note;

    function new();
      trailer_care = 32'hFFFF_FFFF;
      invalid      = 0;
      note         = "";
    endfunction

    // The trailer mask only applies to a complete packet
    function bit agrees(packet observed, bit prefix);
      int count = observed.words.size();
      if (invalid) return 0;
      if (prefix ? count > words.size() : count != words.size()) return 0;
      for (int i = 0; i < count; i++) begin
        bit [31:0] care = (i == words.size() - 1) ? trailer_care : 32'hFFFF_FFFF;
        if ((words[i] & care) != (observed.words[i] & care)) return 0;
      end
      return 1;
    endfunction
  endclass

  // ============================================================================
  // Decision state
  // ============================================================================

  class model_state;
    port_event events[PORTS][$];
    int        count_low[COUNTERS];
    int        count_high[COUNTERS];
    int        consumed[PORTS];

    function new();
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i]  = 0;
        count_high[i] = 0;
      end
      for (int k = 0; k < PORTS; k++) consumed[k] = 0;
    endfunction

    function model_state copy();
      model_state other = new();
      for (int k = 0; k < PORTS; k++) other.events[k] = events[k];
      other.count_low  = count_low;
      other.count_high = count_high;
      return other;
    endfunction

    function void count(int index, int low, int high);
      count_low[index]  = (count_low[index] + low > COUNT_LIMIT) ? COUNT_LIMIT : count_low[index] + low;
      count_high[index] = (count_high[index] + high > COUNT_LIMIT) ? COUNT_LIMIT : count_high[index] + high;
    endfunction

    function void clear(int first, int last);
      for (int i = first; i <= last; i++) begin
        count_low[i]  = 0;
        count_high[i] = 0;
      end
    endfunction
  endclass

  // ============================================================================
  // Model
  // ============================================================================

  class concentrator_model;

    real           core_period_ns;
    real           bc_period_ns;

    model_state    live;
    model_state    stale;
    port_event     open_event[PORTS];
    int            occupancy[PORTS];
    int            lost_pending[PORTS];

    bit            crossing_frozen;
    int            crossing_used[PORTS];
    bit            held_valid[PORTS];
    bit [7:0]      held_tag[PORTS];
    int            held_lost[PORTS];
    port_event     frozen_events[$];

    trigger_record records[$];
    trigger_record stale_records[$];
    int            trigger_carry;
    int            lazy_carry;

    config_set     sets[$];
    int            set_base;
    int            set_chosen;
    int            epoch;
    int            epoch_floor;

    bit            reset_active[4];
    real           reset_fall[4];
    real           reset_rise[4];
    bit            hit_path_in_reset;

    register_entry register_log[REGISTERS][$];

    int            link_data_left;
    bit [5:0]      link_address;
    bit            link_uncertain;

    string         problems[$];
    int            packets_checked;
    int            packets_skipped;
    int            accepts_lost;

    // --------------------------------------------------------------------------
    // Construction
    // --------------------------------------------------------------------------

    function new(real core_period = 13.333, real bc_period = 24.95);
      core_period_ns = core_period;
      bc_period_ns   = bc_period;
      live           = new();
      stale          = new();
      epoch          = 0;
      for (int k = 0; k < PORTS; k++) begin
        open_event[k]    = new(epoch);
        occupancy[k]     = 0;
        lost_pending[k]  = FLAG_CLEAR;
        crossing_used[k] = 0;
        held_valid[k]    = 0;
        held_tag[k]      = 0;
        held_lost[k]     = FLAG_CLEAR;
      end
      for (int i = 0; i < 4; i++) begin
        reset_active[i] = 0;
        reset_fall[i]   = -NEVER;
        reset_rise[i]   = -NEVER;
      end
      crossing_frozen   = 0;
      trigger_carry     = FLAG_CLEAR;
      lazy_carry        = FLAG_CLEAR;
      set_base          = 0;
      set_chosen        = 0;
      epoch_floor       = 0;
      hit_path_in_reset = 0;
      link_data_left    = 0;
      link_address      = 0;
      link_uncertain    = 0;
      packets_checked   = 0;
      packets_skipped   = 0;
      accepts_lost      = 0;
      reset_registers(0.0);
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    // --------------------------------------------------------------------------
    // Register map
    // --------------------------------------------------------------------------

    static function bit [31:0] reset_value(bit [4:0] address);
      case (address)
        REG_PORT_ENABLE:       return 32'h0000_00FF;
        REG_EVENT_TIMEOUT:     return 32'h0000_0400;
        REG_BUFFER_THRESHOLD:  return 32'h0000_00A0;
        REG_TRIGGER_THRESHOLD: return 32'h0000_000B;
        REG_ORBIT_LENGTH:      return 32'h0000_0DEB;
        REG_IDENT:             return IDENT_VALUE;
        default:               return 32'h0;
      endcase
    endfunction

    static function bit [31:0] write_mask(bit [4:0] address);
      if (address >= REG_PORT_OFFSET && address < REG_DROP_COUNT) return 32'h001F_FFFF;
      case (address)
        REG_PORT_ENABLE:       return 32'h0000_00FF;
        REG_EVENT_TIMEOUT:     return 32'h0000_FFFF;
        REG_BUFFER_THRESHOLD:  return 32'h0000_01FF;
        REG_TRIGGER_THRESHOLD: return 32'h0000_001F;
        REG_ORBIT_LENGTH:      return 32'h0000_0FFF;
        REG_SCRATCH:           return 32'hFFFF_FFFF;
        default:               return 32'h0;
      endcase
    endfunction

    static function bit shadowed(bit [4:0] address);
      return address == REG_PORT_ENABLE || (address >= REG_PORT_OFFSET && address < REG_DROP_COUNT);
    endfunction

    static function bit is_counter(bit [4:0] address);
      return address >= REG_DROP_COUNT && address <= REG_OVERFLOW_COUNT;
    endfunction

    // Value of the latest write that the model has seen
    function bit [31:0] value(bit [4:0] address);
      return register_log[address][$].value;
    endfunction

    // --------------------------------------------------------------------------
    // Register writes
    // --------------------------------------------------------------------------

    function void add_entry(bit [4:0] address, bit [31:0] data, bit alt_valid, bit [31:0] alt,
                            real t_low, real t_high, bit new_set);
      register_entry entry = new();
      entry.value     = data;
      entry.alt_valid = alt_valid;
      entry.alt       = alt;
      entry.t_low     = t_low;
      entry.t_high    = t_high;
      entry.first_set = set_base + sets.size();
      trim_log(address, t_low);
      register_log[address].push_back(entry);
      if (new_set && shadowed(address)) push_set(t_low, t_high);
    endfunction

    // Entries that a later entry certainly replaced before now are dropped
    function void trim_log(bit [4:0] address, real now);
      register_entry kept[$];
      foreach (register_log[address][i]) begin
        bit hidden = 0;
        foreach (register_log[address][j])
          if (register_log[address][j].t_low > register_log[address][i].t_high &&
              register_log[address][j].t_high < now) hidden = 1;
        if (!hidden) kept.push_back(register_log[address][i]);
      end
      register_log[address] = kept;
    endfunction

    function void reset_registers(real t);
      for (int a = 0; a < REGISTERS; a++) begin
        register_log[a].delete();
        add_entry(a[4:0], reset_value(a[4:0]), 0, 0, t, t, 0);
      end
      push_set(t, t);
    endfunction

    function void link_write(bit [4:0] address, bit [31:0] data, real t, bit maybe);
      bit [31:0] mask = write_mask(address);
      if (mask == 0) return;
      add_entry(address, data & mask, maybe, value(address), t, t + LINK_APPLY_CYCLES * bc_period_ns, 1);
    endfunction

    // A port write can land at any time between reg_req and reg_ack, so it is
    // entered when the request rises and closed at the acknowledge. After
    // rst_bc_n the request is made again, and the write is entered anew.
    function register_entry port_write_begin(bit [4:0] address, bit [31:0] data, real t_req);
      bit [31:0] mask = write_mask(address);
      if (mask == 0) return null;
      add_entry(address, data & mask, 0, 0, t_req, NEVER, 1);
      return register_log[address][$];
    endfunction

    function void port_write_end(register_entry entry, bit [4:0] address, bit [31:0] data, real t_req, real t_ack);
      bit present = 0;
      if (entry == null) return;
      foreach (register_log[address][i]) if (register_log[address][i] == entry) present = 1;
      if (!present) begin
        add_entry(address, data & write_mask(address), 0, 0, t_req, t_ack, 1);
        return;
      end
      entry.t_low  = t_req;
      entry.t_high = t_ack;
      if (shadowed(address) && entry.first_set >= set_base && entry.first_set <= newest_set()) begin
        set_at(entry.first_set).t_low  = t_req;
        set_at(entry.first_set).t_high = t_ack;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Configuration sets
    // --------------------------------------------------------------------------

    function void push_set(real t_low, real t_high);
      config_set set = new();
      set.enable = value(REG_PORT_ENABLE);
      for (int k = 0; k < PORTS; k++) set.offset[k] = value(REG_PORT_OFFSET + k);
      set.t_low       = t_low;
      set.t_high      = t_high;
      set.t_confirmed = NEVER;
      sets.push_back(set);
      prune_sets();
    endfunction

    function void prune_sets();
      int keep = set_chosen;
      foreach (records[i]) if (records[i].set_floor < keep) keep = records[i].set_floor;
      if (epoch_floor < keep) keep = epoch_floor;
      while (set_base < keep && sets.size() > 1) begin
        void'(sets.pop_front());
        set_base++;
      end
    endfunction

    function config_set set_at(int index);
      return sets[index - set_base];
    endfunction

    function int newest_set();
      return set_base + sets.size() - 1;
    endfunction

    function int confirmed_set(real t);
      int floor = epoch_floor;
      for (int i = 0; i < sets.size(); i++)
        if (sets[i].t_confirmed < t && set_base + i > floor) floor = set_base + i;
      return floor;
    endfunction

    function int written_set(real t);
      int newest = set_base;
      for (int i = 0; i < sets.size(); i++) if (sets[i].t_low < t) newest = set_base + i;
      return newest;
    endfunction

    // STATUS bit 1 read as 0 confirms every set written before the request.
    // A record that no port has started when a set reaches clk_core takes
    // that set (5.4), and none has started while no port holds a whole event.
    function void status_seen(bit [31:0] status, real t_req, real t_ack);
      int confirmed = -1;
      if (status[1]) return;
      foreach (sets[i]) begin
        if (sets[i].t_high >= t_req) continue;
        if (sets[i].t_confirmed > t_ack) sets[i].t_confirmed = t_ack;
        confirmed = set_base + i;
      end
      if (confirmed < 0 || !records_unstarted()) return;
      foreach (records[i]) if (records[i].set_floor < confirmed) records[i].set_floor = confirmed;
    endfunction

    // With every port disabled a record is built without data, so it counts
    // as started
    function bit records_unstarted();
      for (int k = 0; k < PORTS; k++) if (live.events[k].size() > 0) return 0;
      for (int index = (set_chosen > set_base) ? set_chosen : set_base; index <= newest_set(); index++)
        if (set_at(index).enable == 8'h00) return 0;
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // Register reads
    // --------------------------------------------------------------------------

    // An entry can be seen during a read unless a later entry certainly
    // replaced it before the request rose
    function void visible_values(bit [4:0] address, real t_req, real t_ack, ref bit [31:0] allowed[$],
                                 output int first_set);
      first_set = newest_set() + 1;
      foreach (register_log[address][i]) begin
        register_entry entry = register_log[address][i];
        bit            hidden = 0;
        if (entry.t_low > t_ack) continue;
        foreach (register_log[address][j])
          if (register_log[address][j].t_low > entry.t_high && register_log[address][j].t_high < t_req) hidden = 1;
        if (hidden) continue;
        allowed.push_back(entry.value);
        if (entry.alt_valid) allowed.push_back(entry.alt);
        if (entry.first_set < first_set) first_set = entry.first_set;
      end
    endfunction

    // A read after every write has landed settles an open outcome
    function void settle(bit [4:0] address, bit [31:0] seen, real t_req, int first_set);
      register_entry entry;
      foreach (register_log[address][i]) if (register_log[address][i].t_high >= t_req) return;
      entry           = new();
      entry.value     = seen;
      entry.alt_valid = 0;
      entry.alt       = 0;
      entry.t_low     = t_req;
      entry.t_high    = t_req;
      entry.first_set = first_set;
      register_log[address].delete();
      register_log[address].push_back(entry);
      if (!shadowed(address)) return;
      foreach (sets[i]) begin
        if (set_base + i < first_set) continue;
        if (address == REG_PORT_ENABLE) sets[i].enable = seen[7:0];
        else sets[i].offset[address - REG_PORT_OFFSET] = seen[20:0];
      end
    endfunction

    function bit check_counter(int index, bit [31:0] seen, bit quiet, output string expected);
      int low  = quiet ? live.count_low[index] : 0;
      int high = live.count_high[index];
      bit ok   = seen[31:16] == 0 && int'(seen[15:0]) >= low && int'(seen[15:0]) <= high;
      expected = (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
      if (ok && quiet) begin
        live.count_low[index]  = seen[15:0];
        live.count_high[index] = seen[15:0];
      end
      return ok;
    endfunction

    // STATUS bits 1:0 are judged by the caller, which knows the state
    function bit check_read(bit [4:0] address, bit [31:0] seen, real t_req, real t_ack, bit quiet,
                            output string expected);
      bit [31:0] allowed[$];
      int        first_set;
      bit        ok = 0;
      expected = "";
      if (address == REG_IDENT || address == 5'h06 || address == 5'h07) begin
        expected = $sformatf("0x%08h", reset_value(address));
        return seen == reset_value(address);
      end
      if (address == REG_STATUS) begin
        expected = "bits 31:2 clear";
        return seen[31:2] == 0;
      end
      if (is_counter(address)) return check_counter(address - REG_DROP_COUNT, seen, quiet, expected);
      visible_values(address, t_req, t_ack, allowed, first_set);
      foreach (allowed[i]) begin
        if (allowed[i] == seen) ok = 1;
        if (i > 0) expected = {expected, " or "};
        expected = {expected, $sformatf("0x%08h", allowed[i])};
      end
      if (ok) settle(address, seen, t_req, first_set);
      return ok;
    endfunction

    // --------------------------------------------------------------------------
    // Flags, tags, time order and CRC
    // --------------------------------------------------------------------------

    static function int combine(int a, int b);
      if (a == FLAG_SET || b == FLAG_SET) return FLAG_SET;
      if (a == FLAG_EITHER || b == FLAG_EITHER) return FLAG_EITHER;
      return FLAG_CLEAR;
    endfunction

    static function bit tag_older(bit [7:0] stored, bit [7:0] record);
      bit [7:0] distance = record - stored;
      return distance >= 1 && distance <= 128;
    endfunction

    static function bit tag_newer(bit [7:0] stored, bit [7:0] record);
      bit [7:0] distance = stored - record;
      return distance >= 1 && distance <= 127;
    endfunction

    static function bit time_precedes(bit [20:0] a, bit [20:0] b);
      bit [20:0] distance = b - a;
      return a != b && distance < 21'h10_0000;
    endfunction

    static function bit [15:0] crc16(bit [15:0] crc, bit [31:0] data, int bits);
      for (int i = bits - 1; i >= 0; i--) begin
        bit feedback = crc[15] ^ data[i];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
      return crc;
    endfunction

    static function bit [15:0] crc_check_value();
      string     text = "123456789";
      bit [15:0] crc  = 16'hFFFF;
      for (int i = 0; i < text.len(); i++) crc = crc16(crc, {24'h0, text[i]}, 8);
      return crc;
    endfunction

    static function bit [31:0] header_word(bit [15:0] event_id, bit [11:0] bunch_id);
      return {2'b01, 2'b00, bunch_id, event_id};
    endfunction

    // --------------------------------------------------------------------------
    // Reset windows
    // --------------------------------------------------------------------------

    // A word sampled in the first clk_bc cycle after a release is treated as
    // during reset, one in cycles 2 to 4 either way, later ones are taken.
    // The clk_bc side sees rst_core_n fall within 3 cycles.
    function int core_outcomes(real t);
      if (reset_active[RESET_CORE])
        return (t <= reset_fall[RESET_CORE] + 3.0 * bc_period_ns) ? (OUTCOME_NONE | OUTCOME_DROPPED) : OUTCOME_DROPPED;
      if (t <= reset_rise[RESET_CORE] + bc_period_ns) return OUTCOME_DROPPED;
      if (t <= reset_rise[RESET_CORE] + 4.0 * bc_period_ns) return OUTCOME_DROPPED | OUTCOME_TAKEN;
      return OUTCOME_TAKEN;
    endfunction

    function int capture_outcomes(real t);
      if (reset_active[RESET_BC] || t <= reset_rise[RESET_BC] + bc_period_ns) return OUTCOME_NONE;
      if (t <= reset_rise[RESET_BC] + 4.0 * bc_period_ns) return OUTCOME_NONE | core_outcomes(t);
      return core_outcomes(t);
    endfunction

    function void reset_assert(int kind, real t);
      reset_active[kind] = 1;
      reset_fall[kind]   = t;
      if ((kind == RESET_CORE || kind == RESET_BC) && !hit_path_in_reset) begin
        hit_path_in_reset = 1;
        stale             = live.copy();
        stale_records     = records;
        records.delete();
        epoch++;
        for (int k = 0; k < PORTS; k++) begin
          live.events[k].delete();
          open_event[k]    = new(epoch);
          occupancy[k]     = 0;
          lost_pending[k]  = (lost_pending[k] == FLAG_CLEAR) ? FLAG_CLEAR : FLAG_EITHER;
          crossing_used[k] = 0;
          held_valid[k]    = 0;
          held_lost[k]     = FLAG_CLEAR;
        end
        frozen_events.delete();
        trigger_carry = FLAG_CLEAR;
        lazy_carry    = FLAG_CLEAR;
      end
      if (kind == RESET_CORE) live.clear(COUNT_MISSING, COUNT_OVERFLOW);
      if (kind == RESET_BC) begin
        live.clear(0, COUNTERS - 1);
        link_data_left = 0;
        reset_registers(t);
      end
    endfunction

    function void reset_release(int kind, real t);
      reset_active[kind] = 0;
      reset_rise[kind]   = t;
      if (hit_path_in_reset && !reset_active[RESET_CORE] && !reset_active[RESET_BC]) begin
        hit_path_in_reset = 0;
        epoch_floor       = newest_set();
      end
    endfunction

    // --------------------------------------------------------------------------
    // TDC capture
    // --------------------------------------------------------------------------

    function void tdc_word(int port, bit [31:0] word, real t);
      int outcomes = capture_outcomes(t);
      bit marker   = word[31];
      bit dropped  = (outcomes & OUTCOME_DROPPED) != 0;
      if (outcomes == OUTCOME_NONE) return;

      // Dropped for certain, or dropped or discarded
      if ((outcomes & OUTCOME_TAKEN) == 0) begin
        bit sure = outcomes == OUTCOME_DROPPED;
        live.count(COUNT_DROP + port, marker ? 0 : int'(sure), 1);
        if (marker) lost_pending[port] = (lost_pending[port] == FLAG_CLEAR) ? FLAG_CLEAR : FLAG_EITHER;
        else lost_pending[port] = combine(lost_pending[port], sure ? FLAG_SET : FLAG_EITHER);
        return;
      end

      // Taken, or treated as during reset
      if (outcomes != OUTCOME_TAKEN) begin
        if (marker) problem($sformatf("end-of-event word on port %0d inside a reset window at %0.1f ns", port, t));
        if (dropped) begin
          live.count(COUNT_DROP + port, 0, 1);
          lost_pending[port] = combine(lost_pending[port], FLAG_EITHER);
        end
        open_event[port].uncertain = 1;
      end
      crossing_input(port, word, t);
    endfunction

    // With clk_core stopped the crossing buffer fills, and an end-of-event
    // word is held until clk_core runs again
    function void crossing_input(int port, bit [31:0] word, real t);
      if (!crossing_frozen) begin
        buffer_input(port, word, t, lost_pending[port], 1);
        return;
      end
      if (!word[31]) begin
        if (held_valid[port] || crossing_used[port] >= CROSSING_ENTRIES) begin
          live.count(COUNT_DROP + port, 1, 1);
          lost_pending[port] = FLAG_SET;
        end
        else begin
          crossing_used[port]++;
          buffer_input(port, word, NEVER, lost_pending[port], 1);
        end
        return;
      end
      if (held_valid[port]) begin
        live.count(COUNT_DROP + port, 0, 1);
        lost_pending[port] = FLAG_CLEAR;
      end
      else if (crossing_used[port] >= CROSSING_ENTRIES) begin
        held_valid[port]   = 1;
        held_tag[port]     = word[7:0];
        held_lost[port]    = lost_pending[port];
        lost_pending[port] = FLAG_CLEAR;
      end
      else begin
        crossing_used[port]++;
        buffer_input(port, word, NEVER, lost_pending[port], 1);
      end
    endfunction

    function void core_clock_stop(real t);
      crossing_frozen = 1;
      for (int k = 0; k < PORTS; k++) begin
        crossing_used[k] = 0;
        held_valid[k]    = 0;
        held_lost[k]     = FLAG_CLEAR;
      end
    endfunction

    function void core_clock_start(real t);
      crossing_frozen = 0;
      foreach (frozen_events[i]) frozen_events[i].t_arrival = t;
      frozen_events.delete();
      for (int k = 0; k < PORTS; k++) begin
        if (held_valid[k]) buffer_input(k, {1'b1, 23'h0, held_tag[k]}, t, held_lost[k], 0);
        held_valid[k] = 0;
      end
    endfunction

    // Drops after a held end-of-event word belong to the next one, so the
    // held word brings its own flag and leaves the pending one alone
    function void buffer_input(int port, bit [31:0] word, real t_arrival, int lost, bit clear_pending);
      int free = INPUT_WORDS - occupancy[port];
      if (!word[31]) begin
        if (free < 2) begin
          if (records.size() > 0)
            problem($sformatf("input buffer %0d overflows while records wait, so its level is not known", port));
          live.count(COUNT_OVERFLOW, 1, 1);
          lost_pending[port] = FLAG_SET;
          return;
        end
        open_event[port].hits.push_back(word[26:0]);
        occupancy[port]++;
        return;
      end
      if (clear_pending) lost_pending[port] = FLAG_CLEAR;
      if (free < 1) begin
        problem($sformatf("end-of-event word into the full input buffer %0d", port));
        return;
      end
      occupancy[port]++;
      open_event[port].tag       = word[7:0];
      open_event[port].lost      = lost;
      open_event[port].words     = open_event[port].hits.size() + 1;
      open_event[port].epoch     = epoch;
      open_event[port].t_arrival = t_arrival;
      if (t_arrival >= NEVER) frozen_events.push_back(open_event[port]);
      live.events[port].push_back(open_event[port]);
      open_event[port] = new(epoch);
    endfunction

    // --------------------------------------------------------------------------
    // Link words
    // --------------------------------------------------------------------------

    function void link_word(bit [31:0] word, real t);
      bit ignored = reset_active[RESET_BC] || t <= reset_rise[RESET_BC] + bc_period_ns;
      bit maybe   = !ignored && t <= reset_rise[RESET_BC] + 4.0 * bc_period_ns;
      if (ignored) return;
      if (link_data_left > 0) begin
        link_data_left--;
        if (link_address < REGISTERS) link_write(link_address[4:0], word, t, maybe || link_uncertain);
        link_address++;
        return;
      end
      link_uncertain = maybe;
      case (word[31:28])
        4'h1: begin
          if (maybe) problem($sformatf("register write command inside a reset window at %0.1f ns", t));
          link_data_left = 1;
          link_address   = {1'b0, word[4:0]};
        end
        4'h2: begin
          if (maybe) problem($sformatf("register burst command inside a reset window at %0.1f ns", t));
          link_data_left = int'(word[12:8]) + 1;
          link_address   = {1'b0, word[4:0]};
        end
        4'h3: trigger_accept(word, t, capture_outcomes(t));
        default: ;
      endcase
    endfunction

    function void trigger_accept(bit [31:0] word, real t, int outcomes);
      trigger_record record;
      int            others;
      if (outcomes == OUTCOME_NONE) return;
      if ((outcomes & OUTCOME_TAKEN) == 0) begin
        bit sure = outcomes == OUTCOME_DROPPED;
        live.count(COUNT_TRIGGER_LOST, int'(sure), 1);
        trigger_carry = combine(trigger_carry, sure ? FLAG_SET : FLAG_EITHER);
        return;
      end

      // A full trigger buffer is possible once 16 records wait
      others = outcomes & ~OUTCOME_TAKEN;
      if (records.size() >= TRIGGER_ENTRIES) others = others | OUTCOME_DROPPED;
      record              = new();
      record.event_id     = word[15:0];
      record.bunch_id     = word[27:16];
      record.t_accept     = t;
      record.epoch        = epoch;
      record.maybe_lost   = others != 0;
      record.loss_counted = (others == OUTCOME_DROPPED) ? FLAG_SET : (others == OUTCOME_NONE) ? FLAG_CLEAR : FLAG_EITHER;
      record.trigger_lost = trigger_carry;
      record.set_floor      = confirmed_set(t);
      record.timeout_cycles = value(REG_EVENT_TIMEOUT) & 32'hFFFF;
      trigger_carry         = FLAG_CLEAR;
      records.push_back(record);
    endfunction

    // --------------------------------------------------------------------------
    // Packets
    // --------------------------------------------------------------------------

    // A port without a whole event waits, and times out only once another
    // enabled port has decided. Its timer cannot fire before the lower bound
    // below, and a port whose event arrived between that bound and the
    // header is open; late_choice picks the outcome of each open port.
    function packet build(trigger_record record, config_set set, model_state state, real t_obs,
                          int late_choice, output int open_ports);
      packet     p = new();
      port_event decide[PORTS];
      bit [31:0] port_hits[PORTS][$];
      int        head[PORTS];
      bit [7:0]  tag            = record.event_id[7:0];
      int        timeout_cycles = record.timeout_cycles;
      real       timeout_ns     = timeout_cycles * core_period_ns;
      int        lost           = FLAG_CLEAR;
      bit        missing        = 0;
      bit        truncated      = 0;
      int        kept           = 0;
      int        choice         = 0;
      bit [15:0] crc            = 16'hFFFF;
      bit [31:0] trailer;
      open_ports = 0;

      // Stale, disabled and older events
      for (int k = 0; k < PORTS; k++) begin
        decide[k] = null;
        head[k]   = 0;
        while (state.events[k].size() > 0 && state.events[k][0].epoch < record.epoch)
          void'(state.events[k].pop_front());
        if (!set.enable[k]) begin
          while (state.events[k].size() > 0 && state.events[k][0].t_arrival <= t_obs &&
                 !tag_newer(state.events[k][0].tag, tag)) begin
            if (state.events[k][0].t_arrival > record.t_accept) state.count(COUNT_UNMATCHED, 0, 1);
            pop_event(state, k);
          end
          continue;
        end
        while (state.events[k].size() > 0 && state.events[k][0].t_arrival <= t_obs &&
               tag_older(state.events[k][0].tag, tag)) begin
          state.count(COUNT_UNMATCHED, 1, 1);
          pop_event(state, k);
        end
        if (state.events[k].size() > 0 && state.events[k][0].t_arrival <= t_obs) decide[k] = state.events[k][0];
      end

      // Decisions of the enabled ports
      for (int k = 0; k < PORTS; k++) begin
        port_event ev = decide[k];
        real       others = NEVER;
        real       fire;
        bit        can_time_out;
        bit        late;
        if (!set.enable[k]) continue;
        for (int j = 0; j < PORTS; j++)
          if (j != k && set.enable[j] && decide[j] != null && decide[j].t_arrival < others) others = decide[j].t_arrival;
        can_time_out = timeout_cycles != 0 && others < NEVER;
        fire         = ((others > record.t_accept) ? others : record.t_accept) + timeout_ns;
        if (ev == null) begin
          if (!can_time_out) begin
            p.note    = {p.note, $sformatf(" port %0d has no event and nothing can close it;", k)};
            p.invalid = 1;
            continue;
          end
          if (t_obs < fire) begin
            p.note    = {p.note, $sformatf(" port %0d would time out before %0d cycles;", k, timeout_cycles)};
            p.invalid = 1;
          end
          late = 1;
        end
        else if (!can_time_out || ev.t_arrival + ARRIVAL_MARGIN_NS <= fire || t_obs < fire) late = 0;
        else begin
          late = late_choice[choice];
          choice++;
          open_ports |= 1 << k;
        end
        if (late) begin
          missing = 1;
          state.count(COUNT_TIMEOUT, 1, 1);
        end
        else if (ev.tag == tag) begin
          if (ev.uncertain)
            problem($sformatf("a hit of port %0d that may have been dropped is merged into event 0x%04h", k, record.event_id));
          foreach (ev.hits[i]) begin
            bit [20:0] shifted = ev.hits[i][20:0] + set.offset[k];
            port_hits[k].push_back({2'b00, k[2:0], ev.hits[i][26:21], shifted});
          end
          lost = combine(lost, ev.lost);
          pop_event(state, k);
        end
        else begin
          missing = 1;
          state.count(COUNT_MISSING, 1, 1);
        end
      end

      // Time-ordered merge, ties in the order 0, 4, 1, 5, 2, 6, 3, 7
      p.words.push_back(header_word(record.event_id, record.bunch_id));
      crc = crc16(crc, p.words[0], 32);
      forever begin
        int best = -1;
        for (int i = 0; i < PORTS; i++) begin
          int k = (i % 2) * 4 + i / 2;
          if (head[k] >= port_hits[k].size()) continue;
          if (best < 0 || time_precedes(port_hits[k][head[k]][20:0], port_hits[best][head[best]][20:0])) best = k;
        end
        if (best < 0) break;
        if (kept < EVENT_HITS) begin
          p.words.push_back(port_hits[best][head[best]]);
          crc = crc16(crc, port_hits[best][head[best]], 32);
          kept++;
        end
        else truncated = 1;
        head[best]++;
      end
      if (truncated) state.count(COUNT_TRUNCATED, 1, 1);

      // Trailer
      trailer = {2'b10, lost == FLAG_SET, missing, truncated, record.trigger_lost == FLAG_SET, kept[9:0], crc};
      p.words.push_back(trailer);
      if (lost == FLAG_EITHER) p.trailer_care[29] = 0;
      if (record.trigger_lost == FLAG_EITHER) p.trailer_care[26] = 0;
      return p;
    endfunction

    function void pop_event(model_state state, int port);
      port_event ev = state.events[port].pop_front();
      if (ev.epoch == epoch) state.consumed[port] += ev.words;
    endfunction

    function void commit(model_state state, int set_index);
      for (int k = 0; k < PORTS; k++) begin
        occupancy[k] -= state.consumed[k];
        if (occupancy[k] < 0) occupancy[k] = 0;
        state.consumed[k] = 0;
      end
      live       = state;
      set_chosen = set_index;
      void'(records.pop_front());
      lazy_carry = FLAG_CLEAR;
      prune_sets();
    endfunction

    // Every candidate set and every outcome of the open ports is tried; with
    // no observed packet the first candidate is taken
    function int evaluate(packet observed, real t_obs, bit prefix, output packet expected);
      trigger_record record = records[0];
      int            low    = record.set_floor;
      int            high   = written_set(t_obs);
      packet         first  = null;
      model_state    first_state;
      int            first_index;
      if (low < set_chosen) low = set_chosen;
      if (low < set_base) low = set_base;
      if (high < low) high = low;
      record.trigger_lost = combine(record.trigger_lost, lazy_carry);
      for (int index = low; index <= high; index++) begin
        int open_ports;
        int open_count = 0;
        for (int choice = 0; choice < (1 << open_count) || choice == 0; choice++) begin
          model_state trial     = live.copy();
          packet      candidate = build(record, set_at(index), trial, t_obs, choice, open_ports);
          if (choice == 0) open_count = $countones(open_ports);
          if (first == null) begin
            first       = candidate;
            first_state = trial;
            first_index = index;
          end
          if (observed != null && candidate.agrees(observed, prefix)) begin
            expected = candidate;
            commit(trial, index);
            packets_checked++;
            return RESULT_MATCH;
          end
          if (open_count > 4) begin
            problem($sformatf("%0d ports undecided on event 0x%04h", open_count, record.event_id));
            break;
          end
        end
      end
      expected = first;
      expected.note = {expected.note, " sets tried:"};
      for (int index = low; index <= high; index++)
        expected.note = {expected.note, $sformatf(" %0d enable %02h", index, set_at(index).enable)};
      expected.note = {expected.note, ";"};
      commit(first_state, first_index);
      if (observed == null) return RESULT_MATCH;
      packets_checked++;
      return RESULT_MISMATCH;
    endfunction

    // A record that may have been lost is taken as lost once a later header
    // is seen
    function void resolve_lost();
      trigger_record record = records.pop_front();
      int            high   = (record.loss_counted == FLAG_CLEAR) ? 0 : 1;
      int            low    = (record.loss_counted == FLAG_SET) ? 1 : 0;
      live.count(COUNT_TRIGGER_LOST, low, high);
      lazy_carry = combine(lazy_carry, combine(record.trigger_lost,
                     (record.loss_counted == FLAG_SET) ? FLAG_SET : (record.loss_counted == FLAG_EITHER) ? FLAG_EITHER : FLAG_CLEAR));
      accepts_lost++;
    endfunction

    function bit has_record(bit [15:0] event_id);
      foreach (records[i]) if (records[i].event_id == event_id) return 1;
      return 0;
    endfunction

    // Packets cut by rst_tx_n or later discarded may be skipped
    function int next_packet(packet observed, real t_obs, bit may_skip, bit prefix, output packet expected);
      bit [15:0] observed_id = observed.words[0][15:0];
      expected = null;
      forever begin
        if (records.size() == 0) return RESULT_UNEXPECTED;
        if (records[0].event_id == observed_id) break;
        if (!has_record(observed_id)) break;
        if (records[0].maybe_lost) begin
          resolve_lost();
          continue;
        end
        if (!may_skip) break;
        void'(evaluate(null, t_obs, 0, expected));
        packets_skipped++;
      end
      return evaluate(observed, t_obs, prefix, expected);
    endfunction

    // Words that leave after the hit path was reset belong to the records
    // of the previous epoch
    function int stale_packet(packet observed, real t_obs, bit prefix, output packet expected);
      model_state    saved_live    = live;
      trigger_record saved_records[$] = records;
      int            saved_chosen  = set_chosen;
      int            saved_carry   = lazy_carry;
      int            saved_occupancy[PORTS] = occupancy;
      int            result;
      expected = null;
      if (stale_records.size() == 0) return RESULT_UNEXPECTED;
      live    = stale;
      records = stale_records;
      result  = next_packet(observed, t_obs, 0, prefix, expected);
      stale         = live;
      stale_records = records;
      live          = saved_live;
      records       = saved_records;
      set_chosen    = saved_chosen;
      lazy_carry    = saved_carry;
      occupancy     = saved_occupancy;
      return result;
    endfunction

    function bit stale_header(bit [15:0] event_id);
      foreach (stale_records[i]) if (stale_records[i].event_id == event_id) return 1;
      return 0;
    endfunction

    // --------------------------------------------------------------------------
    // Queries
    // --------------------------------------------------------------------------

    function int records_waiting();
      return records.size();
    endfunction

    function int records_due();
      int count = 0;
      foreach (records[i]) if (!records[i].maybe_lost) count++;
      return count;
    endfunction

    // At the end of a quiet period a record that never left was lost
    function void settle_lost();
      trigger_record kept[$];
      while (records.size() > 0) begin
        if (records[0].maybe_lost) resolve_lost();
        else kept.push_back(records.pop_front());
      end
      records = kept;
    endfunction

    // Busy expected in a quiet state, with no transfer in flight
    function int quiet_busy();
      int trigger_threshold = value(REG_TRIGGER_THRESHOLD) & 32'h1F;
      if (reset_active[RESET_BC] || reset_active[RESET_CORE]) return FLAG_SET;
      if (records.size() > 0) return FLAG_EITHER;
      return (trigger_threshold == 0) ? FLAG_SET : FLAG_CLEAR;
    endfunction

    function int counter_high(int index);
      return live.count_high[index];
    endfunction

  endclass

endpackage
