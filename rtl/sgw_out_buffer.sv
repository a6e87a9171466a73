// ============================================================================
// sgw_out_buffer.sv
// Output register at the pins with skid entries
// ============================================================================

module sgw_out_buffer #(
  parameter int WIDTH = 64,
  parameter int SIDE  = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // credit, taken when the producer commits to a later push
  input  logic             reserve,
  output logic             has_space,
  // push from the producer pipeline
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic [SIDE-1:0]  push_side,
  // pins
  input  logic             port_ready,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  // acceptance seen through the registered ready
  output logic             accepted,
  output logic [SIDE-1:0]  accepted_side
);

  localparam int CAP = DEPTH + 1;
  localparam int PW  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW  = $clog2(CAP + 1);

  // ==========================================================================
  // Registered ready and pop of the last edge
  // ==========================================================================

  logic ready_q;
  logic valid_d;
  logic popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      ready_q <= port_ready;
      valid_d <= port_valid;
    end
  end

  // The ring pointers settle one cycle late from the registered ready, so the
  // raw ready pin reaches only the output gate enable, port_valid and ready_q.
  assign popped = port_valid && (!valid_d || ready_q);

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0][SIDE-1:0]  entry_side;
  logic [PW-1:0]               tail;
  logic [PW-1:0]               head_q;
  logic [CW-1:0]               count_q;
  logic [PW-1:0]               head;
  logic [CW-1:0]               count;
  logic                        ring_empty;

  assign head       = !popped                     ? head_q :
                      (head_q == PW'(DEPTH - 1)) ? '0     : head_q + 1'b1;
  assign count      = count_q - CW'(popped);
  assign ring_empty = (count == '0);

  // Every push is written at the tail, also one that goes straight to the
  // output register; its entry is then popped at the same edge.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;
    logic [SIDE-1:0]  side;

    sgw_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && (tail == PW'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      side <= push_side;
    end

    assign entry_data[e] = data;
    assign entry_side[e] = side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail    <= '0;
      head_q  <= '0;
      count_q <= '0;
    end else begin
      if (push_valid) begin
        tail <= (tail == PW'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      head_q  <= head;
      count_q <= count + CW'(push_valid);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic            load_out;
  logic            next_valid;
  logic            out_clk;
  logic [SIDE-1:0] out_side;

  assign load_out   = !port_valid || port_ready;
  assign next_valid = push_valid || !ring_empty;

  sgw_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out && next_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    port_data <= ring_empty ? push_data : entry_data[head];
    out_side  <= ring_empty ? push_side : entry_side[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (load_out) begin
      port_valid <= next_valid;
    end
  end

  // ==========================================================================
  // Acceptance and credit
  // ==========================================================================

  logic [CW-1:0] in_flight;

  always_ff @(posedge clk) begin
    accepted_side <= out_side;
  end

  assign accepted  = valid_d && ready_q;
  assign has_space = (in_flight != CW'(CAP)) || accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + CW'(reserve) - CW'(accepted);
    end
  end

endmodule
