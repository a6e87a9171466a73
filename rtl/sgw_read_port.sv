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
  logic       drain_q;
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

  // Local copy of the drain flag, one cycle late. No read is outstanding at
  // either end of the window, so the extra cycle changes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b1;
    end else begin
      drain_q <= draining;
    end
  end

  assign can_issue  = !drain_q && out_space && (outstanding != 7'd64);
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
  // read ahead into a one-hot register and the steering needs no lookup.
  logic [63:0][1:0] route;
  logic [5:0]       return_tag;
  logic [5:0]       ahead_tag;
  logic [1:0]       ahead_route;
  logic [3:1]       next_route;
  logic             route_clk;

  sgw_clock_gate u_route_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (route_clk)
  );

  always_ff @(posedge route_clk) begin
    route[next_tag] <= issue_route;
  end

  assign returned    = mrs_valid && !drain_q;
  assign ahead_tag   = returned ? return_tag + 1'b1 : return_tag;
  assign ahead_route = (issue && (next_tag == ahead_tag)) ? issue_route : route[ahead_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_tag <= '0;
      next_route <= '0;
    end else begin
      if (returned) begin
        return_tag <= return_tag + 1'b1;
      end
      next_route[ROUTE_DESC] <= (ahead_route == ROUTE_DESC);
      next_route[ROUTE_OLD]  <= (ahead_route == ROUTE_OLD);
      next_route[ROUTE_SRC]  <= (ahead_route == ROUTE_SRC);
    end
  end

  assign ret_desc = returned && next_route[ROUTE_DESC];
  assign ret_old  = returned && next_route[ROUTE_OLD];
  assign ret_src  = returned && next_route[ROUTE_SRC];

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
