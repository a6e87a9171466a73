// ============================================================================
// sgw_read_port.sv
// Media read arbiter, tags and return steering
// ============================================================================

module sgw_read_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         draining,
  // requests
  input  logic         desc_request,
  input  logic [57:0]  desc_line,
  output logic         desc_grant,
  input  logic         old_request,
  input  logic [57:0]  old_line,
  output logic         old_grant,
  input  logic         src_request,
  input  logic [57:0]  src_line,
  output logic         src_grant,
  // read request pins
  input  logic         mrq_ready,
  output logic         mrq_valid,
  output logic [57:0]  mrq_addr,
  output logic [5:0]   mrq_tag,
  // read return port registers
  input  logic         mrs_valid,
  input  logic [5:0]   mrs_tag,
  // steered returns
  output logic         ret_desc,
  output logic         ret_old,
  output logic         ret_src,
  // trace source 1
  output logic [127:0] trace_word
);

  localparam logic [1:0] ROUTE_DESC = 2'd1;
  localparam logic [1:0] ROUTE_OLD  = 2'd2;
  localparam logic [1:0] ROUTE_SRC  = 2'd3;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic       out_space;
  logic [6:0] outstanding;
  logic [5:0] next_tag;
  logic       can_issue;
  logic       prefer_src;
  logic       take_desc;
  logic       take_old;
  logic       take_src;
  logic       issue;
  logic [1:0] issue_route;
  logic       returned;

  assign can_issue  = !draining && out_space && (outstanding != 7'd64);
  assign take_desc  = can_issue && desc_request;
  assign take_old   = can_issue && !desc_request && old_request && !(src_request && prefer_src);
  assign take_src   = can_issue && !desc_request && src_request && !take_old;
  assign issue      = take_desc || take_old || take_src;
  assign desc_grant = take_desc;
  assign old_grant  = take_old;
  assign src_grant  = take_src;

  assign issue_route = take_desc ? ROUTE_DESC : (take_old ? ROUTE_OLD : ROUTE_SRC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_src  <= 1'b0;
      outstanding <= '0;
      next_tag    <= '0;
    end else begin
      if (take_old) begin
        prefer_src <= 1'b1;
      end else if (take_src) begin
        prefer_src <= 1'b0;
      end
      outstanding <= outstanding + 7'(issue) - 7'(returned);
      if (issue) begin
        next_tag <= next_tag + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request register at the pins
  // ==========================================================================

  logic [57:0] issue_line;
  logic        unused_side;
  logic        unused_accepted;

  assign issue_line = take_desc ? desc_line : (take_old ? old_line : src_line);

  sgw_out_buffer #(
    .WIDTH (64),
    .SIDE  (1),
    .DEPTH (2)
  ) u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (issue),
    .has_space     (out_space),
    .push_valid    (issue),
    .push_data     ({issue_line, next_tag}),
    .push_side     (1'b0),
    .port_ready    (mrq_ready),
    .port_valid    (mrq_valid),
    .port_data     ({mrq_addr, mrq_tag}),
    .accepted      (unused_accepted),
    .accepted_side (unused_side)
  );

  // ==========================================================================
  // Return steering
  // ==========================================================================

  // Returns come back in request order, so the route of the next one is
  // read ahead into a register and the steering needs no table lookup.
  logic [63:0][1:0] route;
  logic [5:0]       return_tag;
  logic [1:0]       next_route;

  always_ff @(posedge clk) begin
    if (issue) begin
      route[next_tag] <= issue_route;
    end
  end

  assign returned = mrs_valid && !draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_tag <= '0;
      next_route <= '0;
    end else begin
      if (returned) begin
        return_tag <= return_tag + 1'b1;
      end
      if (issue && (next_tag == (returned ? return_tag + 1'b1 : return_tag))) begin
        next_route <= issue_route;
      end else begin
        next_route <= route[returned ? return_tag + 1'b1 : return_tag];
      end
    end
  end

  assign ret_desc = returned && (next_route == ROUTE_DESC);
  assign ret_old  = returned && (next_route == ROUTE_OLD);
  assign ret_src  = returned && (next_route == ROUTE_SRC);

  // ==========================================================================
  // Trace source 1
  // ==========================================================================

  logic        presented_valid;
  logic        ready_d;
  logic [5:0]  presented_tag;
  logic [57:0] presented_addr;

  always_ff @(posedge clk) begin
    presented_valid <= mrq_valid;
    ready_d         <= mrq_ready;
    presented_tag   <= mrq_tag;
    presented_addr  <= mrq_addr;
  end

  always_ff @(posedge clk) begin
    trace_word <= {56'd0, mrs_tag, mrs_valid, presented_addr, presented_tag, presented_valid && ready_d};
  end

endmodule
