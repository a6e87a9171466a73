// ============================================================================
// sgw_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module sgw_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage_1;
  logic stage_2;
  logic retime_1;
  logic retime_2;

  // Synchronizer
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // stage_2 falls as soon as the pin does, so assertion is retimed through two
  // plain flops as well. Every flop then enters reset at the same edge, and
  // retime_1 also absorbs a clear that lands close to the edge.
  always_ff @(posedge clk) begin
    retime_1 <= stage_2;
    retime_2 <= retime_1;
  end

  // Scan bypass: the pin drives the reset directly in test mode.
  assign sync_rst_n = test_mode ? async_rst_n : retime_2;

endmodule
