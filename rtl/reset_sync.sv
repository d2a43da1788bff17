// ==============================================================================
// reset_sync.sv  Reset synchronizer for one domain
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Foreign resets enter through first_stage and are asserted and released
  // on this clock. The domain's own pin clears both stages at once.
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= other_rst_n;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage | test_mode;

endmodule
