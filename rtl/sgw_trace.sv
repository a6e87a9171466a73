// ============================================================================
// sgw_trace.sv
// Trace capture with trigger into the trace SRAMs
// ============================================================================

module sgw_trace (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0][127:0] source_words,
  input  logic [2:0]        trace_source,
  input  logic              trace_arm,
  input  logic [31:0]       trace_mask,
  input  logic [31:0]       trace_match,
  input  logic [7:0]        trace_post,
  input  logic [7:0]        trace_index,
  input  logic              trace_read,
  output logic              trace_armed,
  output logic              trace_triggered,
  output logic              trace_done,
  output logic [7:0]        trace_write_index,
  output logic [7:0]        trace_trigger_index,
  output logic [127:0]      trace_data,
  output logic              ram_en,
  output logic              ram_wr_en,
  output logic [7:0]        ram_addr,
  output logic [127:0]      ram_wr_data,
  input  logic [127:0]      ram_rd_data
);

  logic         word_clk;
  logic         data_clk;
  logic [127:0] trace_word;
  logic         trigger_condition;
  logic         trigger_now;
  logic         last_word;
  logic [7:0]   post_remaining;
  logic         read_request;
  logic         read_pending;

  // ==========================================================================
  // Source word
  // ==========================================================================

  // Loads from the arm pulse on, so the first armed cycle writes a fresh word.
  sgw_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (trace_arm || trace_armed),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    trace_word <= source_words[trace_source];
  end

  // ==========================================================================
  // Trigger
  // ==========================================================================

  // Every trigger source is ORed into this one condition.
  assign trigger_condition = (trace_word[31:0] & trace_mask) == trace_match;

  assign trigger_now = trace_armed && !trace_triggered && trigger_condition;
  assign last_word   = trigger_now ? trace_post == 8'd0
                                   : trace_triggered && post_remaining == 8'd1;

  // ==========================================================================
  // Capture control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_armed         <= 1'b0;
      trace_triggered     <= 1'b0;
      trace_done          <= 1'b0;
      trace_write_index   <= '0;
      trace_trigger_index <= '0;
      post_remaining      <= '0;
    end else if (trace_arm) begin
      trace_armed       <= 1'b1;
      trace_triggered   <= 1'b0;
      trace_done        <= 1'b0;
      trace_write_index <= '0;
    end else if (trace_armed) begin
      trace_write_index <= trace_write_index + 8'd1;

      if (trigger_now) begin
        trace_triggered     <= 1'b1;
        trace_trigger_index <= trace_write_index;
        post_remaining      <= trace_post;
      end else if (trace_triggered) begin
        post_remaining <= post_remaining - 8'd1;
      end

      if (last_word) begin
        trace_armed <= 1'b0;
        trace_done  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Trace SRAM port
  // ==========================================================================

  // Capture owns the single port while armed; a readback is taken only after.
  assign read_request = trace_read && !trace_armed;

  assign ram_en      = trace_armed || read_request;
  assign ram_wr_en   = trace_armed;
  assign ram_addr    = trace_armed ? trace_write_index : trace_index;
  assign ram_wr_data = trace_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  sgw_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    trace_data <= ram_rd_data;
  end

endmodule
