// ============================================================================
// log_builder_env.sv
// Log builder with its record intake environment
// ============================================================================

module log_builder_env #(
  parameter int CHECK_BIT = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cfg_log_size,
  input  logic         cfg_log_restart,
  input  logic         intake_valid,
  input  logic [6:0]   intake_lines,
  input  logic [57:0]  intake_line,
  input  logic [15:0]  intake_tag,
  input  logic         intake_last,
  input  logic         space_request,
  input  logic [7:0]   space_need,
  input  logic         old_valid,
  input  logic [511:0] old_data,
  input  logic         header_pop,
  input  logic         retire_valid,
  input  logic [6:0]   retire_lines,
  input  logic         retire_last,
  input  logic [15:0]  retire_tag,
  input  logic         commit_grant,
  input  logic         commit_acked
);

  logic intake_ready;

  // Functional mode
  sgw_log_builder u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_log_size    (cfg_log_size),
    .cfg_log_restart (cfg_log_restart),
    .intake_valid    (intake_valid),
    .intake_lines    (intake_lines),
    .intake_line     (intake_line),
    .intake_tag      (intake_tag),
    .intake_last     (intake_last),
    .intake_ready    (intake_ready),
    .space_request   (space_request),
    .space_need      (space_need),
    .space_grant     (),
    .log_head        (),
    .log_tail        (),
    .old_valid       (old_valid),
    .old_data        (old_data),
    .logbuf_wr_en    (),
    .logbuf_wr_addr  (),
    .logbuf_wr_data  (),
    .logbuf_written  (),
    .header_valid    (),
    .header_crc      (),
    .header_pop      (header_pop),
    .retire_valid    (retire_valid),
    .retire_lines    (retire_lines),
    .retire_last     (retire_last),
    .retire_tag      (retire_tag),
    .retire_ready    (),
    .commit_valid    (),
    .commit_position (),
    .commit_records  (),
    .commit_txn      (),
    .commit_tag      (),
    .commit_crc      (),
    .commit_grant    (commit_grant),
    .commit_acked    (commit_acked)
  );

  // ==========================================================================
  // Start from reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Records taken and their old lines
  // ==========================================================================

  // The walker asks for exactly the lines of each record it has handed over,
  // in the same order, and the read port returns them in that order.
  logic [7:0][6:0] queued_lines;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic [3:0]      queue_fill;
  logic [6:0]      returned;
  logic            take;
  logic            record_done;

  assign take        = intake_valid && intake_ready;
  assign record_done = old_valid && (returned == queued_lines[queue_head] - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
      returned   <= '0;
    end else begin
      if (take) begin
        queued_lines[queue_tail] <= intake_lines;
        queue_tail               <= queue_tail + 3'd1;
      end
      if (record_done) begin
        queue_head <= queue_head + 3'd1;
        returned   <= '0;
      end else if (old_valid) begin
        returned <= returned + 7'd1;
      end
      queue_fill <= queue_fill + 4'(take) - 4'(record_done);
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Record sizes as the walker splits segments
  always_comb begin
    if (rst_n && take) begin
      assume (intake_lines >= 7'd1 && intake_lines <= 7'd64);
    end
  end

  // No old line without a record waiting for it
  always_comb begin
    if (rst_n && old_valid) begin
      assume (queue_fill != '0);
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  always_comb begin
    if (started) begin
      old_count_clear: assert (!u_dut.old_count[CHECK_BIT]);
    end
  end

  // ==========================================================================
  // Invariants that make the property inductive
  // ==========================================================================

  // The builder's record slots follow the queue above. A record leaves
  // pending_fill two cycles after its last old line, through s1_last and
  // finish_valid.
  logic [3:0] closing;
  logic [7:0] open_slot;

  assign closing = 4'(u_dut.s1_valid && (u_dut.s1_op == u_dut.OP_OLD) && u_dut.s1_last) + 4'(u_dut.finish_valid);

  for (genvar i = 0; i < 8; i++) begin : g_open
    logic [2:0] offset;
    assign offset       = 3'(i) - queue_head;
    assign open_slot[i] = ({1'b0, offset} < queue_fill);
  end

  always_comb begin
    if (started) begin
      assert (u_dut.old_count == returned);
      assert (u_dut.old_ptr == queue_head);
      assert (u_dut.pending_tail == queue_tail);
      assert (u_dut.pending_fill == queue_fill + closing);
      assert (u_dut.pending_fill <= 4'd8);
      assert (queue_fill <= 4'd8);
      assert (queue_tail == queue_head + queue_fill[2:0]);
      assert (queue_fill != '0 || returned == '0);
      assert (queue_fill == '0 || returned < queued_lines[queue_head]);
      for (int i = 0; i < 8; i++) begin
        if (open_slot[i]) begin
          assert (u_dut.pending_lines[i] == queued_lines[i]);
          assert (queued_lines[i] >= 7'd1 && queued_lines[i] <= 7'd64);
        end
      end
    end
  end

endmodule
