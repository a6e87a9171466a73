// ============================================================================
// x_check_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module x_check_tb;

  localparam real CLK_HALF_NS  = 0.4705;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real RESET_NS     = 20.0;
  localparam int  RUN_CYCLES   = 600;
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;

  logic         rst_n        = 1'b0;
  logic         hresetn      = 1'b0;
  logic         cmd_valid    = 1'b0;
  logic [127:0] cmd_data     = '0;
  logic         cpl_ready    = 1'b1;
  logic         mrq_ready    = 1'b1;
  logic         mrs_valid    = 1'b0;
  logic [5:0]   mrs_tag      = '0;
  logic [511:0] mrs_data     = '0;
  logic         mw_ready     = 1'b1;
  logic         pf_ack_valid = 1'b0;
  logic [6:0]   pf_ack_tag   = '0;
  logic         ahb_hsel     = 1'b0;
  logic [11:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = 2'b00;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = 3'b010;
  logic [31:0]  ahb_hwdata   = '0;
  logic         ahb_hready   = 1'b1;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [23:0]  scan_in      = '0;

  wire          cmd_ready;
  wire          cpl_valid;
  wire [63:0]   cpl_data;
  wire          mrq_valid;
  wire [57:0]   mrq_addr;
  wire [5:0]    mrq_tag;
  wire          mw_valid;
  wire [57:0]   mw_addr;
  wire [6:0]    mw_tag;
  wire [511:0]  mw_data;
  wire [63:0]   mw_be;
  wire          pf_flush;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [23:0]   scan_out;

  pinhel_sgw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .mrq_valid     (mrq_valid),
    .mrq_ready     (mrq_ready),
    .mrq_addr      (mrq_addr),
    .mrq_tag       (mrq_tag),
    .mrs_valid     (mrs_valid),
    .mrs_tag       (mrs_tag),
    .mrs_data      (mrs_data),
    .mw_valid      (mw_valid),
    .mw_ready      (mw_ready),
    .mw_addr       (mw_addr),
    .mw_tag        (mw_tag),
    .mw_data       (mw_data),
    .mw_be         (mw_be),
    .pf_flush      (pf_flush),
    .pf_ack_valid  (pf_ack_valid),
    .pf_ack_tag    (pf_ack_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic checking = 1'b0;
  int   unknowns = 0;
  int   clk_checks = 0;
  int   hclk_checks = 0;

  task automatic report(input string name, input logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("FAIL x_check: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Outputs are sampled mid-cycle, away from the edges that update them.
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(cmd_ready)) report("cmd_ready", cmd_ready);
      if ($isunknown(cpl_valid)) report("cpl_valid", cpl_valid);
      if ($isunknown(mrq_valid)) report("mrq_valid", mrq_valid);
      if ($isunknown(mw_valid))  report("mw_valid", mw_valid);
      if ($isunknown(pf_flush))  report("pf_flush", pf_flush);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp))     report("ahb_hresp", ahb_hresp);
    end
  end

  // ==========================================================================
  // AHB-Lite read
  // ==========================================================================

  // HREADY follows the slave's own HREADYOUT, as with a single slave on the bus.
  always @(negedge hclk) ahb_hready <= ahb_hreadyout !== 1'b0;

  task automatic ahb_read(input logic [11:0] address);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 100);
    $display("ahb read 0x%03h: %h after %0d hclk cycles", address, ahb_hrdata, waited);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(RESET_NS);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    repeat (6) @(posedge hclk);
    ahb_read(12'h000);
    ahb_read(12'h008);

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (clk_checks == 0 || hclk_checks == 0) begin
      $display("FAIL x_check: no cycle was checked");
    end else if (unknowns > 0) begin
      $display("FAIL x_check: %0d unknown control output samples after reset", unknowns);
    end else begin
      $display("PASS x_check: control outputs known in %0d clk and %0d hclk cycles after reset",
               clk_checks, hclk_checks);
    end
    $finish;
  end

endmodule
