// Request distributor
module s2ac_distributor
  import s2ac_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Request ports
  input  logic [PORTS-1:0]      request_valid,
  output logic [PORTS-1:0]      request_ready,
  input  logic [PORTS-1:0][95:0] request_data,

  // Fills and invalidations from the east strip
  input  logic [BANKS-1:0]      fill_valid,
  input  logic [BANKS-1:0][2:0] fill_kind,
  input  logic [BANKS-1:0][OP_BITS-1:0] fill_data,
  output logic [BANKS-1:0]      fill_credit,

  // Replays from the east strip
  input  logic [BANKS-1:0]      replay_valid,
  input  logic [BANKS-1:0][OP_BITS-1:0] replay_data,
  output logic [BANKS-1:0]      replay_credit,

  // Hits returned by the response merge
  input  logic [BANKS-1:0]      hit_credit,

  // Bank slots
  output logic [BANKS-1:0]      op_valid,
  output logic [BANKS-1:0][2:0] op_kind,
  output logic [BANKS-1:0][OP_BITS-1:0] op_data
);

  localparam int PORT_DEPTH = 2;
  localparam int FILL_DEPTH = FILL_CREDITS;
  localparam int REPLAY_DEPTH = REPLAY_CREDITS;
  localparam int FILL_BITS = OP_BITS + 3;

  // Port buffer heads, seen by the bank-slot arbiter
  logic [PORTS-1:0]               port_head_valid;
  logic [PORTS-1:0][1:0]          port_head_bank;
  logic [PORTS-1:0][OP_BITS-1:0]  port_head_data;
  logic [PORTS-1:0]               port_grant;

  // Fill and replay buffer heads
  logic [BANKS-1:0]               fill_head_valid;
  logic [BANKS-1:0][2:0]          fill_head_kind;
  logic [BANKS-1:0][OP_BITS-1:0]  fill_head_data;
  logic [BANKS-1:0]               fill_issue;
  logic [BANKS-1:0]               replay_head_valid;
  logic [BANKS-1:0][OP_BITS-1:0]  replay_head;
  logic [BANKS-1:0][1:0]          replay_head_port;
  logic [BANKS-1:0]               replay_issue;

  // Port buffers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [PORT_DEPTH-1:0]          valid;
    logic [PORT_DEPTH-1:0][OP_BITS+1:0] entry;
    logic [PORT_DEPTH:0]            valid_extended;
    logic [PORT_DEPTH-1:0]          after_pop;
    logic [PORT_DEPTH-1:0]          push_at;
    logic [PORT_DEPTH-1:0]          shift;
    logic [PORT_DEPTH-1:0]          load;
    logic                           ready;
    logic                           push;
    logic                           pop;
    logic [OP_BITS+1:0]             incoming;
    logic [39:0]                    page;

    // Build the lookup word and its bank on the way in
    assign page = request_data[port][REQ_PAGE_LSB +: 40];
    assign incoming[OP_PAGE_LSB +: 40] = page;
    assign incoming[OP_DOMAIN_LSB +: 16] = request_data[port][REQ_DOMAIN_LSB +: 16];
    assign incoming[OP_META_LSB + META_TAG_LSB +: 10] = request_data[port][REQ_TAG_LSB +: 10];
    assign incoming[OP_META_LSB + META_PORT_LSB +: 2] = 2'(port);
    assign incoming[OP_META_LSB + META_NO_SNOOP] = request_data[port][REQ_NO_SNOOP];
    assign incoming[OP_META_LSB + META_ALLOW] = request_data[port][REQ_ALLOW];
    assign incoming[OP_META_LSB + META_ACCESS_LSB +: 2] = request_data[port][REQ_ACCESS_LSB +: 2];
    assign incoming[OP_BITS +: 2] = bank_of(page);

    assign push = request_valid[port] & ready;
    assign pop = port_grant[port];
    assign valid_extended = {1'b0, valid};

    // Shift toward the head on a pop, append behind the last entry
    always_comb begin
      for (int slot = 0; slot < PORT_DEPTH; slot++) begin
        after_pop[slot] = pop ? valid_extended[slot+1] : valid[slot];
        shift[slot] = pop & valid_extended[slot+1];
      end
      for (int slot = 0; slot < PORT_DEPTH; slot++) begin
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
        ready <= 1'b0;
      end else begin
        valid <= after_pop | push_at;
        ready <= ~(after_pop[PORT_DEPTH-1] | push_at[PORT_DEPTH-1]);
      end
    end

for (genvar slot = 0; slot < PORT_DEPTH; slot++) begin : g_entry
      logic                 gated_clk;
      logic [OP_BITS+1:0]     stored;

      s2ac_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[slot]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (slot == PORT_DEPTH - 1) begin : g_tail
        always_ff @(posedge gated_clk) begin
          stored <= incoming;
        end
      end else begin : g_body
        always_ff @(posedge gated_clk) begin
          stored <= shift[slot] ? entry[slot+1] : incoming;
        end
      end

      assign entry[slot] = stored;
    end

    assign request_ready[port] = ready;
    assign port_head_valid[port] = valid[0];
    assign port_head_data[port] = entry[0][OP_BITS-1:0];
    assign port_head_bank[port] = entry[0][OP_BITS +: 2];
  end

  // Fill and replay channels
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_channel
    logic                   fill_landed;
    logic [FILL_BITS-1:0]   fill_landing;
    logic                   replay_landed;
    logic [OP_BITS-1:0]     replay_landing;
    logic                   fill_returned;
    logic                   replay_returned;

    // Land the long east-to-west wires in a register first
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_landed <= 1'b0;
        replay_landed <= 1'b0;
        fill_returned <= 1'b0;
        replay_returned <= 1'b0;
      end else begin
        fill_landed <= fill_valid[bank];
        replay_landed <= replay_valid[bank];
        fill_returned <= fill_issue[bank];
        replay_returned <= replay_issue[bank];
      end
    end

    always_ff @(posedge clk) begin
      fill_landing <= {fill_kind[bank], fill_data[bank]};
      replay_landing <= replay_data[bank];
    end

    assign fill_credit[bank] = fill_returned;
    assign replay_credit[bank] = replay_returned;

    // Fill buffer
    logic [FILL_DEPTH-1:0]                 fill_valid_q;
    logic [FILL_DEPTH-1:0][FILL_BITS-1:0]  fill_entry;
    logic [FILL_DEPTH:0]                   fill_valid_extended;
    logic [FILL_DEPTH-1:0]                 fill_after_pop;
    logic [FILL_DEPTH-1:0]                 fill_push_at;
    logic [FILL_DEPTH-1:0]                 fill_shift;
    logic [FILL_DEPTH-1:0]                 fill_load;

    assign fill_valid_extended = {1'b0, fill_valid_q};

    always_comb begin
      for (int slot = 0; slot < FILL_DEPTH; slot++) begin
        fill_after_pop[slot] = fill_issue[bank] ? fill_valid_extended[slot+1] : fill_valid_q[slot];
        fill_shift[slot] = fill_issue[bank] & fill_valid_extended[slot+1];
      end
      for (int slot = 0; slot < FILL_DEPTH; slot++) begin
        if (slot == 0) begin
          fill_push_at[slot] = fill_landed & ~fill_after_pop[slot];
        end else begin
          fill_push_at[slot] = fill_landed & ~fill_after_pop[slot] & fill_after_pop[slot-1];
        end
        fill_load[slot] = fill_shift[slot] | fill_push_at[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_valid_q <= '0;
      end else begin
        fill_valid_q <= fill_after_pop | fill_push_at;
      end
    end

for (genvar slot = 0; slot < FILL_DEPTH; slot++) begin : g_fill_entry
      logic                 gated_clk;
      logic [FILL_BITS-1:0]   stored;

      s2ac_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (slot == FILL_DEPTH - 1) begin : g_tail
        always_ff @(posedge gated_clk) begin
          stored <= fill_landing;
        end
      end else begin : g_body
        always_ff @(posedge gated_clk) begin
          stored <= fill_shift[slot] ? fill_entry[slot+1] : fill_landing;
        end
      end

      assign fill_entry[slot] = stored;
    end

    assign fill_head_valid[bank] = fill_valid_q[0];
    assign fill_head_kind[bank] = fill_entry[0][OP_BITS +: 3];
    assign fill_head_data[bank] = fill_entry[0][OP_BITS-1:0];

    // Replay buffer
    logic [REPLAY_DEPTH-1:0]               replay_valid_q;
    logic [REPLAY_DEPTH-1:0][OP_BITS-1:0]  replay_entry;
    logic [REPLAY_DEPTH:0]                 replay_valid_extended;
    logic [REPLAY_DEPTH-1:0]               replay_after_pop;
    logic [REPLAY_DEPTH-1:0]               replay_push_at;
    logic [REPLAY_DEPTH-1:0]               replay_shift;
    logic [REPLAY_DEPTH-1:0]               replay_load;

    assign replay_valid_extended = {1'b0, replay_valid_q};

    always_comb begin
      for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
        replay_after_pop[slot] = replay_issue[bank] ? replay_valid_extended[slot+1] : replay_valid_q[slot];
        replay_shift[slot] = replay_issue[bank] & replay_valid_extended[slot+1];
      end
      for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
        if (slot == 0) begin
          replay_push_at[slot] = replay_landed & ~replay_after_pop[slot];
        end else begin
          replay_push_at[slot] = replay_landed & ~replay_after_pop[slot] & replay_after_pop[slot-1];
        end
        replay_load[slot] = replay_shift[slot] | replay_push_at[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        replay_valid_q <= '0;
      end else begin
        replay_valid_q <= replay_after_pop | replay_push_at;
      end
    end

for (genvar slot = 0; slot < REPLAY_DEPTH; slot++) begin : g_replay_entry
      logic                 gated_clk;
      logic [OP_BITS-1:0]   stored;

      s2ac_clock_gate u_gate (
        .clk         (clk),
        .enable      (replay_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (slot == REPLAY_DEPTH - 1) begin : g_tail
        always_ff @(posedge gated_clk) begin
          stored <= replay_landing;
        end
      end else begin : g_body
        always_ff @(posedge gated_clk) begin
          stored <= replay_shift[slot] ? replay_entry[slot+1] : replay_landing;
        end
      end

      assign replay_entry[slot] = stored;
    end

    assign replay_head_valid[bank] = replay_valid_q[0];
    assign replay_head[bank] = replay_entry[0];
    assign replay_head_port[bank] = replay_entry[0][OP_META_LSB + META_PORT_LSB +: 2];
  end

  // Bank-slot arbitration state
  logic [BANKS-1:0]        fill_second_slot;
  logic [BANKS-1:0][3:0]   credits;
  logic [BANKS-1:0]        credit_returned;
  logic [BANKS-1:0][1:0]   round_robin;

  // Bank-slot arbitration
  logic [BANKS-1:0]        replay_candidate;
  logic [BANKS-1:0][1:0]   replay_port;
  logic [PORTS-1:0]        port_replayed;
  logic [BANKS-1:0]        bank_open;
  logic [PORTS-1:0]        bank_grant [BANKS];
  logic [BANKS-1:0]        lookup_issue;

  always_comb begin
    // Fill or invalidation first, and never in the slot after a fill
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_issue[bank] = fill_head_valid[bank] & ~fill_second_slot[bank];
      replay_candidate[bank] = replay_head_valid[bank] & ~fill_head_valid[bank] & ~fill_second_slot[bank];
      replay_port[bank] = replay_head_port[bank];
    end

    // Replay next, the lower bank first when two replay to one port
    for (int bank = 0; bank < BANKS; bank++) begin
      replay_issue[bank] = replay_candidate[bank];
      for (int lower = 0; lower < BANKS; lower++) begin
        if (lower < bank && replay_candidate[lower] && replay_port[lower] == replay_port[bank]) begin
          replay_issue[bank] = 1'b0;
        end
      end
    end

    // Hold back a port whose replay takes its attribute slot
    port_replayed = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (replay_candidate[bank]) begin
        port_replayed[replay_port[bank]] = 1'b1;
      end
    end

    // Ports last, in round-robin order, while the bank has a credit. A credit
    // that lands this cycle is usable at once, which keeps the round trip at 8.
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = ~fill_second_slot[bank] & ~fill_head_valid[bank] & ~replay_issue[bank] & ((credits[bank] != 4'd0) | credit_returned[bank]);
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      logic found;
      logic [1:0] port;
      logic [PORTS-1:0] grant;
      found = 1'b0;
      grant = '0;
      for (int offset = 0; offset < PORTS; offset++) begin
        port = round_robin[bank] + 2'(offset);
        if (!found && bank_open[bank] && port_head_valid[port] && !port_replayed[port] && port_head_bank[port] == 2'(bank)) begin
          grant[port] = 1'b1;
          found = 1'b1;
        end
      end
      bank_grant[bank] = grant;
    end

    port_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      port_grant = port_grant | bank_grant[bank];
      lookup_issue[bank] = |bank_grant[bank];
    end
  end

  // Arbitration state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_second_slot <= '0;
      credit_returned <= '0;
      round_robin <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        credits[bank] <= 4'(MISS_CREDITS);
      end
    end else begin
      credit_returned <= hit_credit;
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_second_slot[bank] <= fill_issue[bank] & (fill_head_kind[bank] == OP_FILL_PAGE || fill_head_kind[bank] == OP_FILL_REGION);
        credits[bank] <= credits[bank] - 4'(lookup_issue[bank]) + 4'(credit_returned[bank]);
        for (int port = 0; port < PORTS; port++) begin
          logic [PORTS-1:0] grant;
          grant = bank_grant[bank];
          if (grant[port]) begin
            round_robin[bank] <= 2'(port + 1);
          end
        end
      end
    end
  end

  // Bank-slot register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= fill_issue | replay_issue | lookup_issue;
    end
  end

  logic [BANKS-1:0][OP_BITS-1:0] lookup_data;

  // Select the granted port's word, the grant being one-hot
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [PORTS-1:0] grant;
      logic [OP_BITS-1:0] word;
      grant = bank_grant[bank];
      word = '0;
      for (int port = 0; port < PORTS; port++) begin
        word = word | ({OP_BITS{grant[port]}} & port_head_data[port]);
      end
      lookup_data[bank] = word;
    end
  end

  // Merge the slot's word as an AND-OR, the three sources being exclusive
  // A fill or replay closes the bank to the ports, so the grant, which is
  // the latest select, passes only one gate level.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      op_kind[bank] <= fill_issue[bank] ? fill_head_kind[bank] : OP_LOOKUP;
      op_data[bank] <= ({OP_BITS{fill_issue[bank]}} & fill_head_data[bank]) | ({OP_BITS{replay_issue[bank]}} & replay_head[bank]) | lookup_data[bank];
    end
  end

endmodule
