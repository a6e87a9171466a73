// ============================================================================
// scan_shift_tb.sv
// Random pattern shifted through all scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_NS = 5.0;
  localparam int  CYCLES  = 1200;

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  logic clk = 1'b0;

  always #(HALF_NS) clk = ~clk;

  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  // Both clocks run at the shift rate from one source, since no chain mixes them.
  pinhel_sgw dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (128'd0),
    .cpl_valid     (),
    .cpl_ready     (1'b1),
    .cpl_data      (),
    .mrq_valid     (),
    .mrq_ready     (1'b1),
    .mrq_addr      (),
    .mrq_tag       (),
    .mrs_valid     (1'b0),
    .mrs_tag       (6'd0),
    .mrs_data      (512'd0),
    .mw_valid      (),
    .mw_ready      (1'b1),
    .mw_addr       (),
    .mw_tag        (),
    .mw_data       (),
    .mw_be         (),
    .pf_flush      (),
    .pf_ack_valid  (1'b0),
    .pf_ack_tag    (7'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each line holds the bits applied in one cycle and the bits seen at
  // scan_out just before that cycle's shift edge.
  int seed = 1;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = $random(seed);
      #1;
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
