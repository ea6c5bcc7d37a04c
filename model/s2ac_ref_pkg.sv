// S2AC reference model
package s2ac_ref_pkg;

  // Request word fields
  localparam int RQ_TAG = 0;
  localparam int RQ_PAGE = 10;
  localparam int RQ_DOMAIN = 50;
  localparam int RQ_NO_SNOOP = 66;
  localparam int RQ_ALLOW = 67;
  localparam int RQ_ACCESS = 68;
  localparam int RQ_REQUESTER = 70;

  // Walk request word fields
  localparam int WQ_KIND = 0;
  localparam int WQ_CONTEXT = 1;
  localparam int WQ_ID = 2;
  localparam int WQ_DOMAIN = 6;
  localparam int WQ_PAGE = 22;
  localparam int WQ_ACCESS = 62;
  localparam int WQ_SEQUENCE = 64;

  // Walk response word fields
  localparam int WS_KIND = 0;
  localparam int WS_ID = 2;
  localparam int WS_DOMAIN = 6;
  localparam int WS_PAGE = 22;
  localparam int WS_SIZE = 62;
  localparam int WS_TYPE = 64;
  localparam int WS_USE_DEFAULT = 66;
  localparam int WS_SNOOP_OVR = 67;
  localparam int WS_CACHEABLE = 68;
  localparam int WS_READ = 69;
  localparam int WS_WRITE = 70;
  localparam int WS_FAULT = 71;
  localparam int WS_CTX_PRESENT = 72;
  localparam int WS_CTX_TYPE = 73;
  localparam int WS_CTX_SNOOP = 75;
  localparam int WS_SEQUENCE = 76;
  localparam int WS_RESERVED = 84;

  // Response kinds
  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_INV_PAGE = 2'd1;
  localparam logic [1:0] KIND_INV_DOMAIN = 2'd2;
  localparam logic [1:0] KIND_INV_ALL = 2'd3;

  // Mapping sizes, also the size field of the attribute word
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // Memory types
  localparam logic [1:0] TYPE_UC = 2'd0;
  localparam logic [1:0] TYPE_WC = 2'd1;
  localparam logic [1:0] TYPE_WT = 2'd2;
  localparam logic [1:0] TYPE_WB = 2'd3;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_SCRATCH = 12'h014;
  localparam logic [11:0] REG_WALKS = 12'h018;
  localparam logic [11:0] REG_HIT_COUNT = 12'h020;
  localparam logic [11:0] REG_MISS_COUNT = 12'h024;
  localparam logic [11:0] REG_WALK_COUNT = 12'h028;
  localparam logic [11:0] REG_INVAL_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5332_4143;

  // Allowed-value states
  localparam int STATE_STICKY = -1;

  typedef struct packed {
    logic [9:0]  tag;
    logic [39:0] page;
    logic [15:0] domain;
    logic        no_snoop;
    logic        allow;
    logic [1:0]  access;
    logic [15:0] requester;
  } request_t;

  // Walker memory entry
  typedef struct packed {
    logic       use_default;
    logic [1:0] mtype;
    logic       snoop_override;
    logic       cacheable;
    logic       read;
    logic       write;
    logic       fault;
  } pte_t;

  // Domain context
  typedef struct packed {
    logic [1:0] mtype;
    logic       force_snoop;
  } context_t;

  // Entry as held by a bank, after the context is applied
  typedef struct packed {
    logic [1:0] mtype;
    logic       snoop_override;
    logic       cacheable;
    logic       read;
    logic       write;
    logic       fault;
    logic [1:0] size;
  } entry_t;

  typedef struct packed {
    entry_t value;
    int     state;
  } allowed_t;

  typedef struct packed {
    pte_t pte;
    int   state;
  } pte_version_t;

  typedef struct packed {
    context_t ctx;
    int       state;
  } context_version_t;

  // Bank hash and set index
  function automatic logic [1:0] bank_of(logic [39:0] page);
    logic [1:0] bank;
    bank = 2'd0;
    for (int pair = 0; pair < 8; pair++) begin
      bank = bank ^ page[2*pair +: 2];
    end
    return bank;
  endfunction

  function automatic logic [7:0] set_of(logic [39:0] page);
    return page[9:2];
  endfunction

  // Build a page of a given bank and set from the free upper bits
  function automatic logic [39:0] make_page(logic [1:0] bank, logic [7:0] set, logic [29:0] upper);
    logic [39:0] page;
    page = {upper, set, 2'b00};
    page[1:0] = bank ^ bank_of(page);
    return page;
  endfunction

  // Region blocks of the walker's table. A block is mapped either in every domain or in one
  // domain, and a 1 GB block number that holds a region holds no 4 KB page of any domain.
  bit giga_every [logic [21:0]];
  bit mega_every [logic [30:0]];
  bit giga_in_domain [logic [37:0]];
  bit mega_in_domain [logic [46:0]];
  bit giga_with_region [logic [21:0]];
  bit giga_with_page [logic [21:0]];

  function automatic logic [1:0] size_of(logic [15:0] domain, logic [39:0] page);
    if (giga_every.exists(page[39:18]) || giga_in_domain.exists({domain, page[39:18]})) begin
      return SIZE_1G;
    end
    if (mega_every.exists(page[39:9]) || mega_in_domain.exists({domain, page[39:9]})) begin
      return SIZE_2M;
    end
    return SIZE_4K;
  endfunction

  // Claim a block for a region; fails when its 1 GB block already holds a page or a region
  function automatic bit claim_region(logic [15:0] domain, logic [39:0] page, logic [1:0] size, bit every);
    if (giga_with_page.exists(page[39:18]) || giga_with_region.exists(page[39:18])) begin
      return 0;
    end
    if (size == SIZE_1G && every) begin
      giga_every[page[39:18]] = 1;
    end else if (size == SIZE_1G) begin
      giga_in_domain[{domain, page[39:18]}] = 1;
    end else if (every) begin
      mega_every[page[39:9]] = 1;
    end else begin
      mega_in_domain[{domain, page[39:9]}] = 1;
    end
    giga_with_region[page[39:18]] = 1;
    return 1;
  endfunction

  // Note a 4 KB page, so that no region is claimed over it later
  function automatic void note_page(logic [15:0] domain, logic [39:0] page);
    if (size_of(domain, page) == SIZE_4K && !giga_with_region.exists(page[39:18])) begin
      giga_with_page[page[39:18]] = 1;
    end
  endfunction

  // Mapping key: domain, size and block number
  function automatic logic [63:0] key_of(logic [15:0] domain, logic [39:0] page);
    logic [1:0] size;
    logic [39:0] block;
    size = size_of(domain, page);
    block = page;
    if (size == SIZE_2M) begin
      block = {9'd0, page[39:9]};
    end else if (size == SIZE_1G) begin
      block = {18'd0, page[39:18]};
    end
    return {4'd0, domain, size, 2'd0, block};
  endfunction

  function automatic logic [15:0] key_domain(logic [63:0] key);
    return key[59:44];
  endfunction

  function automatic logic [1:0] key_size(logic [63:0] key);
    return key[43:42];
  endfunction

  // Does a page invalidation of (domain, page) cover this key
  function automatic bit page_inval_covers(logic [63:0] key, logic [15:0] domain, logic [39:0] page);
    if (key_domain(key) != domain) begin
      return 0;
    end
    return key == key_of(domain, page);
  endfunction

  // Resolution of the attribute word (base revision)
  function automatic logic [23:0] resolve(entry_t entry, request_t request);
    logic [23:0] word;
    logic honored;
    logic snoop;
    logic reads;
    logic writes;
    honored = request.no_snoop & ~entry.snoop_override;
    snoop = ~honored;
    reads = (request.access != 2'd1);
    writes = (request.access != 2'd0);
    word = '0;
    word[9:0] = request.tag;
    word[11:10] = entry.mtype;
    word[12] = snoop;
    word[13] = entry.cacheable & snoop & entry.mtype[1];
    word[14] = entry.read;
    word[15] = entry.write;
    word[16] = ~entry.fault & ((reads & ~entry.read) | (writes & ~entry.write));
    word[17] = entry.fault;
    word[19:18] = entry.size;
    return word;
  endfunction

  // Entry written by a walk result under a context
  function automatic entry_t combine(pte_t pte, context_t ctx, logic [1:0] size);
    entry_t entry;
    entry.mtype = pte.use_default ? ctx.mtype : pte.mtype;
    entry.snoop_override = pte.snoop_override | ctx.force_snoop;
    entry.cacheable = pte.cacheable;
    entry.read = pte.read;
    entry.write = pte.write;
    entry.fault = pte.fault;
    entry.size = size;
    return entry;
  endfunction

  // Words
  function automatic logic [95:0] pack_request(request_t request, logic [9:0] reserved);
    logic [95:0] word;
    word = '0;
    word[RQ_TAG +: 10] = request.tag;
    word[RQ_PAGE +: 40] = request.page;
    word[RQ_DOMAIN +: 16] = request.domain;
    word[RQ_NO_SNOOP] = request.no_snoop;
    word[RQ_ALLOW] = request.allow;
    word[RQ_ACCESS +: 2] = request.access;
    word[RQ_REQUESTER +: 16] = request.requester;
    word[95:86] = reserved;
    return word;
  endfunction

  function automatic logic [95:0] pack_result(logic [3:0] walk_id, logic [15:0] domain, logic [39:0] page,
                                              logic [1:0] size_code, pte_t pte, logic ctx_present,
                                              context_t ctx, logic [11:0] reserved);
    logic [95:0] word;
    word = '0;
    word[WS_KIND +: 2] = KIND_RESULT;
    word[WS_ID +: 4] = walk_id;
    word[WS_DOMAIN +: 16] = domain;
    word[WS_PAGE +: 40] = page;
    word[WS_SIZE +: 2] = size_code;
    word[WS_TYPE +: 2] = pte.mtype;
    word[WS_USE_DEFAULT] = pte.use_default;
    word[WS_SNOOP_OVR] = pte.snoop_override;
    word[WS_CACHEABLE] = pte.cacheable;
    word[WS_READ] = pte.read;
    word[WS_WRITE] = pte.write;
    word[WS_FAULT] = pte.fault;
    word[WS_CTX_PRESENT] = ctx_present;
    word[WS_CTX_TYPE +: 2] = ctx.mtype;
    word[WS_CTX_SNOOP] = ctx.force_snoop;
    word[WS_RESERVED +: 12] = reserved;
    return word;
  endfunction

  function automatic logic [95:0] pack_invalidation(logic [1:0] kind, logic [15:0] domain, logic [39:0] page,
                                                    logic [7:0] sequence_number, logic [11:0] reserved);
    logic [95:0] word;
    word = '0;
    word[WS_KIND +: 2] = kind;
    if (kind != KIND_INV_ALL) begin
      word[WS_DOMAIN +: 16] = domain;
    end
    if (kind == KIND_INV_PAGE) begin
      word[WS_PAGE +: 40] = page;
    end
    word[WS_SEQUENCE +: 8] = sequence_number;
    word[WS_RESERVED +: 12] = reserved;
    return word;
  endfunction

  // Small mixing hash for default table contents
  function automatic logic [31:0] mix(logic [63:0] value, logic [31:0] salt);
    logic [63:0] state;
    state = value ^ {salt, ~salt};
    state = state ^ (state >> 29);
    state = state * 64'hBF58_476D_1CE4_E5B9;
    state = state ^ (state >> 32);
    state = state * 64'h94D0_49BB_1331_11EB;
    state = state ^ (state >> 31);
    return state[31:0];
  endfunction

  // Page table of the walker and the values a bank may hold
  class page_table;
    logic [31:0] salt;
    pte_t pte_current[logic [63:0]];
    pte_version_t pte_old[logic [63:0]][$];
    context_t ctx_current[logic [15:0]];
    context_version_t ctx_old[logic [15:0]][$];
    allowed_t extra[logic [63:0]][$];

    function new(logic [31:0] seed);
      salt = seed;
    endfunction

    // Default contents, rare faults and read-only pages
    function pte_t default_pte(logic [63:0] key);
      logic [31:0] bits;
      pte_t pte;
      bits = mix(key, salt);
      pte.use_default = (bits[1:0] == 2'd0);
      pte.mtype = bits[3:2];
      pte.snoop_override = (bits[5:4] == 2'd0);
      pte.cacheable = (bits[7:6] != 2'd0);
      pte.read = (bits[10:8] != 3'd0);
      pte.write = bits[11] | bits[12];
      pte.fault = (bits[15:13] == 3'd0);
      return pte;
    endfunction

    function context_t default_context(logic [15:0] domain);
      logic [31:0] bits;
      context_t ctx;
      bits = mix({48'hC0DE, domain}, salt);
      ctx.mtype = bits[1:0];
      ctx.force_snoop = (bits[3:2] == 2'd0);
      return ctx;
    endfunction

    function pte_t pte_of(logic [63:0] key);
      if (pte_current.exists(key)) begin
        return pte_current[key];
      end
      return default_pte(key);
    endfunction

    function context_t context_of(logic [15:0] domain);
      if (ctx_current.exists(domain)) begin
        return ctx_current[domain];
      end
      return default_context(domain);
    endfunction

    // Set an entry that no walk has read yet
    function void define_pte(logic [63:0] key, pte_t pte);
      pte_current[key] = pte;
    endfunction

    // Change an entry; the caller follows it with an invalidation
    function void set_pte(logic [63:0] key, pte_t pte);
      pte_version_t version;
      version.pte = pte_of(key);
      version.state = STATE_STICKY;
      pte_old[key].push_back(version);
      pte_current[key] = pte;
    endfunction

    function void set_context(logic [15:0] domain, context_t ctx);
      context_version_t version;
      version.ctx = context_of(domain);
      version.state = STATE_STICKY;
      ctx_old[domain].push_back(version);
      ctx_current[domain] = ctx;
    endfunction

    // A legal value that does not follow from the table (result without context)
    function void add_extra(logic [63:0] key, entry_t value);
      allowed_t item;
      item.value = value;
      item.state = STATE_STICKY;
      extra[key].push_back(item);
    endfunction

    // Every value a bank may answer with for this key
    function void allowed_values(logic [63:0] key, ref entry_t values[$]);
      pte_t ptes[$];
      context_t contexts[$];
      logic [15:0] domain;
      domain = key_domain(key);
      values.delete();
      ptes.push_back(pte_of(key));
      if (pte_old.exists(key)) begin
        foreach (pte_old[key][index]) begin
          ptes.push_back(pte_old[key][index].pte);
        end
      end
      contexts.push_back(context_of(domain));
      if (ctx_old.exists(domain)) begin
        foreach (ctx_old[domain][index]) begin
          contexts.push_back(ctx_old[domain][index].ctx);
        end
      end
      foreach (ptes[p]) begin
        foreach (contexts[c]) begin
          values.push_back(combine(ptes[p], contexts[c], key_size(key)));
        end
      end
      if (extra.exists(key)) begin
        foreach (extra[key][index]) begin
          values.push_back(extra[key][index].value);
        end
      end
    endfunction

    // An invalidation was taken: sticky values now expire with its acknowledgement
    function void invalidation_taken(logic [1:0] kind, logic [15:0] domain, logic [39:0] page, int sequence_number);
      foreach (pte_old[key]) begin
        if (covers(kind, key, domain, page)) begin
          foreach (pte_old[key][index]) begin
            if (pte_old[key][index].state == STATE_STICKY) begin
              pte_old[key][index].state = sequence_number;
            end
          end
        end
      end
      foreach (extra[key]) begin
        if (covers(kind, key, domain, page)) begin
          foreach (extra[key][index]) begin
            if (extra[key][index].state == STATE_STICKY) begin
              extra[key][index].state = sequence_number;
            end
          end
        end
      end
      if (kind == KIND_INV_DOMAIN || kind == KIND_INV_ALL) begin
        foreach (ctx_old[key]) begin
          if (kind == KIND_INV_ALL || key == domain) begin
            foreach (ctx_old[key][index]) begin
              if (ctx_old[key][index].state == STATE_STICKY) begin
                ctx_old[key][index].state = sequence_number;
              end
            end
          end
        end
      end
    endfunction

    function bit covers(logic [1:0] kind, logic [63:0] key, logic [15:0] domain, logic [39:0] page);
      if (kind == KIND_INV_ALL) begin
        return 1;
      end
      if (kind == KIND_INV_DOMAIN) begin
        return key_domain(key) == domain;
      end
      return page_inval_covers(key, domain, page);
    endfunction

    // The acknowledgement retires every value that expired with it
    function void acknowledged(int sequence_number);
      foreach (pte_old[key]) begin
        for (int index = pte_old[key].size() - 1; index >= 0; index--) begin
          if (pte_old[key][index].state == sequence_number) begin
            pte_old[key].delete(index);
          end
        end
      end
      foreach (extra[key]) begin
        for (int index = extra[key].size() - 1; index >= 0; index--) begin
          if (extra[key][index].state == sequence_number) begin
            extra[key].delete(index);
          end
        end
      end
      foreach (ctx_old[key]) begin
        for (int index = ctx_old[key].size() - 1; index >= 0; index--) begin
          if (ctx_old[key][index].state == sequence_number) begin
            ctx_old[key].delete(index);
          end
        end
      end
    endfunction

    // A core reset empties every cache, so only the table itself is left
    function void core_reset();
      pte_old.delete();
      ctx_old.delete();
      extra.delete();
    endfunction
  endclass

  // What the bench knows for certain about bank contents
  class residency;
    bit resident[logic [65:0]];
    bit filled[logic [65:0]];
    logic [63:0] set_pages[logic [9:0]][$];
    int region_fills[logic [1:0]];
    int region_limit;

    function new(int limit);
      region_limit = limit;
    endfunction

    function logic [65:0] slot_key(logic [1:0] bank, logic [63:0] key);
      return {bank, key};
    endfunction

    // A non-stale result reached the bank of its walk
    function void fill(logic [1:0] bank, logic [63:0] key, logic [39:0] page);
      logic [9:0] set_key;
      bit seen;
      filled[slot_key(bank, key)] = 1;
      if (key_size(key) == SIZE_4K) begin
        set_key = {bank, set_of(page)};
        seen = 0;
        if (set_pages.exists(set_key)) begin
          foreach (set_pages[set_key][index]) begin
            if (set_pages[set_key][index] == key) begin
              seen = 1;
            end
          end
        end
        if (!seen) begin
          set_pages[set_key].push_back(key);
        end
      end else begin
        if (!region_fills.exists(bank)) begin
          region_fills[bank] = 0;
        end
        region_fills[bank]++;
      end
    endfunction

    // Without more fills than ways or region entries nothing was evicted
    function bit capacity_safe(logic [1:0] bank, logic [63:0] key, logic [39:0] page);
      logic [9:0] set_key;
      if (key_size(key) == SIZE_4K) begin
        set_key = {bank, set_of(page)};
        return !set_pages.exists(set_key) || set_pages[set_key].size() <= 4;
      end
      return !region_fills.exists(bank) || region_fills[bank] <= region_limit;
    endfunction

    function void hit_seen(logic [1:0] bank, logic [63:0] key);
      resident[slot_key(bank, key)] = 1;
    endfunction

    function bit certain_hit(logic [1:0] bank, logic [63:0] key, logic [39:0] page);
      return resident.exists(slot_key(bank, key)) && capacity_safe(bank, key, page);
    endfunction

    function bit ever_filled(logic [1:0] bank, logic [63:0] key);
      return filled.exists(slot_key(bank, key));
    endfunction

    // Any invalidation may clear more than it names
    function void invalidation_taken(logic [1:0] kind);
      resident.delete();
      if (kind != KIND_INV_PAGE) begin
        set_pages.delete();
      end
      if (kind == KIND_INV_ALL) begin
        region_fills.delete();
      end
    endfunction

    function void core_reset();
      resident.delete();
      filled.delete();
      set_pages.delete();
      region_fills.delete();
    endfunction
  endclass

  // Exact contents of one bank: page cache, pseudo-LRU and region table. Fills are applied in
  // the order in which walk_rsp delivered them and hits in the order of their words, which is
  // their slot order. A hit whose slot lies within ORDER_WINDOW cycles of a fill to its set may
  // have taken either side of it, so the LRU bits that the two disagree on become unknown.
  localparam int ORDER_WINDOW = 48;

  class bank_contents;
    int region_count;
    bit page_exact;
    bit region_exact;
    bit pointer_known;
    bit set_lost [256];
    bit way_valid [256][4];
    logic [63:0] way_key [256][4];
    logic [15:0] way_domain [256][4];
    logic [39:0] way_page [256][4];
    logic [2:0] lru [256];
    logic [2:0] lru_known [256];
    int fill_edge [256][$];
    int fill_way [256][$];
    bit region_valid [];
    logic [63:0] region_key [];
    logic [15:0] region_domain [];
    logic [39:0] region_page [];
    bit region_giga [];
    int pointer;
    int held_edge [logic [63:0]];
    int gone_edge [logic [63:0]];
    int cleared_edge;

    function new(int entries);
      region_count = entries;
      region_valid = new[entries];
      region_key = new[entries];
      region_domain = new[entries];
      region_page = new[entries];
      region_giga = new[entries];
      reset(0);
    endfunction

    // Core reset: everything empty, LRU and pointer at 0
    function void reset(int edge_now);
      page_exact = 1;
      region_exact = 1;
      pointer_known = 1;
      pointer = 0;
      for (int set = 0; set < 256; set++) begin
        set_lost[set] = 0;
        lru[set] = 3'b000;
        lru_known[set] = 3'b111;
        fill_edge[set].delete();
        fill_way[set].delete();
        for (int way = 0; way < 4; way++) begin
          way_valid[set][way] = 0;
        end
      end
      for (int entry = 0; entry < region_count; entry++) begin
        region_valid[entry] = 0;
      end
      held_edge.delete();
      gone_edge.delete();
      cleared_edge = edge_now;
    endfunction

    // Invalidation of all: every valid bit clears, LRU and pointer stay
    function void clear_all(int edge_now);
      page_exact = 1;
      region_exact = 1;
      for (int set = 0; set < 256; set++) begin
        set_lost[set] = 0;
        for (int way = 0; way < 4; way++) begin
          way_valid[set][way] = 0;
        end
      end
      for (int entry = 0; entry < region_count; entry++) begin
        region_valid[entry] = 0;
      end
      cleared_edge = edge_now;
    endfunction

    // Invalidation of a domain clears every page-cache entry; region entries beyond the
    // domain's may go too, so the region table is no longer known
    function void clear_domain(int edge_now);
      clear_all(edge_now);
      region_exact = 0;
      pointer_known = 0;
    endfunction

    // Invalidation of a page may clear more than it names. Hits are not followed while the
    // contents are unknown, so the LRU bits are dropped too.
    function void clear_page();
      page_exact = 0;
      region_exact = 0;
      pointer_known = 0;
      for (int set = 0; set < 256; set++) begin
        lru_known[set] = 3'b000;
      end
    endfunction

    function int way_of(logic [7:0] set, logic [63:0] key);
      for (int way = 0; way < 4; way++) begin
        if (way_valid[set][way] && way_key[set][way] == key) begin
          return way;
        end
      end
      return -1;
    endfunction

    // LRU bits that two touches of different ways leave in an order-dependent state
    function logic [2:0] disagreeing(int first, int second);
      if (first == second) begin
        return 3'b000;
      end
      if ((first < 2) != (second < 2)) begin
        return 3'b001;
      end
      return (first < 2) ? 3'b010 : 3'b100;
    endfunction

    function void touch(logic [7:0] set, int way, int slot_edge, bit by_fill);
      if (way < 2) begin
        lru[set][0] = 1'b1;
        lru[set][1] = (way == 0);
        lru_known[set] = lru_known[set] | 3'b011;
      end else begin
        lru[set][0] = 1'b0;
        lru[set][2] = (way == 2);
        lru_known[set] = lru_known[set] | 3'b101;
      end
      if (!by_fill) begin
        foreach (fill_edge[set][index]) begin
          if (fill_edge[set][index] >= slot_edge - ORDER_WINDOW) begin
            lru_known[set] = lru_known[set] & ~disagreeing(way, fill_way[set][index]);
          end
        end
      end
    endfunction

    // Lowest invalid way, else the pseudo-LRU way; -1 when the LRU bits needed are unknown
    function int victim(logic [7:0] set);
      for (int way = 0; way < 4; way++) begin
        if (!way_valid[set][way]) begin
          return way;
        end
      end
      if (!lru_known[set][0]) begin
        return -1;
      end
      if (lru[set][0]) begin
        return lru_known[set][2] ? (lru[set][2] ? 3 : 2) : -1;
      end
      return lru_known[set][1] ? (lru[set][1] ? 1 : 0) : -1;
    endfunction

    function int region_of(logic [15:0] domain, logic [39:0] page);
      for (int entry = 0; entry < region_count; entry++) begin
        if (region_valid[entry] && region_domain[entry] == domain) begin
          if (region_giga[entry] && region_page[entry][39:18] == page[39:18]) begin
            return entry;
          end
          if (!region_giga[entry] && region_page[entry][39:9] == page[39:9]) begin
            return entry;
          end
        end
      end
      return -1;
    endfunction

    // A result reached the bank
    function void fill(logic [15:0] domain, logic [39:0] page, logic [63:0] key, int edge_now);
      logic [7:0] set;
      int way;
      int entry;
      bit giga;
      if (key_size(key) == SIZE_4K) begin
        set = set_of(page);
        if (!page_exact || set_lost[set]) begin
          return;
        end
        way = way_of(set, key);
        if (way < 0) begin
          way = victim(set);
        end
        if (way < 0) begin
          set_lost[set] = 1;
          lru_known[set] = 3'b000;
          return;
        end
        if (way_valid[set][way] && way_key[set][way] != key) begin
          gone_edge[way_key[set][way]] = edge_now;
        end
        way_valid[set][way] = 1;
        way_key[set][way] = key;
        way_domain[set][way] = domain;
        way_page[set][way] = page;
        held_edge[key] = edge_now;
        while (fill_edge[set].size() > 0 && fill_edge[set][0] < edge_now - 4 * ORDER_WINDOW) begin
          void'(fill_edge[set].pop_front());
          void'(fill_way[set].pop_front());
        end
        fill_edge[set].push_back(edge_now);
        fill_way[set].push_back(way);
        touch(set, way, edge_now, 1);
        return;
      end
      if (!region_exact) begin
        return;
      end
      giga = (key_size(key) == SIZE_1G);
      entry = -1;
      for (int index = 0; index < region_count && entry < 0; index++) begin
        if (region_valid[index] && region_key[index] == key && region_giga[index] == giga) begin
          entry = index;
        end
      end
      for (int index = 0; index < region_count && entry < 0; index++) begin
        if (!region_valid[index]) begin
          entry = index;
        end
      end
      if (entry < 0) begin
        if (!pointer_known) begin
          region_exact = 0;
          return;
        end
        entry = pointer;
        pointer = (pointer + 1) % region_count;
      end
      if (region_valid[entry] && region_key[entry] != key) begin
        gone_edge[region_key[entry]] = edge_now;
      end
      region_valid[entry] = 1;
      region_key[entry] = key;
      region_domain[entry] = domain;
      region_page[entry] = page;
      region_giga[entry] = giga;
      held_edge[key] = edge_now;
    endfunction

    // The bench knows whether this page is held
    function bit known(logic [63:0] key, logic [39:0] page);
      if (key_size(key) == SIZE_4K) begin
        return page_exact && !set_lost[set_of(page)];
      end
      return region_exact;
    endfunction

    function bit holds(logic [15:0] domain, logic [39:0] page, logic [63:0] key);
      if (key_size(key) == SIZE_4K) begin
        return way_of(set_of(page), key) >= 0;
      end
      return region_of(domain, page) >= 0;
    endfunction

    // Edge after which this page cannot have been held, unless it was filled again
    function int gone_since(logic [63:0] key);
      if (gone_edge.exists(key) && gone_edge[key] > cleared_edge) begin
        return gone_edge[key];
      end
      return cleared_edge;
    endfunction

    // A lookup hit in its slot
    function void hit(logic [39:0] page, logic [63:0] key, int slot_edge);
      int way;
      if (key_size(key) != SIZE_4K || !page_exact || set_lost[set_of(page)]) begin
        return;
      end
      way = way_of(set_of(page), key);
      if (way >= 0) begin
        touch(set_of(page), way, slot_edge, 0);
      end
    endfunction
  endclass

endpackage
