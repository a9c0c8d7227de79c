// ----------------------------------------------------------------------------
// glt_reset_sync.sv
// Reset synchronizer with an early reset tap
// ----------------------------------------------------------------------------

module glt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_early
);

  logic stage0;
  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so no flip-flop needs an
  // asynchronous reset and the ready outputs can drop one edge ahead of rst.
  always_ff @(posedge clk) begin
    stage0 <= ~rst_n_in;
    stage1 <= stage0;
    stage2 <= stage1;
  end

  assign rst_early = stage1;
  assign rst       = stage2;

endmodule
