// ============================================================================
// sgw_completion.sv
// Open-transaction table and in-order completions
// ============================================================================

module sgw_completion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // transaction entries from the walker, in walk order
  input  logic         txn_write,
  input  logic [15:0]  txn_tag,
  input  logic [15:0]  txn_command_id,
  input  logic [1:0]   txn_status,
  input  logic         txn_end,
  output logic         txn_full,
  // commit records acknowledged, in transaction order
  input  logic         commit_acked,
  input  logic         walker_idle,
  // open-transaction table
  output logic         txn_wr_en,
  output logic [5:0]   txn_wr_addr,
  output logic [63:0]  txn_wr_data,
  output logic         txn_rd_en,
  output logic [5:0]   txn_rd_addr,
  input  logic [63:0]  txn_rd_data,
  // completion pins
  input  logic         cpl_ready,
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  // status
  output logic         sts_idle,
  output logic         evt_done,
  output logic         evt_error
);

  // ==========================================================================
  // Table pointers
  // ==========================================================================

  logic [5:0] alloc_ptr;
  logic [5:0] read_ptr;
  logic [6:0] open_count;
  logic [6:0] unread_count;
  logic       read_now;
  logic       retire_entry;

  assign txn_full    = (open_count == 7'd64);
  assign txn_wr_en   = txn_write;
  assign txn_wr_addr = alloc_ptr;
  assign txn_wr_data = {29'd0, txn_end, txn_status, txn_command_id, txn_tag};
  assign txn_rd_en   = read_now;
  assign txn_rd_addr = read_ptr;

  // ==========================================================================
  // Head entry
  // ==========================================================================

  typedef enum logic [1:0] {
    H_EMPTY,
    H_READ,
    H_HELD
  } head_state_t;

  head_state_t head_state;
  logic [35:0] head_entry;
  logic [7:0]  acked_commits;
  logic        head_ok;
  logic        head_ready;
  logic        out_space;
  logic        entry_clk;

  assign read_now     = (head_state == H_EMPTY) && (unread_count != '0);
  assign head_ok      = (head_entry[33:32] == 2'd0);
  assign head_ready   = (head_state == H_HELD) && (!head_ok || (acked_commits != '0)) && out_space;
  assign retire_entry = head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr     <= '0;
      read_ptr      <= '0;
      open_count    <= '0;
      unread_count  <= '0;
      head_state    <= H_EMPTY;
      acked_commits <= '0;
    end else begin
      if (txn_write) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (read_now) begin
        read_ptr <= read_ptr + 1'b1;
      end
      open_count    <= open_count + 7'(txn_write) - 7'(retire_entry);
      unread_count  <= unread_count + 7'(txn_write) - 7'(read_now);
      acked_commits <= acked_commits + 8'(commit_acked) - 8'(retire_entry && head_ok);
      case (head_state)
        H_EMPTY: begin
          if (read_now) begin
            head_state <= H_READ;
          end
        end
        H_READ: begin
          head_state <= H_HELD;
        end
        default: begin
          if (retire_entry) begin
            head_state <= H_EMPTY;
          end
        end
      endcase
    end
  end

  sgw_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (head_state == H_READ),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    head_entry <= txn_rd_data[35:0];
  end

  // ==========================================================================
  // Completion register at the pins
  // ==========================================================================

  logic [1:0] accepted_status;
  logic       accepted_valid;

  sgw_out_buffer #(
    .WIDTH (64),
    .SIDE  (2),
    .DEPTH (2)
  ) u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (retire_entry),
    .has_space     (out_space),
    .push_valid    (retire_entry),
    .push_data     ({27'd0, head_entry[34], 2'd0, head_entry[33:32], head_entry[31:16], head_entry[15:0]}),
    .push_side     (head_entry[33:32]),
    .port_ready    (cpl_ready),
    .port_valid    (cpl_valid),
    .port_data     (cpl_data),
    .accepted      (accepted_valid),
    .accepted_side (accepted_status)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_done  <= 1'b0;
      evt_error <= 1'b0;
      sts_idle  <= 1'b0;
    end else begin
      evt_done  <= accepted_valid && (accepted_status == 2'd0);
      evt_error <= accepted_valid && (accepted_status != 2'd0);
      sts_idle  <= walker_idle && (open_count == '0) && !cpl_valid;
    end
  end

endmodule
