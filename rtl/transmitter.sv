// ==============================================================================
// transmitter.sv  Serializer port with suspend and orbit words
// ==============================================================================

module transmitter (
  input  logic        clk,
  input  logic        rst_n,

  output logic        fifo_read,
  input  logic [31:0] fifo_data,
  input  logic        fifo_empty,

  input  logic        tx_suspend,
  input  logic        orbit_toggle,
  input  logic [23:0] orbit_number,
  input  logic        orbit_running,
  output logic [31:0] tx_data,
  output logic        tx_valid
);

  localparam logic [1:0] TYPE_ORBIT = 2'b11;

  logic        suspend_register;
  logic        read_decision;
  logic        word_valid;
  logic [31:0] word_data;

  logic        marker_previous;
  logic        marker_primed;
  logic        counter_running;
  logic        marker_rise;
  logic        orbit_waiting;
  logic [23:0] orbit_word;
  logic        orbit_take;

  // ----------------------------------------------------------------------------
  // Suspend register and read decision
  // ----------------------------------------------------------------------------

  // The suspend register resets to 1. Nothing is read until tx_suspend has
  // been sampled low after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suspend_register <= 1'b1;
      read_decision    <= 1'b0;
    end else begin
      suspend_register <= tx_suspend;
      read_decision    <= !suspend_register;
    end
  end

  // ----------------------------------------------------------------------------
  // Orbit word
  // ----------------------------------------------------------------------------

  // orbit_toggle, orbit_number and orbit_running come from clk_bc on timed
  // paths. The toggle flips at every restart, so even an orbit of one bunch
  // is seen. The first cycle after reset only takes its value, so that a
  // reset of this domain alone sends no orbit word. orbit_running falls one
  // clk_bc cycle before the bunch counter clears the toggle, so that clear is
  // not taken for a restart and a waiting word keeps its number.
  assign marker_rise = marker_primed & counter_running & (orbit_toggle ^ marker_previous);
  assign orbit_take  = read_decision & orbit_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_previous <= 1'b0;
      marker_primed   <= 1'b0;
      counter_running <= 1'b0;
      orbit_waiting   <= 1'b0;
    end else begin
      marker_previous <= orbit_toggle;
      marker_primed   <= 1'b1;
      counter_running <= orbit_running;
      orbit_waiting   <= marker_rise | (orbit_waiting & !orbit_take);
    end
  end

  always_ff @(posedge clk) begin
    if (marker_rise) begin
      orbit_word <= orbit_number;
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO read and output registers
  // ----------------------------------------------------------------------------

  assign fifo_read = read_decision & !orbit_waiting & !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= orbit_take | fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= orbit_take ? {TYPE_ORBIT, 6'd0, orbit_word} : fifo_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
    end else begin
      tx_valid <= word_valid;
      tx_data  <= word_valid ? word_data : 32'd0;
    end
  end

endmodule
