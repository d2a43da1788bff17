// ==============================================================================
// bunch_counter.sv  Bunch counter, orbit number and orbit marker
// ==============================================================================

module bunch_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] orbit_length,
  output logic        orbit_toggle,
  output logic [23:0] orbit_number
);

  logic [11:0] bunch;
  logic        restart;

  // Restart on reaching or passing the last bunch. A shorter ORBIT_LENGTH
  // written mid-orbit then takes effect without a wrap through 4095.
  assign restart = (bunch >= orbit_length);

  // The clear is synchronous, one edge after rst_n falls. The transmitter
  // ignores toggle changes from the fall of rst_n on, so the clear of the
  // toggle is never taken for a restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bunch        <= '0;
      orbit_number <= '0;
      orbit_toggle <= 1'b0;
    end else begin
      bunch        <= restart ? 12'd0 : bunch + 12'd1;
      if (restart) begin
        orbit_toggle <= !orbit_toggle;
        orbit_number <= orbit_number + 24'd1;
      end
    end
  end

endmodule
