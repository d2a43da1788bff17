// ==============================================================================
// concentrator.sv  Time-of-flight readout concentrator top level
// ==============================================================================

module concentrator #(
  parameter int PORT_FIFO_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_bc,
  input  logic         clk_tx,
  input  logic         clk_cfg,
  // Reset pins also enter the synchronizers of the other domains as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,
  input  logic         rst_bc_n,
  input  logic         rst_tx_n,
  input  logic         rst_cfg_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [255:0] tdc_data,
  input  logic [7:0]   tdc_valid,

  input  logic [31:0]  link_data,
  input  logic         link_valid,

  output logic [31:0]  tx_data,
  output logic         tx_valid,
  input  logic         tx_suspend,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [4:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         busy,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan insertion connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Only the trigger FIFO level is used, for busy.
  /* verilator lint_off PINCONNECTEMPTY */

  // ----------------------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------------------

  // Resets. path_bc_rst_n and output_core_rst_n double as the path_ready
  // and output_ready levels.
  logic         bc_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic         path_bc_rst_n;
  logic         output_core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         path_core_rst_n;
  logic         orbit_rst_n;
  logic         output_tx_rst_n;
  logic         tx_rst_n;
  logic         port_bc_rst_n;
  logic         port_cfg_rst_n;

  // Gated clocks
  logic [7:0]   buffer_clk;
  logic [7:0]   buffer_clock_request;
  logic         merge_clk;
  logic         merge_activity;
  logic         merge_wake;
  logic         merge_enable;
  logic         framer_clk;
  logic         framer_clock_request;

  // Capture and port FIFOs
  logic [7:0]   capture_write;
  logic [255:0] capture_data;
  logic [7:0]   capture_full;
  logic [127:0] drop_counts;
  logic [7:0]   port_fifo_empty;
  logic [7:0]   port_fifo_read;
  logic [255:0] port_fifo_data;

  // Leaf interface
  logic [7:0]   leaf_record_valid;
  logic [63:0]  leaf_record_tag;
  logic [7:0]   leaf_next_valid;
  logic [63:0]  leaf_next_tag;
  logic [7:0]   leaf_enable;
  logic [167:0] leaf_offset;
  logic [7:0]   leaf_timer_run;
  logic         leaf_hold;
  logic [7:0]   leaf_advance;
  logic [7:0]   leaf_start;
  logic [7:0]   leaf_act;
  logic [7:0]   overflow_pulse;
  logic [7:0]   unmatched_pulse;
  logic [7:0]   missing_pulse;
  logic [7:0]   timeout_pulse;
  logic [71:0]  buffer_level;

  // Leaf data path
  logic [7:0]   buffer_valid;
  logic [255:0] buffer_data;
  logic [167:0] buffer_offset;
  logic [7:0]   credit_return;
  logic [7:0]   merge_request;
  logic [7:0]   offset_valid;
  logic [255:0] offset_data;
  logic [7:0]   offset_active;
  logic [7:0]   queue_valid;
  logic [255:0] queue_data;
  logic [7:0]   queue_ready;
  logic [7:0]   queue_active;

  // Merge tree
  logic [3:0]   level_1_valid;
  logic [127:0] level_1_data;
  logic [3:0]   level_1_ready;
  logic [3:0]   level_1_active;
  logic [1:0]   level_2_valid;
  logic [63:0]  level_2_data;
  logic [1:0]   level_2_ready;
  logic [1:0]   level_2_active;
  logic         root_valid;
  logic [31:0]  root_data;
  logic         root_ready;
  logic         root_active;

  // Event records and banks
  logic         trigger_write;
  logic [28:0]  trigger_data;
  logic         trigger_full;
  logic [4:0]   trigger_level;
  logic [15:0]  trigger_lost_count;
  logic         trigger_read;
  logic [28:0]  trigger_record;
  logic         trigger_empty;
  logic         record_valid;
  logic [28:0]  record;
  logic         record_retire;
  logic         merge_stall;
  logic [1:0]   bank_full;
  logic [83:0]  bank_descriptor;
  logic [1:0]   bank_read_enable;
  logic [8:0]   bank_read_address;
  logic [63:0]  bank_read_data;
  logic [1:0]   bank_release;
  logic [15:0]  missing_count;
  logic [15:0]  timeout_count;
  logic [15:0]  unmatched_count;
  logic [15:0]  overflow_count;
  logic [15:0]  truncated_count;

  // Output
  logic         output_full;
  logic         output_write;
  logic [31:0]  output_word;
  logic         output_read;
  logic [31:0]  output_head;
  logic         output_empty;
  logic         orbit_toggle;
  logic [23:0]  orbit_number;

  // Registers and configuration
  logic         link_write;
  logic [4:0]   link_write_address;
  logic [31:0]  link_write_data;
  logic         port_request;
  logic         port_write;
  logic [4:0]   port_address;
  logic [31:0]  port_write_data;
  logic         port_done;
  logic [31:0]  port_read_data;
  logic [7:0]   port_enable;
  logic [15:0]  event_timeout;
  logic [8:0]   buffer_threshold;
  logic [4:0]   trigger_threshold;
  logic [11:0]  orbit_length;
  logic [167:0] port_offset;
  logic         shadow_changed;
  logic         transfer_pending;
  logic [79:0]  status_copy;
  logic [7:0]   cfg_port_enable;
  logic [167:0] cfg_port_offset;
  logic [15:0]  cfg_event_timeout;
  logic [8:0]   cfg_buffer_threshold;
  logic         cfg_update;
  logic         cfg_loaded;
  logic         cfg_accept;

  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  // Each side of a crossing takes every reset pin that clears either side.
  // Foreign pins are ANDed in front of the synchronizer.

  reset_sync u_reset_bc (
    .clk         (clk_bc),
    .own_rst_n   (rst_bc_n),
    .other_rst_n (1'b1),
    .test_mode   (test_mode),
    .rst_n       (bc_rst_n)
  );

  reset_sync u_reset_path_bc (
    .clk         (clk_bc),
    .own_rst_n   (rst_bc_n),
    .other_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (path_bc_rst_n)
  );

  reset_sync u_reset_path_core (
    .clk         (clk_core),
    .own_rst_n   (rst_core_n),
    .other_rst_n (rst_bc_n),
    .test_mode   (test_mode),
    .rst_n       (path_core_rst_n)
  );

  reset_sync u_reset_output_core (
    .clk         (clk_core),
    .own_rst_n   (rst_core_n),
    .other_rst_n (rst_bc_n & rst_tx_n),
    .test_mode   (test_mode),
    .rst_n       (output_core_rst_n)
  );

  reset_sync u_reset_output_tx (
    .clk         (clk_tx),
    .own_rst_n   (rst_tx_n),
    .other_rst_n (rst_bc_n & rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (output_tx_rst_n)
  );

  reset_sync u_reset_tx (
    .clk         (clk_tx),
    .own_rst_n   (rst_tx_n),
    .other_rst_n (1'b1),
    .test_mode   (test_mode),
    .rst_n       (tx_rst_n)
  );

  // The bunch counter feeds clk_tx on timed paths, so its reset is asserted
  // synchronously as well and never clears those registers between edges.
  // It also clears ORBIT_LENGTH, the counter's compare input, so that input
  // too changes only at clk_bc edges while the counter runs. The transmitter
  // takes it on a timed path and ignores the clear of the orbit toggle.
  reset_sync u_reset_orbit (
    .clk         (clk_bc),
    .own_rst_n   (1'b1),
    .other_rst_n (rst_bc_n),
    .test_mode   (test_mode),
    .rst_n       (orbit_rst_n)
  );

  reset_sync u_reset_port_bc (
    .clk         (clk_bc),
    .own_rst_n   (rst_bc_n),
    .other_rst_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_n       (port_bc_rst_n)
  );

  reset_sync u_reset_port_cfg (
    .clk         (clk_cfg),
    .own_rst_n   (rst_cfg_n),
    .other_rst_n (rst_bc_n),
    .test_mode   (test_mode),
    .rst_n       (port_cfg_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Link commands, registers and register port
  // ----------------------------------------------------------------------------

  command_receiver u_command_receiver (
    .clk                (clk_bc),
    .rst_n              (bc_rst_n),
    .link_data          (link_data),
    .link_valid         (link_valid),
    .link_write         (link_write),
    .link_write_address (link_write_address),
    .link_write_data    (link_write_data),
    .trigger_write      (trigger_write),
    .trigger_data       (trigger_data),
    .trigger_full       (trigger_full),
    .path_ready         (path_bc_rst_n),
    .trigger_lost_count (trigger_lost_count)
  );

  config_registers u_config_registers (
    .clk                (clk_bc),
    .rst_n              (bc_rst_n),
    .orbit_rst_n        (orbit_rst_n),
    .link_write         (link_write),
    .link_write_address (link_write_address),
    .link_write_data    (link_write_data),
    .port_request       (port_request),
    .port_write         (port_write),
    .port_address       (port_address),
    .port_write_data    (port_write_data),
    .port_done          (port_done),
    .port_read_data     (port_read_data),
    .drop_counts        (drop_counts),
    .trigger_lost_count (trigger_lost_count),
    .core_status        (status_copy),
    .busy               (busy),
    .transfer_pending   (transfer_pending),
    .port_enable        (port_enable),
    .event_timeout      (event_timeout),
    .buffer_threshold   (buffer_threshold),
    .trigger_threshold  (trigger_threshold),
    .orbit_length       (orbit_length),
    .port_offset        (port_offset),
    .shadow_changed     (shadow_changed)
  );

  register_port u_register_port (
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (port_cfg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_bc          (clk_bc),
    .bc_rst_n        (port_bc_rst_n),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_done       (port_done),
    .port_read_data  (port_read_data)
  );

  config_shadow u_config_shadow (
    .clk_bc               (clk_bc),
    .bc_rst_n             (path_bc_rst_n),
    .port_enable          (port_enable),
    .port_offset          (port_offset),
    .event_timeout        (event_timeout),
    .buffer_threshold     (buffer_threshold),
    .shadow_changed       (shadow_changed),
    .transfer_pending     (transfer_pending),
    .status_copy          (status_copy),
    .clk_core             (clk_core),
    .core_rst_n           (path_core_rst_n),
    .cfg_port_enable      (cfg_port_enable),
    .cfg_port_offset      (cfg_port_offset),
    .cfg_event_timeout    (cfg_event_timeout),
    .cfg_buffer_threshold (cfg_buffer_threshold),
    .cfg_update           (cfg_update),
    .cfg_loaded           (cfg_loaded),
    .cfg_accept           (cfg_accept),
    .core_status          ({overflow_count, truncated_count, unmatched_count, timeout_count, missing_count})
  );

  bunch_counter u_bunch_counter (
    .clk          (clk_bc),
    .rst_n        (orbit_rst_n),
    .orbit_length (orbit_length),
    .orbit_toggle (orbit_toggle),
    .orbit_number (orbit_number)
  );

  busy_monitor u_busy_monitor (
    .clk_core             (clk_core),
    .core_rst_n           (path_core_rst_n),
    .levels               (buffer_level),
    .cfg_buffer_threshold (cfg_buffer_threshold),
    .cfg_loaded           (cfg_loaded),
    .record_waiting       (record_valid | !trigger_empty),
    .clk_bc               (clk_bc),
    .bc_rst_n             (bc_rst_n),
    .trigger_level        (trigger_level),
    .trigger_threshold    (trigger_threshold),
    .busy                 (busy)
  );

  // ----------------------------------------------------------------------------
  // Trigger records and event sequencer
  // ----------------------------------------------------------------------------

  crossing_fifo #(
    .WIDTH (29),
    .DEPTH (16)
  ) u_trigger_fifo (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (trigger_write),
    .wr_data   (trigger_data),
    .wr_full   (trigger_full),
    .wr_level  (trigger_level),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (trigger_read),
    .rd_data   (trigger_record),
    .rd_empty  (trigger_empty)
  );

  event_sequencer u_event_sequencer (
    .clk               (clk_core),
    .rst_n             (path_core_rst_n),
    .rd_enable         (trigger_read),
    .rd_data           (trigger_record),
    .rd_empty          (trigger_empty),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_port_offset   (cfg_port_offset),
    .cfg_update        (cfg_update),
    .cfg_loaded        (cfg_loaded),
    .cfg_accept        (cfg_accept),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .leaf_advance      (leaf_advance),
    .leaf_start        (leaf_start),
    .leaf_act          (leaf_act),
    .merge_stall       (merge_stall),
    .overflow_pulse    (overflow_pulse),
    .unmatched_pulse   (unmatched_pulse),
    .missing_pulse     (missing_pulse),
    .timeout_pulse     (timeout_pulse),
    .missing_count     (missing_count),
    .timeout_count     (timeout_count),
    .unmatched_count   (unmatched_count),
    .overflow_count    (overflow_count),
    .record_valid      (record_valid),
    .record            (record),
    .record_retire     (record_retire)
  );

  // ----------------------------------------------------------------------------
  // Port 0
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_0 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[31:0]),
    .tdc_valid  (tdc_valid[0]),
    .fifo_full  (capture_full[0]),
    .fifo_write (capture_write[0]),
    .fifo_data  (capture_data[31:0]),
    .drop_count (drop_counts[15:0])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_0 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[0]),
    .wr_data   (capture_data[31:0]),
    .wr_full   (capture_full[0]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[0]),
    .rd_data   (port_fifo_data[31:0]),
    .rd_empty  (port_fifo_empty[0])
  );

  clock_gate u_gate_input_buffer_0 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[0]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[0])
  );

  input_buffer #(
    .PORT (0)
  ) u_input_buffer_0 (
    .clk               (buffer_clk[0]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[0]),
    .fifo_empty        (port_fifo_empty[0]),
    .fifo_read         (port_fifo_read[0]),
    .fifo_data         (port_fifo_data[31:0]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[0]),
    .leaf_start        (leaf_start[0]),
    .leaf_act          (leaf_act[0]),
    .out_valid         (buffer_valid[0]),
    .out_data          (buffer_data[31:0]),
    .out_offset        (buffer_offset[20:0]),
    .credit_return     (credit_return[0]),
    .merge_request     (merge_request[0]),
    .level             (buffer_level[8:0]),
    .overflow_pulse    (overflow_pulse[0]),
    .unmatched_pulse   (unmatched_pulse[0]),
    .missing_pulse     (missing_pulse[0]),
    .timeout_pulse     (timeout_pulse[0])
  );

  time_offset #(
    .PORT (0)
  ) u_time_offset_0 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[0]),
    .in_data   (buffer_data[31:0]),
    .in_offset (buffer_offset[20:0]),
    .out_valid (offset_valid[0]),
    .out_data  (offset_data[31:0]),
    .active    (offset_active[0])
  );

  hit_queue u_hit_queue_0 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[0]),
    .in_data       (offset_data[31:0]),
    .out_valid     (queue_valid[0]),
    .out_data      (queue_data[31:0]),
    .out_ready     (queue_ready[0]),
    .credit_return (credit_return[0]),
    .active        (queue_active[0])
  );

  // ----------------------------------------------------------------------------
  // Port 1
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_1 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[63:32]),
    .tdc_valid  (tdc_valid[1]),
    .fifo_full  (capture_full[1]),
    .fifo_write (capture_write[1]),
    .fifo_data  (capture_data[63:32]),
    .drop_count (drop_counts[31:16])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_1 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[1]),
    .wr_data   (capture_data[63:32]),
    .wr_full   (capture_full[1]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[1]),
    .rd_data   (port_fifo_data[63:32]),
    .rd_empty  (port_fifo_empty[1])
  );

  clock_gate u_gate_input_buffer_1 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[1]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[1])
  );

  input_buffer #(
    .PORT (1)
  ) u_input_buffer_1 (
    .clk               (buffer_clk[1]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[1]),
    .fifo_empty        (port_fifo_empty[1]),
    .fifo_read         (port_fifo_read[1]),
    .fifo_data         (port_fifo_data[63:32]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[1]),
    .leaf_start        (leaf_start[1]),
    .leaf_act          (leaf_act[1]),
    .out_valid         (buffer_valid[1]),
    .out_data          (buffer_data[63:32]),
    .out_offset        (buffer_offset[41:21]),
    .credit_return     (credit_return[1]),
    .merge_request     (merge_request[1]),
    .level             (buffer_level[17:9]),
    .overflow_pulse    (overflow_pulse[1]),
    .unmatched_pulse   (unmatched_pulse[1]),
    .missing_pulse     (missing_pulse[1]),
    .timeout_pulse     (timeout_pulse[1])
  );

  time_offset #(
    .PORT (1)
  ) u_time_offset_1 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[1]),
    .in_data   (buffer_data[63:32]),
    .in_offset (buffer_offset[41:21]),
    .out_valid (offset_valid[1]),
    .out_data  (offset_data[63:32]),
    .active    (offset_active[1])
  );

  hit_queue u_hit_queue_1 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[1]),
    .in_data       (offset_data[63:32]),
    .out_valid     (queue_valid[1]),
    .out_data      (queue_data[63:32]),
    .out_ready     (queue_ready[1]),
    .credit_return (credit_return[1]),
    .active        (queue_active[1])
  );

  // ----------------------------------------------------------------------------
  // Port 2
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_2 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[95:64]),
    .tdc_valid  (tdc_valid[2]),
    .fifo_full  (capture_full[2]),
    .fifo_write (capture_write[2]),
    .fifo_data  (capture_data[95:64]),
    .drop_count (drop_counts[47:32])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_2 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[2]),
    .wr_data   (capture_data[95:64]),
    .wr_full   (capture_full[2]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[2]),
    .rd_data   (port_fifo_data[95:64]),
    .rd_empty  (port_fifo_empty[2])
  );

  clock_gate u_gate_input_buffer_2 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[2]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[2])
  );

  input_buffer #(
    .PORT (2)
  ) u_input_buffer_2 (
    .clk               (buffer_clk[2]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[2]),
    .fifo_empty        (port_fifo_empty[2]),
    .fifo_read         (port_fifo_read[2]),
    .fifo_data         (port_fifo_data[95:64]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[2]),
    .leaf_start        (leaf_start[2]),
    .leaf_act          (leaf_act[2]),
    .out_valid         (buffer_valid[2]),
    .out_data          (buffer_data[95:64]),
    .out_offset        (buffer_offset[62:42]),
    .credit_return     (credit_return[2]),
    .merge_request     (merge_request[2]),
    .level             (buffer_level[26:18]),
    .overflow_pulse    (overflow_pulse[2]),
    .unmatched_pulse   (unmatched_pulse[2]),
    .missing_pulse     (missing_pulse[2]),
    .timeout_pulse     (timeout_pulse[2])
  );

  time_offset #(
    .PORT (2)
  ) u_time_offset_2 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[2]),
    .in_data   (buffer_data[95:64]),
    .in_offset (buffer_offset[62:42]),
    .out_valid (offset_valid[2]),
    .out_data  (offset_data[95:64]),
    .active    (offset_active[2])
  );

  hit_queue u_hit_queue_2 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[2]),
    .in_data       (offset_data[95:64]),
    .out_valid     (queue_valid[2]),
    .out_data      (queue_data[95:64]),
    .out_ready     (queue_ready[2]),
    .credit_return (credit_return[2]),
    .active        (queue_active[2])
  );

  // ----------------------------------------------------------------------------
  // Port 3
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_3 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[127:96]),
    .tdc_valid  (tdc_valid[3]),
    .fifo_full  (capture_full[3]),
    .fifo_write (capture_write[3]),
    .fifo_data  (capture_data[127:96]),
    .drop_count (drop_counts[63:48])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_3 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[3]),
    .wr_data   (capture_data[127:96]),
    .wr_full   (capture_full[3]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[3]),
    .rd_data   (port_fifo_data[127:96]),
    .rd_empty  (port_fifo_empty[3])
  );

  clock_gate u_gate_input_buffer_3 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[3]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[3])
  );

  input_buffer #(
    .PORT (3)
  ) u_input_buffer_3 (
    .clk               (buffer_clk[3]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[3]),
    .fifo_empty        (port_fifo_empty[3]),
    .fifo_read         (port_fifo_read[3]),
    .fifo_data         (port_fifo_data[127:96]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[3]),
    .leaf_start        (leaf_start[3]),
    .leaf_act          (leaf_act[3]),
    .out_valid         (buffer_valid[3]),
    .out_data          (buffer_data[127:96]),
    .out_offset        (buffer_offset[83:63]),
    .credit_return     (credit_return[3]),
    .merge_request     (merge_request[3]),
    .level             (buffer_level[35:27]),
    .overflow_pulse    (overflow_pulse[3]),
    .unmatched_pulse   (unmatched_pulse[3]),
    .missing_pulse     (missing_pulse[3]),
    .timeout_pulse     (timeout_pulse[3])
  );

  time_offset #(
    .PORT (3)
  ) u_time_offset_3 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[3]),
    .in_data   (buffer_data[127:96]),
    .in_offset (buffer_offset[83:63]),
    .out_valid (offset_valid[3]),
    .out_data  (offset_data[127:96]),
    .active    (offset_active[3])
  );

  hit_queue u_hit_queue_3 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[3]),
    .in_data       (offset_data[127:96]),
    .out_valid     (queue_valid[3]),
    .out_data      (queue_data[127:96]),
    .out_ready     (queue_ready[3]),
    .credit_return (credit_return[3]),
    .active        (queue_active[3])
  );

  // ----------------------------------------------------------------------------
  // Port 4
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_4 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[159:128]),
    .tdc_valid  (tdc_valid[4]),
    .fifo_full  (capture_full[4]),
    .fifo_write (capture_write[4]),
    .fifo_data  (capture_data[159:128]),
    .drop_count (drop_counts[79:64])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_4 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[4]),
    .wr_data   (capture_data[159:128]),
    .wr_full   (capture_full[4]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[4]),
    .rd_data   (port_fifo_data[159:128]),
    .rd_empty  (port_fifo_empty[4])
  );

  clock_gate u_gate_input_buffer_4 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[4]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[4])
  );

  input_buffer #(
    .PORT (4)
  ) u_input_buffer_4 (
    .clk               (buffer_clk[4]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[4]),
    .fifo_empty        (port_fifo_empty[4]),
    .fifo_read         (port_fifo_read[4]),
    .fifo_data         (port_fifo_data[159:128]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[4]),
    .leaf_start        (leaf_start[4]),
    .leaf_act          (leaf_act[4]),
    .out_valid         (buffer_valid[4]),
    .out_data          (buffer_data[159:128]),
    .out_offset        (buffer_offset[104:84]),
    .credit_return     (credit_return[4]),
    .merge_request     (merge_request[4]),
    .level             (buffer_level[44:36]),
    .overflow_pulse    (overflow_pulse[4]),
    .unmatched_pulse   (unmatched_pulse[4]),
    .missing_pulse     (missing_pulse[4]),
    .timeout_pulse     (timeout_pulse[4])
  );

  time_offset #(
    .PORT (4)
  ) u_time_offset_4 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[4]),
    .in_data   (buffer_data[159:128]),
    .in_offset (buffer_offset[104:84]),
    .out_valid (offset_valid[4]),
    .out_data  (offset_data[159:128]),
    .active    (offset_active[4])
  );

  hit_queue u_hit_queue_4 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[4]),
    .in_data       (offset_data[159:128]),
    .out_valid     (queue_valid[4]),
    .out_data      (queue_data[159:128]),
    .out_ready     (queue_ready[4]),
    .credit_return (credit_return[4]),
    .active        (queue_active[4])
  );

  // ----------------------------------------------------------------------------
  // Port 5
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_5 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[191:160]),
    .tdc_valid  (tdc_valid[5]),
    .fifo_full  (capture_full[5]),
    .fifo_write (capture_write[5]),
    .fifo_data  (capture_data[191:160]),
    .drop_count (drop_counts[95:80])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_5 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[5]),
    .wr_data   (capture_data[191:160]),
    .wr_full   (capture_full[5]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[5]),
    .rd_data   (port_fifo_data[191:160]),
    .rd_empty  (port_fifo_empty[5])
  );

  clock_gate u_gate_input_buffer_5 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[5]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[5])
  );

  input_buffer #(
    .PORT (5)
  ) u_input_buffer_5 (
    .clk               (buffer_clk[5]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[5]),
    .fifo_empty        (port_fifo_empty[5]),
    .fifo_read         (port_fifo_read[5]),
    .fifo_data         (port_fifo_data[191:160]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[5]),
    .leaf_start        (leaf_start[5]),
    .leaf_act          (leaf_act[5]),
    .out_valid         (buffer_valid[5]),
    .out_data          (buffer_data[191:160]),
    .out_offset        (buffer_offset[125:105]),
    .credit_return     (credit_return[5]),
    .merge_request     (merge_request[5]),
    .level             (buffer_level[53:45]),
    .overflow_pulse    (overflow_pulse[5]),
    .unmatched_pulse   (unmatched_pulse[5]),
    .missing_pulse     (missing_pulse[5]),
    .timeout_pulse     (timeout_pulse[5])
  );

  time_offset #(
    .PORT (5)
  ) u_time_offset_5 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[5]),
    .in_data   (buffer_data[191:160]),
    .in_offset (buffer_offset[125:105]),
    .out_valid (offset_valid[5]),
    .out_data  (offset_data[191:160]),
    .active    (offset_active[5])
  );

  hit_queue u_hit_queue_5 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[5]),
    .in_data       (offset_data[191:160]),
    .out_valid     (queue_valid[5]),
    .out_data      (queue_data[191:160]),
    .out_ready     (queue_ready[5]),
    .credit_return (credit_return[5]),
    .active        (queue_active[5])
  );

  // ----------------------------------------------------------------------------
  // Port 6
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_6 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[223:192]),
    .tdc_valid  (tdc_valid[6]),
    .fifo_full  (capture_full[6]),
    .fifo_write (capture_write[6]),
    .fifo_data  (capture_data[223:192]),
    .drop_count (drop_counts[111:96])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_6 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[6]),
    .wr_data   (capture_data[223:192]),
    .wr_full   (capture_full[6]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[6]),
    .rd_data   (port_fifo_data[223:192]),
    .rd_empty  (port_fifo_empty[6])
  );

  clock_gate u_gate_input_buffer_6 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[6]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[6])
  );

  input_buffer #(
    .PORT (6)
  ) u_input_buffer_6 (
    .clk               (buffer_clk[6]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[6]),
    .fifo_empty        (port_fifo_empty[6]),
    .fifo_read         (port_fifo_read[6]),
    .fifo_data         (port_fifo_data[223:192]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[6]),
    .leaf_start        (leaf_start[6]),
    .leaf_act          (leaf_act[6]),
    .out_valid         (buffer_valid[6]),
    .out_data          (buffer_data[223:192]),
    .out_offset        (buffer_offset[146:126]),
    .credit_return     (credit_return[6]),
    .merge_request     (merge_request[6]),
    .level             (buffer_level[62:54]),
    .overflow_pulse    (overflow_pulse[6]),
    .unmatched_pulse   (unmatched_pulse[6]),
    .missing_pulse     (missing_pulse[6]),
    .timeout_pulse     (timeout_pulse[6])
  );

  time_offset #(
    .PORT (6)
  ) u_time_offset_6 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[6]),
    .in_data   (buffer_data[223:192]),
    .in_offset (buffer_offset[146:126]),
    .out_valid (offset_valid[6]),
    .out_data  (offset_data[223:192]),
    .active    (offset_active[6])
  );

  hit_queue u_hit_queue_6 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[6]),
    .in_data       (offset_data[223:192]),
    .out_valid     (queue_valid[6]),
    .out_data      (queue_data[223:192]),
    .out_ready     (queue_ready[6]),
    .credit_return (credit_return[6]),
    .active        (queue_active[6])
  );

  // ----------------------------------------------------------------------------
  // Port 7
  // ----------------------------------------------------------------------------

  port_capture u_port_capture_7 (
    .clk        (clk_bc),
    .rst_n      (bc_rst_n),
    .path_ready (path_bc_rst_n),
    .tdc_data   (tdc_data[255:224]),
    .tdc_valid  (tdc_valid[7]),
    .fifo_full  (capture_full[7]),
    .fifo_write (capture_write[7]),
    .fifo_data  (capture_data[255:224]),
    .drop_count (drop_counts[127:112])
  );

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_port_fifo_7 (
    .wr_clk    (clk_bc),
    .wr_rst_n  (path_bc_rst_n),
    .wr_enable (capture_write[7]),
    .wr_data   (capture_data[255:224]),
    .wr_full   (capture_full[7]),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (path_core_rst_n),
    .rd_enable (port_fifo_read[7]),
    .rd_data   (port_fifo_data[255:224]),
    .rd_empty  (port_fifo_empty[7])
  );

  clock_gate u_gate_input_buffer_7 (
    .clk         (clk_core),
    .enable      (buffer_clock_request[7]),
    .test_enable (scan_en),
    .gclk        (buffer_clk[7])
  );

  input_buffer #(
    .PORT (7)
  ) u_input_buffer_7 (
    .clk               (buffer_clk[7]),
    .rst_n             (path_core_rst_n),
    .clock_request     (buffer_clock_request[7]),
    .fifo_empty        (port_fifo_empty[7]),
    .fifo_read         (port_fifo_read[7]),
    .fifo_data         (port_fifo_data[255:224]),
    .leaf_record_valid (leaf_record_valid),
    .leaf_record_tag   (leaf_record_tag),
    .leaf_next_valid   (leaf_next_valid),
    .leaf_next_tag     (leaf_next_tag),
    .leaf_enable       (leaf_enable),
    .leaf_offset       (leaf_offset),
    .leaf_timer_run    (leaf_timer_run),
    .leaf_hold         (leaf_hold),
    .event_timeout     (cfg_event_timeout),
    .leaf_advance      (leaf_advance[7]),
    .leaf_start        (leaf_start[7]),
    .leaf_act          (leaf_act[7]),
    .out_valid         (buffer_valid[7]),
    .out_data          (buffer_data[255:224]),
    .out_offset        (buffer_offset[167:147]),
    .credit_return     (credit_return[7]),
    .merge_request     (merge_request[7]),
    .level             (buffer_level[71:63]),
    .overflow_pulse    (overflow_pulse[7]),
    .unmatched_pulse   (unmatched_pulse[7]),
    .missing_pulse     (missing_pulse[7]),
    .timeout_pulse     (timeout_pulse[7])
  );

  time_offset #(
    .PORT (7)
  ) u_time_offset_7 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .in_valid  (buffer_valid[7]),
    .in_data   (buffer_data[255:224]),
    .in_offset (buffer_offset[167:147]),
    .out_valid (offset_valid[7]),
    .out_data  (offset_data[255:224]),
    .active    (offset_active[7])
  );

  hit_queue u_hit_queue_7 (
    .clk           (merge_clk),
    .rst_n         (path_core_rst_n),
    .in_valid      (offset_valid[7]),
    .in_data       (offset_data[255:224]),
    .out_valid     (queue_valid[7]),
    .out_data      (queue_data[255:224]),
    .out_ready     (queue_ready[7]),
    .credit_return (credit_return[7]),
    .active        (queue_active[7])
  );

  // ----------------------------------------------------------------------------
  // Merge tree
  // ----------------------------------------------------------------------------

  // One gated clock serves the offsets, the hit queues and the merge nodes.
  // The enable is a register, because the gate is split into copies across
  // the die whose enable pins see an early clock. Any activity keeps the next
  // edge open. A quiet tree can only be started by a buffer read request or by
  // a bank release that lets the event_buffer take a waiting root word, and
  // both are seen one cycle ahead.
  assign merge_activity = (|offset_active)
                        | (|queue_active)
                        | (|level_1_active)
                        | (|level_2_active)
                        | root_active
                        | (|merge_request);

  assign merge_wake = merge_stall && (|bank_release);

  always_ff @(posedge clk_core or negedge path_core_rst_n) begin
    if (!path_core_rst_n) begin
      merge_enable <= 1'b0;
    end else begin
      merge_enable <= merge_activity || merge_wake;
    end
  end

  // Every merge unit with work must find the gate open. Registers start at
  // random values in simulation, so the check waits for the first reset.
  logic merge_check_armed;

  initial merge_check_armed = 1'b0;

  always @(negedge path_core_rst_n) merge_check_armed <= 1'b1;

  always_ff @(posedge clk_core) begin
    if (merge_check_armed && path_core_rst_n && !scan_en && !merge_enable) begin
      assert (!((|offset_active) || (|queue_active) || (|level_1_active) || (|level_2_active) || root_active));
    end
  end

  clock_gate u_gate_merge (
    .clk         (clk_core),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  // Level 1: node j merges ports j and j + 4

  merge_node u_merge_node_1_0 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (queue_valid[0]),
    .a_data    (queue_data[31:0]),
    .a_ready   (queue_ready[0]),
    .b_valid   (queue_valid[4]),
    .b_data    (queue_data[159:128]),
    .b_ready   (queue_ready[4]),
    .out_valid (level_1_valid[0]),
    .out_data  (level_1_data[31:0]),
    .out_ready (level_1_ready[0]),
    .active    (level_1_active[0])
  );

  merge_node u_merge_node_1_1 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (queue_valid[1]),
    .a_data    (queue_data[63:32]),
    .a_ready   (queue_ready[1]),
    .b_valid   (queue_valid[5]),
    .b_data    (queue_data[191:160]),
    .b_ready   (queue_ready[5]),
    .out_valid (level_1_valid[1]),
    .out_data  (level_1_data[63:32]),
    .out_ready (level_1_ready[1]),
    .active    (level_1_active[1])
  );

  merge_node u_merge_node_1_2 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (queue_valid[2]),
    .a_data    (queue_data[95:64]),
    .a_ready   (queue_ready[2]),
    .b_valid   (queue_valid[6]),
    .b_data    (queue_data[223:192]),
    .b_ready   (queue_ready[6]),
    .out_valid (level_1_valid[2]),
    .out_data  (level_1_data[95:64]),
    .out_ready (level_1_ready[2]),
    .active    (level_1_active[2])
  );

  merge_node u_merge_node_1_3 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (queue_valid[3]),
    .a_data    (queue_data[127:96]),
    .a_ready   (queue_ready[3]),
    .b_valid   (queue_valid[7]),
    .b_data    (queue_data[255:224]),
    .b_ready   (queue_ready[7]),
    .out_valid (level_1_valid[3]),
    .out_data  (level_1_data[127:96]),
    .out_ready (level_1_ready[3]),
    .active    (level_1_active[3])
  );

  // Level 2

  merge_node u_merge_node_2_0 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (level_1_valid[0]),
    .a_data    (level_1_data[31:0]),
    .a_ready   (level_1_ready[0]),
    .b_valid   (level_1_valid[1]),
    .b_data    (level_1_data[63:32]),
    .b_ready   (level_1_ready[1]),
    .out_valid (level_2_valid[0]),
    .out_data  (level_2_data[31:0]),
    .out_ready (level_2_ready[0]),
    .active    (level_2_active[0])
  );

  merge_node u_merge_node_2_1 (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (level_1_valid[2]),
    .a_data    (level_1_data[95:64]),
    .a_ready   (level_1_ready[2]),
    .b_valid   (level_1_valid[3]),
    .b_data    (level_1_data[127:96]),
    .b_ready   (level_1_ready[3]),
    .out_valid (level_2_valid[1]),
    .out_data  (level_2_data[63:32]),
    .out_ready (level_2_ready[1]),
    .active    (level_2_active[1])
  );

  // Root

  merge_node u_merge_root (
    .clk       (merge_clk),
    .rst_n     (path_core_rst_n),
    .a_valid   (level_2_valid[0]),
    .a_data    (level_2_data[31:0]),
    .a_ready   (level_2_ready[0]),
    .b_valid   (level_2_valid[1]),
    .b_data    (level_2_data[63:32]),
    .b_ready   (level_2_ready[1]),
    .out_valid (root_valid),
    .out_data  (root_data),
    .out_ready (root_ready),
    .active    (root_active)
  );

  // ----------------------------------------------------------------------------
  // Event banks and framer
  // ----------------------------------------------------------------------------

  event_buffer u_event_buffer (
    .clk             (clk_core),
    .rst_n           (path_core_rst_n),
    .read_clk        (framer_clk),
    .in_valid        (root_valid),
    .in_data         (root_data),
    .in_ready        (root_ready),
    .merge_stall     (merge_stall),
    .record_valid    (record_valid),
    .record          (record),
    .record_retire   (record_retire),
    .bank_full       (bank_full),
    .bank_descriptor (bank_descriptor),
    .read_enable     (bank_read_enable),
    .read_address    (bank_read_address),
    .read_data       (bank_read_data),
    .bank_release    (bank_release),
    .truncated_count (truncated_count)
  );

  clock_gate u_gate_framer (
    .clk         (clk_core),
    .enable      (framer_clock_request),
    .test_enable (scan_en),
    .gclk        (framer_clk)
  );

  framer u_framer (
    .clk             (framer_clk),
    .rst_n           (path_core_rst_n),
    .clock_request   (framer_clock_request),
    .bank_full       (bank_full),
    .bank_descriptor (bank_descriptor),
    .read_enable     (bank_read_enable),
    .read_address    (bank_read_address),
    .read_data       (bank_read_data),
    .bank_release    (bank_release),
    .output_ready    (output_core_rst_n),
    .wr_full         (output_full),
    .wr_enable       (output_write),
    .wr_data         (output_word)
  );

  // ----------------------------------------------------------------------------
  // Output FIFO and transmitter
  // ----------------------------------------------------------------------------

  crossing_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_output_fifo (
    .wr_clk    (clk_core),
    .wr_rst_n  (output_core_rst_n),
    .wr_enable (output_write),
    .wr_data   (output_word),
    .wr_full   (output_full),
    .wr_level  (),
    .rd_clk    (clk_tx),
    .rd_rst_n  (output_tx_rst_n),
    .rd_enable (output_read),
    .rd_data   (output_head),
    .rd_empty  (output_empty)
  );

  transmitter u_transmitter (
    .clk           (clk_tx),
    .rst_n         (tx_rst_n),
    .fifo_read     (output_read),
    .fifo_data     (output_head),
    .fifo_empty    (output_empty),
    .tx_suspend    (tx_suspend),
    .orbit_toggle  (orbit_toggle),
    .orbit_number  (orbit_number),
    .orbit_running (orbit_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
