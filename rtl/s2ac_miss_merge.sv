// Miss-merge table
module s2ac_miss_merge
  import s2ac_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // Walker link
  output logic                          walk_req_valid,
  input  logic                          walk_req_ready,
  output logic [71:0]                   walk_req_data,
  input  logic                          walk_rsp_valid,
  output logic                          walk_rsp_ready,
  input  logic [95:0]                   walk_rsp_data,

  // Miss queue heads
  output logic [BANKS-1:0]              queue_pull,
  input  logic [BANKS-1:0]              queue_valid,
  input  logic [BANKS-1:0]              queue_flagged,
  input  logic [BANKS-1:0][OP_BITS-1:0] queue_data,

  // Markers from the merge input register
  input  logic [BANKS-1:0]              result_valid,
  input  logic [BANKS-1:0][1:0]         result_kind,
  input  logic [BANKS-1:0][OP_BITS-1:0] result_data,

  // Replay channels to the distributor
  output logic [BANKS-1:0]              replay_valid,
  output logic [BANKS-1:0][OP_BITS-1:0] replay_data,
  input  logic [BANKS-1:0]              replay_credit,

  // Fills and invalidations to the distributor
  output logic [BANKS-1:0]              fill_valid,
  output logic [BANKS-1:0][2:0]         fill_kind,
  output logic [BANKS-1:0][OP_BITS-1:0] fill_data,
  input  logic [BANKS-1:0]              fill_credit,

  // Invalidation acknowledgements
  output logic                          inval_taken,
  output logic [7:0]                    inval_sequence,
  input  logic                          ack_valid,
  input  logic [7:0]                    ack_sequence,
  output logic                          ack_taken,

  // Domain context cache
  output logic                          context_lookup,
  input  logic                          context_ready,
  output logic [15:0]                   context_domain,
  input  logic                          context_valid,
  input  logic                          context_hit,
  input  logic [1:0]                    context_type,
  input  logic                          context_snoop,
  output logic                          context_write,
  output logic [15:0]                   context_write_domain,
  output logic [1:0]                    context_write_type,
  output logic                          context_write_snoop,
  output logic                          context_clear,
  output logic                          context_clear_all,
  output logic [7:0]                    context_clear_index,

  // Register events
  output logic                          walk_event,
  output logic                          inval_event,
  output logic [4:0]                    walks_in_use
);

  localparam int ENTRIES = WALKS;
  localparam int HALF = ENTRIES / 2;
  localparam int KEY_BITS = 56;

  typedef enum logic [2:0] {
    FREE,
    ISSUE,
    WALK,
    FILL,
    DRAIN
  } entry_state_t;

  // Walk entries. A segment never holds more than 8 misses, because all of
  // them come from one bank and each holds one of its credits.
  entry_state_t [ENTRIES-1:0]         state;
  logic [ENTRIES-1:0]                 owed;
  logic [ENTRIES-1:0]                 context_known;
  logic [ENTRIES-1:0][2:0]            context_bits;
  logic [ENTRIES-1:0][3:0]            parked;
  logic [ENTRIES-1:0][3:0]            read_slot;
  logic [ENTRIES-1:0][KEY_BITS-1:0]   key;
  logic [ENTRIES-1:0][BANKS-1:0]      stored_match;
  logic [ENTRIES-1:0]                 staged;
  logic [1:0][KEY_BITS-1:0]           staged_key;
  logic [1:0][1:0]                    staged_access;
  logic [1:0][1:0]                    staged_bank;
  logic [ENTRIES-1:0][15:0]           key_domain;
  logic [ENTRIES-1:0][21:0]           key_block;
  logic [ENTRIES-1:0][1:0]            access;
  logic [ENTRIES-1:0][1:0]            entry_bank;

  // Bank of each entry, one-hot
  logic [ENTRIES-1:0][BANKS-1:0]      bank_select;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_bank_select
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign bank_select[entry][bank] = entry_bank[entry] == 2'(bank);
    end
  end

  // Offer stage, two registers at the head of each bank's queue
  logic [BANKS-1:0]              offer_valid;
  logic [BANKS-1:0][OP_BITS-1:0] offer_data;
  logic [BANKS-1:0]              offer_taken;
  logic [BANKS-1:0]              readout_room;
  logic [BANKS-1:0]              readout_start;
  logic [BANKS-1:0]              readout_valid;
  logic [OP_BITS-1:0]            readout_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer
    s2ac_miss_offer u_offer (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .pull          (queue_pull[bank]),
      .queue_valid   (queue_valid[bank]),
      .queue_flagged (queue_flagged[bank]),
      .queue_data    (queue_data[bank]),
      .result_valid  (result_valid[bank]),
      .result_kind   (result_kind[bank]),
      .result_data   (result_data[bank]),
      .offer_valid   (offer_valid[bank]),
      .offer_data    (offer_data[bank]),
      .offer_taken   (offer_taken[bank]),
      .readout_room  (readout_room[bank]),
      .readout_start (readout_start[bank]),
      .readout_valid (readout_valid[bank]),
      .readout_data  (readout_data),
      .replay_valid  (replay_valid[bank]),
      .replay_data   (replay_data[bank]),
      .replay_credit (replay_credit[bank])
    );
  end

  // Parking SRAM read-out, the lowest draining entry first
  logic [ENTRIES-1:0]                 drain_ready;
  logic [ENTRIES-1:0]                 readout_pick;
  logic [6:0]                         readout_address;
  logic [1:0]                         busy;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_ready[entry] = (state[entry] == DRAIN) & (read_slot[entry] != parked[entry]) & |(bank_select[entry] & readout_room);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      readout_pick[entry] = drain_ready[entry];
      for (int lower = 0; lower < entry; lower++) begin
        if (drain_ready[lower]) begin
          readout_pick[entry] = 1'b0;
        end
      end
    end
    busy[0] = |drain_ready[HALF-1:0];
    busy[1] = ~busy[0] & |drain_ready[ENTRIES-1:HALF];
    readout_address = '0;
    readout_start = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      readout_address = readout_address | ({7{readout_pick[entry]}} & {3'(entry % HALF), read_slot[entry]});
      readout_start = readout_start | ({BANKS{readout_pick[entry]}} & bank_select[entry]);
    end
  end

  // Free entries in each parking SRAM
  logic [ENTRIES-1:0] free;
  logic [1:0]         free_any;
  logic [1:0][2:0]    free_index;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free[entry] = state[entry] == FREE;
    end
    for (int half = 0; half < 2; half++) begin
      free_any[half] = 1'b0;
      free_index[half] = '0;
      for (int slot = HALF - 1; slot >= 0; slot--) begin
        if (free[half * HALF + slot]) begin
          free_any[half] = 1'b1;
          free_index[half] = 3'(slot);
        end
      end
    end
  end

  // Pick one candidate miss from banks 0 and 1, another from banks 2 and 3
  logic [1:0]                    pick_upper;
  logic [1:0]                    candidate_valid;
  logic [1:0]                    candidate_bank [2];
  logic [OP_BITS-1:0]            candidate_data [2];
  logic [ENTRIES-1:0]            match [2];
  logic [1:0]                    matched;
  logic [1:0]                    matched_sram;
  logic [1:0][2:0]               matched_index;
  logic [1:0][3:0]               matched_slot;

  // The bank of each pair is chosen from registered state, so that the head
  // compare starts from a flop select. The choice alternates while both banks
  // have a head and stays on one bank while only it has one.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      candidate_valid[pair] = pick_upper[pair] ? offer_valid[2 * pair + 1] : offer_valid[2 * pair];
      candidate_bank[pair] = {1'(pair), pick_upper[pair]};
      candidate_data[pair] = pick_upper[pair] ? offer_data[2 * pair + 1] : offer_data[2 * pair];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_upper <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pick_upper[pair] <= pick_upper[pair] ? ~offer_valid[2 * pair] : offer_valid[2 * pair + 1];
      end
    end
  end

  // Compare every offer head with every entry waiting for its walk or fill
  // Each head is compared on its own and the pair's choice selects the
  // result, so that the compare does not wait for the candidate select.
  logic [ENTRIES-1:0]            waiting;
  logic [BANKS-1:0][ENTRIES-1:0] offer_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting[entry] = state[entry] == ISSUE || state[entry] == WALK || state[entry] == FILL;
    end
  end

  // An entry allocated in the last cycle still has its key in a staging
  // register, so each offer is also compared with both staged keys, and the
  // entry's staging bit selects between the two results by an AND-OR. A key
  // select ahead of the compares would put the bit's fan-out to every key
  // bit into the loop.
  logic [1:0][BANKS-1:0]          staged_match;
  logic [BANKS-1:0][KEY_BITS-1:0] offer_key;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer_key
    assign offer_key[bank] = offer_data[bank][KEY_BITS-1:0];
  end

  for (genvar half = 0; half < 2; half++) begin : g_staged_match
    s2ac_key_match #(
      .KEY_BITS (KEY_BITS)
    ) u_match (
      .key       (staged_key[half]),
      .offer_key (offer_key),
      .same      (staged_match[half])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer_match
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic same;
      assign same = (staged[entry] & staged_match[entry / HALF][bank]) |
                    (~staged[entry] & stored_match[entry][bank]);
      assign offer_match[bank][entry] = waiting[entry] & same;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [ENTRIES-1:0] hit;
      logic [3:0]         slot;
      logic [2:0]         index;
      // An AND-OR select, not a multiplexer: synthesis moves a multiplexer
      // in front of the compares that feed it (operator sharing), which put
      // the key select and its fan-out back into the loop.
      hit = ({ENTRIES{pick_upper[pair]}} & offer_match[2 * pair + 1]) |
            ({ENTRIES{~pick_upper[pair]}} & offer_match[2 * pair]);
      slot = '0;
      index = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot = slot | ({4{hit[entry]}} & parked[entry]);
        index = index | ({3{hit[entry]}} & 3'(entry % HALF));
      end
      match[pair] = hit;
      matched_slot[pair] = slot;
      matched_index[pair] = index;
      matched[pair] = |hit;
      matched_sram[pair] = |hit[ENTRIES-1:HALF];
    end
  end

  // Take the first candidate, then the second only on the other SRAM
  logic [1:0]      take;
  logic [1:0]      sram;
  logic [1:0][1:0] blocked;

  always_comb begin
    blocked[0] = busy;
    if (matched[0]) begin
      sram[0] = matched_sram[0];
      take[0] = candidate_valid[0] & ~blocked[0][matched_sram[0]];
    end else begin
      sram[0] = ~(free_any[0] & ~blocked[0][0]);
      take[0] = candidate_valid[0] & ((free_any[0] & ~blocked[0][0]) | (free_any[1] & ~blocked[0][1]));
    end

    blocked[1] = busy;
    if (take[0]) begin
      blocked[1][sram[0]] = 1'b1;
    end
    if (matched[1]) begin
      sram[1] = matched_sram[1];
      take[1] = candidate_valid[1] & ~blocked[1][matched_sram[1]];
    end else begin
      sram[1] = ~(free_any[0] & ~blocked[1][0]);
      take[1] = candidate_valid[1] & ((free_any[0] & ~blocked[1][0]) | (free_any[1] & ~blocked[1][1]));
    end

    offer_taken = '0;
    for (int pair = 0; pair < 2; pair++) begin
      if (take[pair]) begin
        offer_taken[candidate_bank[pair]] = 1'b1;
      end
    end
  end

  // Entries written by a take
  logic [ENTRIES-1:0] allocate [2];
  logic [ENTRIES-1:0] append [2];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      allocate[pair] = '0;
      append[pair] = '0;
      if (take[pair] && matched[pair]) begin
        append[pair] = match[pair];
      end else if (take[pair]) begin
        allocate[pair][{sram[pair], free_index[sram[pair]]}] = 1'b1;
      end
    end
  end

  // Parking SRAM input registers. The SRAM pins are driven from flops so that
  // the match path ends at a register, and every access decided in a cycle
  // reaches its SRAM one edge later, in the same order.
  logic [1:0]        park_enable;
  logic [1:0]        park_write;
  logic [1:0][6:0]   park_address;
  logic [1:0][15:0]  park_wdata;
  logic [1:0][63:0]  park_rdata;
  logic [1:0]        next_enable;
  logic [1:0][6:0]   next_address;
  logic [1:0][15:0]  next_wdata;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      next_enable[half] = busy[half];
      next_address[half] = readout_address;
      next_wdata[half] = candidate_data[0][OP_META_LSB +: 16];
      for (int pair = 0; pair < 2; pair++) begin
        if (take[pair] && sram[pair] == 1'(half)) begin
          next_enable[half] = 1'b1;
          next_address[half] = matched[pair] ? {matched_index[pair], matched_slot[pair]} : {free_index[half], 4'd0};
          next_wdata[half] = candidate_data[pair][OP_META_LSB +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_enable <= '0;
    end else begin
      park_enable <= next_enable;
    end
  end

  always_ff @(posedge clk) begin
    park_write <= ~busy;
    park_address <= next_address;
    park_wdata <= next_wdata;
  end

  for (genvar half = 0; half < 2; half++) begin : g_park
    s2ac_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (park_enable[half]),
      .we    (park_write[half]),
      .addr  (park_address[half]),
      .wdata ({48'd0, park_wdata[half]}),
      .rdata (park_rdata[half])
    );
  end

  // Read-out pipeline: SRAM input register, then SRAM output
  // The entry and its bank travel one-hot, so the key and bank selects at the
  // end are AND-OR trees from flops.
  logic [1:0][BANKS-1:0]   readout_stage_bank;
  logic [1:0][ENTRIES-1:0] readout_stage_entry;
  logic [KEY_BITS-1:0]     readout_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_stage_bank <= '0;
    end else begin
      readout_stage_bank <= {readout_stage_bank[0], readout_start};
    end
  end

  always_ff @(posedge clk) begin
    readout_stage_entry <= {readout_stage_entry[0], readout_pick};
  end

  always_comb begin
    readout_key = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      readout_key = readout_key | ({KEY_BITS{readout_stage_entry[1][entry]}} & key[entry]);
    end
  end

  assign readout_valid = readout_stage_bank[1];
  assign readout_data[KEY_BITS-1:0] = readout_key;
  assign readout_data[OP_META_LSB +: 16] = 16'(park_rdata[|readout_stage_entry[1][ENTRIES-1:HALF]]);

  // Markers, registered on arrival like the miss queues' hold-back
  logic [ENTRIES-1:0] marker_seen;
  logic [ENTRIES-1:0] marker;

  always_comb begin
    marker_seen = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] walk;
      walk = 4'(result_data[bank] >> (OP_META_LSB + FMETA_WALK_LSB));
      if (result_valid[bank] && result_kind[bank] == RES_MARKER) begin
        marker_seen[walk] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker <= '0;
    end else begin
      marker <= marker_seen;
    end
  end

  // Walker response buffer
  logic [1:0]        response_valid;
  logic              response_ready;
  logic              ack_sent;
  logic              inval_accepted;
  logic [2:0]        unacknowledged;
  logic [2:0]        unacknowledged_next;
  logic              response_pop;
  logic [1:0]        response_after_pop;
  logic [1:0]        response_push_at;

  always_comb begin
    response_after_pop[0] = response_pop ? response_valid[1] : response_valid[0];
    response_after_pop[1] = response_pop ? 1'b0 : response_valid[1];
    response_push_at[0] = walk_rsp_valid & response_ready & ~response_after_pop[0];
    response_push_at[1] = walk_rsp_valid & response_ready & ~response_after_pop[1] & response_after_pop[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= '0;
      response_ready <= 1'b0;
    end else begin
      response_valid <= response_after_pop | response_push_at;
      response_ready <= ~(response_after_pop[1] | response_push_at[1]) & (unacknowledged_next < 3'(INVAL_PENDING));
    end
  end

  // Count invalidations from the port to their acknowledgement. A word is
  // accepted only while fewer than 4 are counted, because its kind is not
  // known before it is taken.
  assign inval_accepted = walk_rsp_valid & response_ready & (walk_rsp_data[WRSP_KIND_LSB +: 2] != RSP_RESULT);
  assign unacknowledged_next = unacknowledged + 3'(inval_accepted) - 3'(ack_sent);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unacknowledged <= '0;
    end else begin
      unacknowledged <= unacknowledged_next;
    end
  end

  logic               response_head_clk;
  logic               response_tail_clk;
  logic [95:0]        response_head;
  logic [95:0]        response_tail;
  logic [ENTRIES-1:0] response_head_walk;
  logic [ENTRIES-1:0] response_tail_walk;
  logic [ENTRIES-1:0] incoming_walk;

  // Decode the walk identifier on the way in
  always_comb begin
    incoming_walk = '0;
    incoming_walk[walk_rsp_data[WRSP_ID_LSB +: 4]] = 1'b1;
  end

  s2ac_clock_gate u_response_head_gate (
    .clk         (clk),
    .enable      ((response_pop & response_valid[1]) | response_push_at[0]),
    .test_enable (scan_en),
    .gated_clk   (response_head_clk)
  );

  s2ac_clock_gate u_response_tail_gate (
    .clk         (clk),
    .enable      (response_push_at[1]),
    .test_enable (scan_en),
    .gated_clk   (response_tail_clk)
  );

  // A loaded head takes the tail whenever the tail is valid
  always_ff @(posedge response_head_clk) begin
    response_head <= response_valid[1] ? response_tail : walk_rsp_data;
    response_head_walk <= response_valid[1] ? response_tail_walk : incoming_walk;
  end

  always_ff @(posedge response_tail_clk) begin
    response_tail <= walk_rsp_data;
    response_tail_walk <= incoming_walk;
  end


  assign walk_rsp_ready = response_ready;

  // Decode the response at the head
  logic [95:0]        response;
  logic [1:0]         response_kind;
  logic [3:0]         response_walk;
  logic               response_result;
  logic               response_inval;
  logic [BANKS-1:0]   result_bank;
  logic               result_walking;
  logic               result_known;
  logic [2:0]         result_context;
  logic [3:0]         fill_credits [BANKS];
  logic [BANKS-1:0]   fill_room;
  logic               fill_room_all;

  assign response = response_head;
  assign response_kind = response[WRSP_KIND_LSB +: 2];
  assign response_walk = response[WRSP_ID_LSB +: 4];
  assign response_result = response_valid[0] & (response_kind == RSP_RESULT);
  assign response_inval = response_valid[0] & (response_kind != RSP_RESULT);

  // Select the walk entry's fields by the one-hot identifier
  always_comb begin
    result_bank = '0;
    result_walking = 1'b0;
    result_known = 1'b0;
    result_context = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result_bank = result_bank | ({BANKS{response_head_walk[entry]}} & bank_select[entry]);
      result_walking = result_walking | (response_head_walk[entry] & (state[entry] == WALK));
      result_known = result_known | (response_head_walk[entry] & context_known[entry]);
      result_context = result_context | ({3{response_head_walk[entry]}} & context_bits[entry]);
    end
  end

  always_comb begin
    fill_room_all = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_room[bank] = fill_credits[bank] != 4'd0;
      fill_room_all = fill_room_all & fill_room[bank];
    end
  end

  // A result to a live walk becomes a fill; any other result is dropped
  logic result_fill;
  logic result_drop;
  logic inval_go;

  assign result_fill = response_result & result_walking & |(result_bank & fill_room);
  assign result_drop = response_result & ~result_walking;
  assign inval_go = response_inval & fill_room_all;
  assign response_pop = result_fill | result_drop | inval_go;

  // Combine the result with the walk's domain context
  logic [1:0] domain_type;
  logic       domain_snoop;
  logic [1:0] entry_type;
  logic [2:0] fill_op;
  logic [OP_BITS-1:0] result_word;
  logic [OP_BITS-1:0] inval_word;
  logic [2:0] inval_op;

  always_comb begin
    if (result_known) begin
      domain_type = result_context[1:0];
      domain_snoop = result_context[2];
    end else if (response[WRSP_CTX_PRESENT]) begin
      domain_type = response[WRSP_CTX_TYPE_LSB +: 2];
      domain_snoop = response[WRSP_CTX_FORCE_SNOOP];
    end else begin
      domain_type = TYPE_UC;
      domain_snoop = 1'b1;
    end
    entry_type = response[WRSP_USE_DEFAULT] ? domain_type : response[WRSP_TYPE_LSB +: 2];

    result_word = '0;
    result_word[OP_PAGE_LSB +: 40] = response[WRSP_PAGE_LSB +: 40];
    result_word[OP_DOMAIN_LSB +: 16] = response[WRSP_DOMAIN_LSB +: 16];
    result_word[OP_META_LSB + FMETA_ATTR_LSB + EATTR_TYPE_LSB +: 2] = entry_type;
    result_word[OP_META_LSB + FMETA_ATTR_LSB + EATTR_SNOOP_OVERRIDE] = response[WRSP_SNOOP_OVERRIDE] | domain_snoop;
    result_word[OP_META_LSB + FMETA_ATTR_LSB + EATTR_CACHEABLE] = response[WRSP_CACHEABLE];
    result_word[OP_META_LSB + FMETA_ATTR_LSB + EATTR_READ] = response[WRSP_READ];
    result_word[OP_META_LSB + FMETA_ATTR_LSB + EATTR_WRITE] = response[WRSP_WRITE];
    result_word[OP_META_LSB + FMETA_ATTR_LSB + EATTR_FAULT] = response[WRSP_FAULT];
    result_word[OP_META_LSB + FMETA_GIGA] = response[WRSP_SIZE_LSB +: 2] == 2'd2;
    result_word[OP_META_LSB + FMETA_WALK_LSB +: 4] = response_walk;

    case (response[WRSP_SIZE_LSB +: 2])
      2'd1, 2'd2: fill_op = OP_FILL_REGION;
      default: fill_op = OP_FILL_PAGE;
    endcase

    inval_word = '0;
    inval_word[OP_PAGE_LSB +: 40] = response[WRSP_PAGE_LSB +: 40];
    inval_word[OP_DOMAIN_LSB +: 16] = response[WRSP_DOMAIN_LSB +: 16];
    case (response_kind)
      RSP_INV_PAGE: inval_op = OP_INV_PAGE;
      RSP_INV_DOMAIN: inval_op = OP_INV_DOMAIN;
      default: inval_op = OP_INV_ALL;
    endcase
  end

  // Fill send registers and their credits
  logic [BANKS-1:0] fill_credit_landed;
  logic [BANKS-1:0] fill_send;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_send[bank] = inval_go | (result_fill & result_bank[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= '0;
      fill_credit_landed <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_credits[bank] <= 4'(FILL_CREDITS);
      end
    end else begin
      fill_valid <= fill_send;
      fill_credit_landed <= fill_credit;
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_credits[bank] <= fill_credits[bank] - 4'(fill_send[bank]) + 4'(fill_credit_landed[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_kind[bank] <= response_inval ? inval_op : fill_op;
      fill_data[bank] <= response_inval ? inval_word : result_word;
    end
  end

  // Context cache writes and clears, in walker response order
  assign context_write = result_fill & ~result_known & response[WRSP_CTX_PRESENT];
  assign context_write_domain = response[WRSP_DOMAIN_LSB +: 16];
  assign context_write_type = response[WRSP_CTX_TYPE_LSB +: 2];
  assign context_write_snoop = response[WRSP_CTX_FORCE_SNOOP];
  assign context_clear = inval_go & (response_kind != RSP_INV_PAGE);
  assign context_clear_all = response_kind == RSP_INV_ALL;
  assign context_clear_index = response[WRSP_DOMAIN_LSB +: 8];

  // Entries without a result that an invalidation makes stale
  logic [ENTRIES-1:0] invalidated;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic same_domain;
      logic same_block;
      same_domain = key_domain[entry] == response[WRSP_DOMAIN_LSB +: 16];
      same_block = key_block[entry] == response[WRSP_PAGE_LSB + 18 +: 22];
      case (response_kind)
        RSP_INV_PAGE: invalidated[entry] = inval_go & same_domain & same_block;
        RSP_INV_DOMAIN: invalidated[entry] = inval_go & same_domain;
        default: invalidated[entry] = inval_go;
      endcase
    end
  end

  // Walk issue: read the domain context, then queue the request
  // The entry to issue is picked one cycle ahead into a one-hot register. It
  // is checked again against the state when the lookup goes out and when the
  // request is sent, because an invalidation may make it stale in between.
  logic [ENTRIES-1:0] issuing;
  logic [ENTRIES-1:0] issue_pick;
  logic [ENTRIES-1:0] issue_select;
  logic [ENTRIES-1:0] lookup_select;
  logic               issue_go;
  logic               lookup_stage;
  logic               hold_valid;
  logic [71:0]        hold_word;
  logic               hold_taken;
  logic               issue_send;
  logic [ENTRIES-1:0] send;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      issuing[entry] = state[entry] == ISSUE;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      issue_pick[entry] = issuing[entry];
      for (int lower = 0; lower < entry; lower++) begin
        if (issuing[lower]) begin
          issue_pick[entry] = 1'b0;
        end
      end
    end
  end

  logic [15:0] issue_domain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_select <= '0;
    end else begin
      issue_select <= issue_pick;
    end
  end

  // Register the picked entry's domain for the context lookup
  logic [15:0] pick_domain;

  always_comb begin
    pick_domain = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_domain = pick_domain | ({16{issue_pick[entry]}} & key_domain[entry]);
    end
  end

  always_ff @(posedge clk) begin
    issue_domain <= pick_domain;
  end

  assign issue_go = |(issue_select & issuing) & ~lookup_stage & ~hold_valid & context_ready;
  assign context_lookup = issue_go;

  logic [KEY_BITS-1:0] lookup_key;
  logic [1:0]          lookup_access;
  logic [71:0]         walk_word;

  // Keys and access types stay fixed while an entry waits for its walk
  always_comb begin
    lookup_key = '0;
    lookup_access = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_key = lookup_key | ({KEY_BITS{lookup_select[entry]}} & key[entry]);
      lookup_access = lookup_access | ({2{lookup_select[entry]}} & access[entry]);
    end
  end

  assign context_domain = issue_domain;
  // Decide the send for each entry on its own, so that the state of an entry
  // waits only for its own invalidation compare
  assign send = {ENTRIES{lookup_stage & context_valid}} & lookup_select & issuing & ~invalidated;
  assign issue_send = |send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_stage <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      lookup_stage <= issue_go;
      if (issue_send) begin
        hold_valid <= 1'b1;
      end else if (hold_taken) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      lookup_select <= issue_select;
    end
    // Load the word at every lookup, since the buffer is always empty then
    if (lookup_stage) begin
      hold_word <= walk_word;
    end
  end

  // Walk identifier of the entry at the lookup stage
  logic [3:0] lookup_walk;

  always_comb begin
    lookup_walk = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_walk = lookup_walk | ({4{lookup_select[entry]}} & 4'(entry));
    end
  end

  // Form the walk request from the key captured at issue
  always_comb begin
    walk_word = '0;
    walk_word[WREQ_KIND] = 1'b0;
    walk_word[WREQ_CONTEXT] = ~context_hit;
    walk_word[WREQ_ID_LSB +: 4] = lookup_walk;
    walk_word[WREQ_DOMAIN_LSB +: 16] = lookup_key[OP_DOMAIN_LSB +: 16];
    walk_word[WREQ_PAGE_LSB +: 40] = lookup_key[OP_PAGE_LSB +: 40];
    walk_word[WREQ_ACCESS_LSB +: 2] = lookup_access;
  end

  // Walk request buffer: acknowledgements before walk requests
  // A walk request enters only as the presented word, so that an
  // acknowledgement that becomes due while it waits never queues behind it.
  logic [1:0]        request_valid;
  logic              request_pop;
  logic              request_push;
  logic [71:0]       request_word;
  logic [1:0]        request_after_pop;
  logic [1:0]        request_push_at;
  logic [71:0]       ack_word;

  always_comb begin
    ack_word = '0;
    ack_word[WREQ_KIND] = 1'b1;
    ack_word[WREQ_SEQ_LSB +: 8] = ack_sequence;
  end

  assign request_pop = request_valid[0] & walk_req_ready;
  assign ack_taken = ack_valid & ~request_valid[1];
  assign hold_taken = hold_valid & ~ack_valid & ~request_after_pop[0];
  assign request_push = ack_taken | hold_taken;
  assign request_word = ack_taken ? ack_word : hold_word;

  always_comb begin
    request_after_pop[0] = request_pop ? request_valid[1] : request_valid[0];
    request_after_pop[1] = request_pop ? 1'b0 : request_valid[1];
    request_push_at[0] = request_push & ~request_after_pop[0];
    request_push_at[1] = request_push & ~request_after_pop[1] & request_after_pop[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= request_after_pop | request_push_at;
    end
  end

  logic              request_head_clk;
  logic              request_tail_clk;
  logic [71:0]       request_head;
  logic [71:0]       request_tail;

  s2ac_clock_gate u_request_head_gate (
    .clk         (clk),
    .enable      ((request_pop & request_valid[1]) | request_push_at[0]),
    .test_enable (scan_en),
    .gated_clk   (request_head_clk)
  );

  s2ac_clock_gate u_request_tail_gate (
    .clk         (clk),
    .enable      (request_push_at[1]),
    .test_enable (scan_en),
    .gated_clk   (request_tail_clk)
  );

  always_ff @(posedge request_head_clk) begin
    request_head <= (request_pop & request_valid[1]) ? request_tail : request_word;
  end

  always_ff @(posedge request_tail_clk) begin
    request_tail <= request_word;
  end


  assign walk_req_valid = request_valid[0];
  assign walk_req_data = request_head;
  assign ack_sent = request_pop & request_head[WREQ_KIND];

  // Entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= FREE;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        case (state[entry])
          FREE: begin
            if (allocate[0][entry] || allocate[1][entry]) begin
              state[entry] <= ISSUE;
            end
          end
          ISSUE: begin
            if (invalidated[entry]) begin
              state[entry] <= DRAIN;
            end else if (send[entry]) begin
              state[entry] <= WALK;
            end
          end
          WALK: begin
            if (invalidated[entry]) begin
              state[entry] <= DRAIN;
            end else if (result_fill && response_head_walk[entry]) begin
              state[entry] <= FILL;
            end
          end
          FILL: begin
            if (marker[entry]) begin
              state[entry] <= DRAIN;
            end
          end
          DRAIN: begin
            if (read_slot[entry] == parked[entry] && !owed[entry] && !readout_pick[entry]) begin
              state[entry] <= FREE;
            end
          end
          default: begin
            state[entry] <= FREE;
          end
        endcase
      end
    end
  end

  // Entry counters and flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[0][entry] || allocate[1][entry]) begin
        parked[entry] <= 4'd1;
        read_slot[entry] <= '0;
        owed[entry] <= 1'b0;
      end else begin
        parked[entry] <= parked[entry] + 4'(append[0][entry] | append[1][entry]);
        if (readout_pick[entry]) begin
          read_slot[entry] <= read_slot[entry] + 4'd1;
        end
        if (send[entry]) begin
          owed[entry] <= 1'b1;
        end else if (response_result && response_pop && response_head_walk[entry]) begin
          owed[entry] <= 1'b0;
        end
      end
    end
  end

  // Key written into each half, from the candidate that allocates there
  // Only one candidate allocates in a half, so each half needs one select
  // rather than one for every entry.
  logic [1:0][KEY_BITS-1:0] half_key;
  logic [1:0][1:0]          half_access;
  logic [1:0][1:0]          half_bank;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic second;
      second = take[1] & ~matched[1] & (sram[1] == 1'(half));
      half_key[half] = second ? candidate_data[1][KEY_BITS-1:0] : candidate_data[0][KEY_BITS-1:0];
      half_access[half] = second ? candidate_data[1][OP_META_LSB + META_ACCESS_LSB +: 2] : candidate_data[0][OP_META_LSB + META_ACCESS_LSB +: 2];
      half_bank[half] = second ? candidate_bank[1] : candidate_bank[0];
    end
  end

  // Allocation staging registers
  // The allocation ends the one-cycle loop at these registers, and the entry
  // takes the staged key one edge later behind a clock gate whose enable
  // comes from a register. Until then every reader of the entry sees the
  // staged key, so each cycle sees the same keys as a direct write.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged <= '0;
    end else begin
      staged <= allocate[0] | allocate[1];
    end
  end

  always_ff @(posedge clk) begin
    staged_key <= half_key;
    staged_access <= half_access;
    staged_bank <= half_bank;
  end

  // Entry keys, written once at allocation
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                gated_clk;
    logic [KEY_BITS-1:0] stored_key;
    logic [1:0]          stored_access;
    logic [1:0]          stored_bank;
    logic                context_clk;
    logic                known;
    logic [2:0]          bits;
    logic                pending;

    assign pending = staged[entry];

    s2ac_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_key <= staged_key[entry / HALF];
      stored_access <= staged_access[entry / HALF];
      stored_bank <= staged_bank[entry / HALF];
    end

    s2ac_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (send[entry]),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      known <= context_hit;
      bits <= {context_snoop, context_type};
    end

    // The stored key's own compare with each offer, for the match
    s2ac_key_match #(
      .KEY_BITS (KEY_BITS)
    ) u_match (
      .key       (stored_key),
      .offer_key (offer_key),
      .same      (stored_match[entry])
    );

    assign key[entry] = pending ? staged_key[entry / HALF] : stored_key;
    assign key_domain[entry] = key[entry][OP_DOMAIN_LSB +: 16];
    assign key_block[entry] = key[entry][OP_PAGE_LSB + 18 +: 22];
    assign access[entry] = pending ? staged_access[entry / HALF] : stored_access;
    assign entry_bank[entry] = pending ? staged_bank[entry / HALF] : stored_bank;
    assign context_known[entry] = known;
    assign context_bits[entry] = bits;
  end

  // Events for the registers
  // Each half counts its entries in use into a register, and the halves are
  // added in the next cycle, because the count travels to the register block
  // at the south edge.
  logic [1:0][3:0] half_in_use;
  logic [4:0]      in_use;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_in_use <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        logic [3:0] count;
        count = '0;
        for (int slot = 0; slot < HALF; slot++) begin
          count = count + 4'(~free[half * HALF + slot]);
        end
        half_in_use[half] <= count;
      end
    end
  end

  assign in_use = 5'(half_in_use[0]) + 5'(half_in_use[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_event <= 1'b0;
      inval_event <= 1'b0;
      walks_in_use <= '0;
    end else begin
      walk_event <= request_pop & ~request_head[WREQ_KIND];
      inval_event <= inval_go;
      walks_in_use <= in_use;
    end
  end

  assign inval_taken = inval_go;
  assign inval_sequence = response[WRSP_SEQ_LSB +: 8];

endmodule
