// Bank miss queue
module s2ac_miss_queue
  import s2ac_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // Results of this bank from the merge input register
  input  logic               result_valid,
  input  logic [1:0]         result_kind,
  input  logic [OP_BITS-1:0] result_data,

  // Head offered to the miss-merge table
  output logic               head_valid,
  output logic [OP_BITS-1:0] head_data,
  input  logic               head_taken,

  // Parked misses read out by the miss-merge table
  output logic               readout_room,
  input  logic               readout_start,
  input  logic               readout_valid,
  input  logic [OP_BITS-1:0] readout_data,

  // Replay channel to the distributor
  output logic               replay_valid,
  output logic [OP_BITS-1:0] replay_data,
  input  logic               replay_credit
);

  localparam int DEPTH = MISS_CREDITS;

  logic [DEPTH-1:0]              valid;
  logic [DEPTH-1:0]              flagged;
  logic [DEPTH-1:0][OP_BITS-1:0] entry;
  logic [DEPTH:0]                valid_extended;
  logic [DEPTH-1:0]              after_pop;
  logic [DEPTH-1:0]              push_at;
  logic [DEPTH-1:0]              shift;
  logic [DEPTH-1:0]              load;
  logic [DEPTH-1:0]              marked;
  logic [DEPTH:0]                marked_extended;
  logic                          push;
  logic                          pop;
  logic                          marker;
  logic                          marker_arrived;
  logic                          replay_head;
  logic [2:0]                    credits;
  logic                          credit_landed;

  assign push = result_valid & (result_kind == RES_MISS);
  assign marker = result_valid & (result_kind == RES_MARKER);

  // Flag every queued miss to the marker's domain and page
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      marked[slot] = flagged[slot];
      if (marker && 56'(entry[slot]) == result_data[OP_PAGE_LSB +: 56]) begin
        marked[slot] = 1'b1;
      end
    end
  end

  // Hold the marker's arrival for one cycle
  // The flags take effect one edge after the marker leaves the merge register,
  // so the head is held back in that following cycle, which keeps the table's
  // decision off the marker decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_arrived <= 1'b0;
    end else begin
      marker_arrived <= marker;
    end
  end

  // Replay a flagged head unless a read-out owns the channel
  assign replay_head = valid[0] & flagged[0] & ~readout_valid & (credits != 3'd0);

  // Offer an unflagged head, but not while a marker may flag it
  assign head_valid = valid[0] & ~flagged[0] & ~marker_arrived;
  assign head_data = entry[0];
  assign pop = head_taken | replay_head;

  // Shift toward the head on a pop, append behind the last entry
  assign valid_extended = {1'b0, valid};
  assign marked_extended = {1'b0, marked};

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      after_pop[slot] = pop ? valid_extended[slot+1] : valid[slot];
      shift[slot] = pop & valid_extended[slot+1];
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot == 0) begin
        push_at[slot] = push & ~after_pop[slot];
      end else begin
        push_at[slot] = push & ~after_pop[slot] & after_pop[slot-1];
      end
      load[slot] = shift[slot] | push_at[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= after_pop | push_at;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (shift[slot]) begin
        flagged[slot] <= marked_extended[slot+1];
      end else if (push_at[slot]) begin
        flagged[slot] <= 1'b0;
      end else begin
        flagged[slot] <= marked[slot];
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic               gated_clk;
    logic [OP_BITS-1:0] stored;

    s2ac_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Select the shift by the next slot's valid bit, not by the pop
    // A loaded slot whose successor is valid always shifts, and one whose
    // successor is empty always takes the push, so the late pop only drives
    // the clock-gate enables.
    if (slot == DEPTH - 1) begin : g_tail
      always_ff @(posedge gated_clk) begin
        stored <= result_data;
      end
    end else begin : g_body
      always_ff @(posedge gated_clk) begin
        stored <= valid[slot+1] ? entry[slot+1] : result_data;
      end
    end

    assign entry[slot] = stored;
  end

  // Replay credits, returned through a landing register
  // The read-out start arrives late from the table, so both outcomes are
  // computed ahead and the start only selects between them.
  logic [2:0] credits_kept;
  logic [2:0] credits_spent;

  assign credits_kept = credits - 3'(replay_head) + 3'(credit_landed);
  assign credits_spent = credits_kept - 3'd1;

  // Grant read-out room one cycle ahead
  // Room needs two credits after this cycle, so that a flagged head can still
  // replay in the cycle in which the read-out starts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_landed <= 1'b0;
      credits <= 3'(REPLAY_CREDITS);
      readout_room <= 1'b0;
    end else begin
      credit_landed <= replay_credit;
      credits <= readout_start ? credits_spent : credits_kept;
      readout_room <= readout_start ? (credits_kept > 3'd2) : (credits_kept > 3'd1);
    end
  end

  // Replay send register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_head | readout_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_data <= readout_valid ? readout_data : entry[0];
  end

endmodule
