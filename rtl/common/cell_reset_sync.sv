// Reset synchronizer

module cell_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Hold the reset released in test mode
  // The pin then reaches only the two stages, and a scan pattern cannot reset
  // the domain while it shifts or captures.
  assign reset_out_n = sync_stage2 | test_mode;

endmodule
