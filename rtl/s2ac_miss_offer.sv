// Miss offer stage
module s2ac_miss_offer
  import s2ac_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // Miss queue head
  output logic               pull,
  input  logic               queue_valid,
  input  logic               queue_flagged,
  input  logic [OP_BITS-1:0] queue_data,

  // Results of this bank from the merge input register
  input  logic               result_valid,
  input  logic [1:0]         result_kind,
  input  logic [OP_BITS-1:0] result_data,

  // Head offered to the table
  output logic               offer_valid,
  output logic [OP_BITS-1:0] offer_data,
  input  logic               offer_taken,

  // Parked misses read out by the table
  output logic               readout_room,
  input  logic               readout_start,
  input  logic               readout_valid,
  input  logic [OP_BITS-1:0] readout_data,

  // Replay channel to the distributor
  output logic               replay_valid,
  output logic [OP_BITS-1:0] replay_data,
  input  logic               replay_credit
);

  localparam int DEPTH = MISS_OFFERS;
  localparam int KEY_BITS = 56;

  logic [DEPTH-1:0]              valid;
  logic [DEPTH-1:0]              flagged;
  logic [DEPTH-1:0][OP_BITS-1:0] entry;
  logic [DEPTH-1:0]              marked;
  logic [DEPTH-1:0]              after_pop;
  logic [DEPTH-1:0]              push_at;
  logic [DEPTH-1:0]              load;
  logic                          arrive;
  logic                          shift;
  logic                          pop;
  logic                          replay_head;
  logic                          taken;
  logic                          marker;
  logic                          marker_held;
  logic [KEY_BITS-1:0]           marker_key;
  logic                          marker_clk;
  logic [2:0]                    credits;
  logic                          credit_landed;

  // Hold the marker's domain and page for one cycle
  // Misses in the offer registers, and the one landing from the queue in the
  // marker's cycle, are compared in the cycle after, while the table takes
  // nothing from this bank. The queue has flagged its own entries by then.
  assign marker = result_valid & (result_kind == RES_MARKER);

  s2ac_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_key <= result_data[KEY_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_held <= 1'b0;
    end else begin
      marker_held <= marker;
    end
  end

  // Flag the offers to the held marker's page
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      marked[slot] = flagged[slot] | (marker_held & (KEY_BITS'(entry[slot]) == marker_key));
    end
  end

  // Replay a flagged head unless a read-out owns the channel
  assign replay_head = valid[0] & flagged[0] & ~readout_valid & (credits != 3'd0);

  // Take register
  // A take pops the head at the next edge, from this register, so that the
  // table's loop ends at one register a bank and not at the offer
  // registers' clock-gate enables. The taken head stays in place for that
  // cycle and is not offered again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
    end else begin
      taken <= offer_taken;
    end
  end

  // Offer an unflagged head, but not in the marker's hold cycle nor in the
  // cycle after its take
  assign offer_valid = valid[0] & ~flagged[0] & ~marker_held & ~taken;
  assign offer_data = entry[0];
  assign pop = taken | replay_head;

  // Move the second offer forward on a pop, land the pulled miss behind
  // The pull is set only while at most one offer is held, so a landing miss
  // always finds a free slot.
  assign arrive = pull & queue_valid;
  assign shift = pop & valid[1];

  always_comb begin
    after_pop[0] = pop ? valid[1] : valid[0];
    after_pop[1] = pop ? 1'b0 : valid[1];
    push_at[0] = arrive & ~after_pop[0];
    push_at[1] = arrive & after_pop[0] & ~after_pop[1];
    load[0] = shift | push_at[0];
    load[1] = push_at[1];
  end

  // Pull the queue head when at most one offer stays
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      pull <= 1'b0;
    end else begin
      valid <= after_pop | push_at;
      pull <= ~(after_pop[1] | push_at[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      flagged[0] <= marked[1];
    end else if (push_at[0]) begin
      flagged[0] <= queue_flagged;
    end else begin
      flagged[0] <= marked[0];
    end
    if (push_at[1]) begin
      flagged[1] <= queue_flagged;
    end else begin
      flagged[1] <= marked[1];
    end
  end

  // Offer registers
  // The head takes the second offer whenever that one is valid, and every
  // enable comes from registers.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic               gated_clk;
    logic [OP_BITS-1:0] stored;

    s2ac_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (slot == 0) begin : g_head
      always_ff @(posedge gated_clk) begin
        stored <= valid[1] ? entry[1] : queue_data;
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        stored <= queue_data;
      end
    end

    assign entry[slot] = stored;
  end

  // Replay credits, returned through a landing register
  // The read-out start comes from the table beside this count, so both
  // outcomes are computed ahead and the start only selects between them.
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
