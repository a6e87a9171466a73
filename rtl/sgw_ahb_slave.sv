// ============================================================================
// sgw_ahb_slave.sv
// AHB-Lite register slave, fabric side of the handshake
// ============================================================================

module sgw_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        req_toggle,
  output logic [9:0]  req_word,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        scan_en
);

  localparam logic [2:0] SIZE_WORD    = 3'd2;
  localparam int         GRACE_CYCLES = 6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t      state;
  logic [2:0]  grace_count;
  logic        clk_ready;
  logic        ack_sync;
  logic        ack_delayed;
  logic        ack_seen;
  logic        ack_event;
  logic        transfer;
  logic        accept;
  logic        word_access;
  logic        grace_over;
  logic        issue;
  logic        complete;
  logic        wdata_load;
  logic        wdata_clk;

  // ==========================================================================
  // Crossings from the clk domain
  // ==========================================================================

  sgw_sync #(
    .WIDTH (1)
  ) u_clk_reset_sync (
    .clk      (hclk),
    .async_in (clk_rst_n),
    .sync_out (clk_ready)
  );

  sgw_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (hclk),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // The clk side clears ack_toggle when its reset is applied, one clk edge after
  // clk_rst_n falls. Both cross through two-flop synchronizers, and a metastable
  // first stage can resolve one hclk cycle late, so the toggle may show one
  // cycle before clk_ready falls. The extra ack_delayed stage makes the
  // acknowledge event lag the toggle by one more cycle, so clk_ready is already
  // low when an acknowledge caused by that reset appears, and the access ends
  // with ERROR. These flops have no reset on purpose: ack_seen always holds the
  // peer's synchronized toggle, also through an hclk reset, so nothing stale is
  // left to be taken as the acknowledge of the first access after it.
  always_ff @(posedge hclk) begin
    ack_delayed <= ack_sync;
    ack_seen    <= ack_delayed;
  end

  assign ack_event = ack_delayed ^ ack_seen;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign transfer    = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign accept      = transfer && (state == STATE_IDLE || state == STATE_ERROR_LAST);
  assign word_access = ahb_hsize == SIZE_WORD;
  assign grace_over  = grace_count == 3'(GRACE_CYCLES - 1);
  assign issue       = state == STATE_START && clk_ready;
  assign complete    = state == STATE_WAIT && clk_ready && ack_event;

  // An access that finds the clk domain in reset waits up to GRACE_CYCLES for
  // clk_ready before it ends with ERROR. That window covers the synchronizer
  // latency of a clk reset release, so an access in the first hclk cycle after
  // rst_n rises is still served.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state       <= STATE_IDLE;
      grace_count <= '0;
      req_toggle  <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE,
        STATE_ERROR_LAST: begin
          grace_count <= '0;
          if (!accept) begin
            state <= STATE_IDLE;
          end else if (!word_access) begin
            state <= STATE_ERROR_FIRST;
          end else begin
            state <= STATE_START;
          end
        end

        STATE_START: begin
          if (clk_ready) begin
            state      <= STATE_WAIT;
            req_toggle <= ~req_toggle;
          end else if (grace_over) begin
            state <= STATE_ERROR_FIRST;
          end else begin
            grace_count <= grace_count + 3'd1;
          end
        end

        STATE_WAIT: begin
          if (!clk_ready) begin
            state <= STATE_ERROR_FIRST;
          end else if (ack_event) begin
            state <= STATE_IDLE;
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Held request fields
  // ==========================================================================

  // No reset: a request cut by hrst_n keeps its fields, so the clk side never
  // samples a changed word or data for it.
  always_ff @(posedge hclk) begin
    if (hrst_n && accept && word_access) begin
      req_word  <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end
  end

  // Write data is valid in the data phase, which START always covers.
  assign wdata_load = hrst_n && issue && req_write;

  sgw_clock_gate u_wdata_gate (
    .clk       (hclk),
    .enable    (wdata_load),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= ahb_hwdata;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Read data is valid only in the cycle that ends the data phase, so the
  // register takes ack_rdata on the acknowledge and is cleared otherwise.
  always_ff @(posedge hclk) begin
    if (hrst_n && complete && !req_write) begin
      ahb_hrdata <= ack_rdata;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  assign ahb_hreadyout = !hrst_n || state == STATE_IDLE || state == STATE_ERROR_LAST;
  assign ahb_hresp     = hrst_n && (state == STATE_ERROR_FIRST || state == STATE_ERROR_LAST);

endmodule
