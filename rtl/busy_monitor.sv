// ==============================================================================
// busy_monitor.sv  Buffer levels against thresholds, busy output
// ==============================================================================

module busy_monitor (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [71:0] levels,
  input  logic [8:0]  cfg_buffer_threshold,
  input  logic        cfg_loaded,
  input  logic        record_waiting,

  input  logic        clk_bc,
  input  logic        bc_rst_n,
  input  logic [4:0]  trigger_level,
  input  logic [4:0]  trigger_threshold,
  output logic        busy
);

  logic [7:0] over_threshold;
  logic       core_busy;
  logic       core_busy_synchronized;

  // ----------------------------------------------------------------------------
  // clk_core decision
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      over_threshold[k] = (levels[9*k +: 9] >= cfg_buffer_threshold);
    end
  end

  // Buffer levels count only while a record waits. Data stored without any
  // record is discarded only when the next record arrives, and must not hold
  // busy high until then.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= !cfg_loaded | (record_waiting & (|over_threshold));
    end
  end

  // ----------------------------------------------------------------------------
  // clk_bc output
  // ----------------------------------------------------------------------------

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_busy_sync (
    .clk   (clk_bc),
    .rst_n (bc_rst_n),
    .d     (core_busy),
    .q     (core_busy_synchronized)
  );

  always_ff @(posedge clk_bc or negedge bc_rst_n) begin
    if (!bc_rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= core_busy_synchronized | (trigger_level >= trigger_threshold);
    end
  end

endmodule
