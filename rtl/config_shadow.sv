// ==============================================================================
// config_shadow.sv  Configuration copy in clk_core and status return
// ==============================================================================

module config_shadow (
  input  logic         clk_bc,
  input  logic         bc_rst_n,
  input  logic [7:0]   port_enable,
  input  logic [167:0] port_offset,
  input  logic [15:0]  event_timeout,
  input  logic [8:0]   buffer_threshold,
  input  logic         shadow_changed,
  output logic         transfer_pending,
  output logic [79:0]  status_copy,

  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic [7:0]   cfg_port_enable,
  output logic [167:0] cfg_port_offset,
  output logic [15:0]  cfg_event_timeout,
  output logic [8:0]   cfg_buffer_threshold,
  output logic         cfg_update,
  output logic         cfg_loaded,
  input  logic         cfg_accept,
  input  logic [79:0]  core_status
);

  localparam int SNAPSHOT_WIDTH = 8 + 168 + 16 + 9;

  logic [SNAPSHOT_WIDTH-1:0] held_snapshot;
  logic                      pending;
  logic                      request_toggle;
  logic                      acknowledge_synchronized;
  logic                      in_flight;
  logic                      transfer_start;

  logic                      request_synchronized;
  logic                      acknowledge_toggle;
  logic                      arrival;
  logic                      take;
  logic                      apply;
  logic                      park;
  logic                      parking;
  logic [1:0]                park_count;
  logic                      waiting_synchronized;
  logic                      apply_waiting;
  logic                      waiting_valid;
  logic [7:0]                waiting_port_enable;
  logic [167:0]              waiting_port_offset;

  logic [79:0]               held_status;
  logic                      status_toggle;
  logic                      status_acknowledge_synchronized;
  logic                      status_toggle_synchronized;
  logic                      status_acknowledge;

  // ----------------------------------------------------------------------------
  // Configuration transfer, clk_bc side
  // ----------------------------------------------------------------------------

  synchronizer u_acknowledge_sync (
    .clk   (clk_bc),
    .rst_n (bc_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synchronized)
  );

  assign in_flight      = request_toggle ^ acknowledge_synchronized;
  assign transfer_start = pending & !in_flight;

  // pending resets to 1 to force a transfer after every reset of either
  // side. A write during a transfer sets it again for the next one.
  always_ff @(posedge clk_bc or negedge bc_rst_n) begin
    if (!bc_rst_n) begin
      pending        <= 1'b1;
      request_toggle <= 1'b0;
    end else begin
      pending        <= shadow_changed | (pending & !transfer_start);
      request_toggle <= request_toggle ^ transfer_start;
    end
  end

  always_ff @(posedge clk_bc) begin
    if (transfer_start) begin
      held_snapshot <= {port_enable, port_offset, event_timeout, buffer_threshold};
    end
  end

  // A set parked in clk_core keeps STATUS bit 1 high until it is applied
  synchronizer u_waiting_sync (
    .clk   (clk_bc),
    .rst_n (bc_rst_n),
    .d     (waiting_valid),
    .q     (waiting_synchronized)
  );

  assign transfer_pending = pending | in_flight | waiting_synchronized;

  // ----------------------------------------------------------------------------
  // Configuration transfer, clk_core side
  // ----------------------------------------------------------------------------

  synchronizer u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_synchronized)
  );

  // Timeout and threshold are taken as soon as a transfer arrives. The
  // enables and offsets wait while an earlier set is being applied, so that
  // a port stuck on an old record can still be released by a new timeout.
  // A set that is parked is acknowledged 4 cycles after waiting_valid rises,
  // more than two clk_bc periods, so that clk_bc sees the waiting flag no
  // later than the acknowledge and STATUS bit 1 never reads 0 in between.
  assign arrival       = request_synchronized ^ acknowledge_toggle;
  assign take          = arrival & !parking;
  assign apply_waiting = waiting_valid & cfg_accept;
  assign apply         = take & cfg_accept & !waiting_valid;
  assign park          = take & !apply & !waiting_valid;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle   <= 1'b0;
      cfg_update           <= 1'b0;
      cfg_loaded           <= 1'b0;
      waiting_valid        <= 1'b0;
      parking              <= 1'b0;
      park_count           <= '0;
      cfg_port_enable      <= '0;
      cfg_port_offset      <= '0;
      cfg_event_timeout    <= '0;
      cfg_buffer_threshold <= '0;
    end else begin
      cfg_update <= apply | apply_waiting;

      if (take) begin
        cfg_event_timeout    <= held_snapshot[24:9];
        cfg_buffer_threshold <= held_snapshot[8:0];
      end

      if ((take & !park) | (parking & (park_count == 2'd3))) begin
        acknowledge_toggle <= request_synchronized;
      end

      if (park) begin
        parking    <= 1'b1;
        park_count <= '0;
      end else if (parking) begin
        parking    <= (park_count != 2'd3);
        park_count <= park_count + 2'd1;
      end

      if (apply) begin
        cfg_loaded      <= 1'b1;
        cfg_port_enable <= held_snapshot[200:193];
        cfg_port_offset <= held_snapshot[192:25];
      end else if (apply_waiting) begin
        cfg_loaded      <= 1'b1;
        cfg_port_enable <= waiting_port_enable;
        cfg_port_offset <= waiting_port_offset;
      end

      if (take & !apply) begin
        waiting_valid <= 1'b1;
      end else if (apply_waiting) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  // A newer arrival replaces a set that is still waiting
  always_ff @(posedge clk_core) begin
    if (take & !apply) begin
      waiting_port_enable <= held_snapshot[200:193];
      waiting_port_offset <= held_snapshot[192:25];
    end
  end

  // ----------------------------------------------------------------------------
  // Status return, clk_core side
  // ----------------------------------------------------------------------------

  synchronizer u_status_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synchronized)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_toggle == status_acknowledge_synchronized) begin
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (status_toggle == status_acknowledge_synchronized) begin
      held_status <= core_status;
    end
  end

  // ----------------------------------------------------------------------------
  // Status return, clk_bc side
  // ----------------------------------------------------------------------------

  synchronizer u_status_sync (
    .clk   (clk_bc),
    .rst_n (bc_rst_n),
    .d     (status_toggle),
    .q     (status_toggle_synchronized)
  );

  always_ff @(posedge clk_bc or negedge bc_rst_n) begin
    if (!bc_rst_n) begin
      status_acknowledge <= 1'b0;
      status_copy        <= '0;
    end else if (status_toggle_synchronized != status_acknowledge) begin
      status_acknowledge <= status_toggle_synchronized;
      status_copy        <= held_status;
    end
  end

endmodule
