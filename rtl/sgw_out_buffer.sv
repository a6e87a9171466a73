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
  // Skid entries
  // ==========================================================================

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0][SIDE-1:0]  entry_side;
  logic [PW-1:0]               head;
  logic [PW-1:0]               tail;
  logic [CW-1:0]               fill;
  logic                        fifo_empty;
  logic                        load_out;
  logic                        fifo_push;
  logic                        fifo_pop;

  assign fifo_empty = (fill == '0);

  // The output register reloads whenever it is empty or its word leaves at
  // this edge. This is the only use of the raw ready pin.
  assign load_out  = !port_valid || port_ready;
  assign fifo_push = push_valid && !(load_out && fifo_empty);
  assign fifo_pop  = load_out && !fifo_empty;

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
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (fifo_push) begin
        tail <= (tail == PW'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (fifo_pop) begin
        head <= (head == PW'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      fill <= fill + CW'(fifo_push) - CW'(fifo_pop);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic            out_clk;
  logic [SIDE-1:0] out_side;

  sgw_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out && (push_valid || !fifo_empty)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    port_data <= fifo_empty ? push_data : entry_data[head];
    out_side  <= fifo_empty ? push_side : entry_side[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (load_out) begin
      port_valid <= push_valid || !fifo_empty;
    end
  end

  // ==========================================================================
  // Acceptance and credit
  // ==========================================================================

  logic            ready_q;
  logic            valid_d;
  logic [CW-1:0]   in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      ready_q <= port_ready;
      valid_d <= port_valid;
    end
  end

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
