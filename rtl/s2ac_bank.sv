// Bank partition
module s2ac_bank
  import s2ac_pkg::*;
#(
  parameter int REGION_ENTRIES = 28
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        op_valid,
  input  logic [2:0]                  op_kind,
  input  logic [OP_BITS-1:0]          op_data,
  output logic                        res_valid,
  output logic [1:0]                  res_kind,
  output logic [OP_BITS-1:0]          res_data,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int FILL_ATTR_MSB = OP_META_LSB + FMETA_ATTR_LSB + ENTRY_ATTR_BITS - 1;
  localparam int FILL_ATTR_LSB = OP_META_LSB + FMETA_ATTR_LSB;
  localparam int FILL_GIGA = OP_META_LSB + FMETA_GIGA;
  localparam int LOOKUP_TAG_LSB = OP_META_LSB + META_TAG_LSB;
  localparam int LOOKUP_NO_SNOOP = OP_META_LSB + META_NO_SNOOP;
  localparam int LOOKUP_ACCESS_LSB = OP_META_LSB + META_ACCESS_LSB;

  // Tree pseudo-LRU update: bit 0 names the half to evict next, bits 1 and 2 the way within it
  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [WAYS-1:0] way);
    lru_touch = lru;
    if (way[0] | way[1]) begin
      lru_touch[0] = 1'b1;
      lru_touch[1] = way[0];
    end else if (way[2] | way[3]) begin
      lru_touch[0] = 1'b0;
      lru_touch[2] = way[2];
    end
  endfunction

  // Fill victim of a set: the lowest invalid way, else the pseudo-LRU way
  function automatic logic [WAYS-1:0] victim_of(input logic [WAYS-1:0] valid, input logic [2:0] lru);
    if (!valid[0]) begin
      victim_of = 4'b0001;
    end else if (!valid[1]) begin
      victim_of = 4'b0010;
    end else if (!valid[2]) begin
      victim_of = 4'b0100;
    end else if (!valid[3]) begin
      victim_of = 4'b1000;
    end else if (lru[0]) begin
      victim_of = lru[2] ? 4'b1000 : 4'b0100;
    end else begin
      victim_of = lru[1] ? 4'b0010 : 4'b0001;
    end
  endfunction

  // Scan chains are stitched by the flow
  assign scan_out = scan_in;

  // Register the reset once for its fan-out
  logic bank_rst_n;

  always_ff @(posedge core_clk) begin
    bank_rst_n <= core_rst_n;
  end

  // Bank input register (edge 3)
  logic               input_valid;
  logic [2:0]         input_kind;
  logic [OP_BITS-1:0] input_word;
  logic               input_clk;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= op_valid;
    end
  end

  // The word is held through the empty slot after a fill, so the fill's
  // write finds its set index on the SRAM address pins without a multiplexer.
  s2ac_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_kind <= op_kind;
    input_word <= op_data;
  end

  // Decode the input stage
  logic input_lookup;
  logic input_fill_page;
  logic input_inv_page;
  logic input_inv_domain;
  logic input_inv_all;

  assign input_lookup = input_valid & (input_kind == OP_LOOKUP);
  assign input_fill_page = input_valid & (input_kind == OP_FILL_PAGE);
  assign input_inv_page = input_valid & (input_kind == OP_INV_PAGE);
  assign input_inv_domain = input_valid & (input_kind == OP_INV_DOMAIN);
  assign input_inv_all = input_valid & (input_kind == OP_INV_ALL);

  // Tag and attribute SRAMs (address captured at edge 4)
  logic [7:0]            sram_address;
  logic                  tag_read;
  logic                  attr_read;
  logic [WAYS-1:0]       tag_enable;
  logic [WAYS-1:0]       tag_write;
  logic [63:0]           tag_wdata;
  logic                  attr_enable;
  logic                  attr_write;
  logic [63:0]           attr_wdata;

  // The top byte of a tag word and the top 9 bits of each attribute field are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [WAYS-1:0][63:0] tag_rdata;
  logic [63:0]           attr_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign sram_address = set_of(input_word[39:0]);
  assign tag_read = input_lookup | input_fill_page | input_inv_page;
  assign attr_read = input_lookup | input_fill_page;
  // Enable every tag SRAM in a fill's write slot so that only the write enables wait for the way choice
  assign tag_enable = {WAYS{tag_read | attr_write}};
  assign attr_enable = attr_read | attr_write;

  s2ac_sram_256x64 u_tag0 (
    .clk   (core_clk),
    .ce    (tag_enable[0]),
    .we    (tag_write[0]),
    .addr  (sram_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  s2ac_sram_256x64 u_tag1 (
    .clk   (core_clk),
    .ce    (tag_enable[1]),
    .we    (tag_write[1]),
    .addr  (sram_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  s2ac_sram_256x64 u_tag2 (
    .clk   (core_clk),
    .ce    (tag_enable[2]),
    .we    (tag_write[2]),
    .addr  (sram_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[2])
  );

  s2ac_sram_256x64 u_tag3 (
    .clk   (core_clk),
    .ce    (tag_enable[3]),
    .we    (tag_write[3]),
    .addr  (sram_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata[3])
  );

  s2ac_sram_256x64 u_attr (
    .clk   (core_clk),
    .ce    (attr_enable),
    .we    (attr_write),
    .addr  (sram_address),
    .wdata (attr_wdata),
    .rdata (attr_rdata)
  );

  // Compare stage register (edge 4)
  logic               compare_valid;
  logic [2:0]         compare_kind;
  logic [OP_BITS-1:0] compare_word;
  logic               compare_clk;
  logic               clear_every_way;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  s2ac_clock_gate u_compare_gate (
    .clk         (core_clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_kind <= input_kind;
    compare_word <= input_word;
  end

  // Register the wide valid clear so that its fan-out starts at a flop
  always_ff @(posedge core_clk) begin
    clear_every_way <= ~bank_rst_n | input_inv_domain | input_inv_all;
  end

  // Region table
  logic                       region_hit;
  logic                       region_giga;
  logic [ENTRY_ATTR_BITS-1:0] region_attr;
  logic                       compare_fill_region;

  assign compare_fill_region = compare_valid & (compare_kind == OP_FILL_REGION);

  s2ac_region_table #(
    .ENTRIES (REGION_ENTRIES)
  ) u_region (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .scan_en           (scan_en),
    .lookup_base       (input_word[39:9]),
    .lookup_domain     (input_word[55:40]),
    .invalidate_page   (input_inv_page),
    .invalidate_domain (input_inv_domain),
    .invalidate_all    (input_inv_all),
    .fill_valid        (compare_fill_region),
    .fill_base         (compare_word[39:9]),
    .fill_domain       (compare_word[55:40]),
    .fill_giga         (compare_word[FILL_GIGA]),
    .fill_attr         (compare_word[FILL_ATTR_MSB:FILL_ATTR_LSB]),
    .hit               (region_hit),
    .hit_giga          (region_giga),
    .hit_attr          (region_attr)
  );

  // Decode the compare stage
  logic       compare_lookup;
  logic       compare_fill_page;
  logic       compare_inv_page;
  logic [7:0] compare_set;

  assign compare_lookup = compare_valid & (compare_kind == OP_LOOKUP);
  assign compare_fill_page = compare_valid & (compare_kind == OP_FILL_PAGE);
  assign compare_inv_page = compare_valid & (compare_kind == OP_INV_PAGE);
  assign compare_set = set_of(compare_word[39:0]);

  // Valid and pseudo-LRU flops beside the SRAMs
  logic [WAYS-1:0] valid_table [SETS];
  logic [2:0]      lru_table [SETS];
  logic            update_pending;
  logic [7:0]      update_set;
  logic [WAYS-1:0] update_valid_row;
  logic [2:0]      update_lru_row;
  logic [WAYS-1:0] update_victim;

  // Read the set in the input stage, forwarding the update that is still on its way to the flops
  logic [WAYS-1:0] input_valid_row;
  logic [2:0]      input_lru_row;
  logic            input_forward;
  logic            compare_updates;
  logic [WAYS-1:0] input_row_cleared;
  logic [WAYS-1:0] read_valid_row;
  logic [2:0]      read_lru_row;
  logic [WAYS-1:0] read_victim;
  logic            follows_update;
  logic [WAYS-1:0] set_valid;
  logic [2:0]      set_lru;
  logic [WAYS-1:0] victim_way;

  assign input_forward = update_pending & (update_set == sram_address);
  assign input_valid_row = input_forward ? update_valid_row : valid_table[sram_address];
  assign input_lru_row = input_forward ? update_lru_row : lru_table[sram_address];
  assign compare_updates = compare_lookup | compare_fill_page | compare_inv_page;

  // A domain or full invalidation one stage ahead has not cleared the flops yet, so clear the row here
  assign input_row_cleared = clear_every_way ? '0 : input_valid_row;

  // Choose the victim a stage early to keep it off the SRAM-to-SRAM path of a fill
  always_ff @(posedge core_clk) begin
    read_valid_row <= input_row_cleared;
    read_lru_row <= input_lru_row;
    read_victim <= victim_of(input_row_cleared, input_lru_row);
    follows_update <= compare_updates & (compare_set == sram_address);
  end

  // Take the update of the operation just ahead when it was to the same set
  assign set_valid = follows_update ? update_valid_row : read_valid_row;
  assign set_lru = follows_update ? update_lru_row : read_lru_row;
  assign victim_way = follows_update ? update_victim : read_victim;

  // Compare the four tag words
  logic [WAYS-1:0][55:0] tag_words;
  logic [WAYS-1:0]       way_hit;
  logic                  page_hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_tag_word
    assign tag_words[way] = tag_rdata[way][55:0];
  end

  s2ac_tag_compare u_tag_compare (
    .key       (compare_word[55:0]),
    .tag_words (tag_words),
    .way_valid (set_valid),
    .way_hit   (way_hit)
  );

  assign page_hit = |way_hit;

  // Fill the way that holds the page, else the victim
  logic [WAYS-1:0] chosen_way;

  assign chosen_way = page_hit ? way_hit : victim_way;

  // Write the fill in its second slot (edge 5), merging its field into the old attribute word
  assign tag_write = compare_fill_page ? chosen_way : '0;
  assign attr_write = compare_fill_page;
  assign tag_wdata = {8'b0, compare_word[55:0]};

  for (genvar way = 0; way < WAYS; way++) begin : g_merge
    logic [ENTRY_ATTR_BITS-1:0] old_field;

    assign old_field = attr_rdata[16*way +: ENTRY_ATTR_BITS];
    assign attr_wdata[16*way +: 16] = {9'b0, chosen_way[way] ? compare_word[FILL_ATTR_MSB:FILL_ATTR_LSB] : old_field};
  end

  // Register the valid and LRU update of the set
  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= compare_updates;
    end
  end

  logic [WAYS-1:0] next_valid_row;
  logic [2:0]      next_lru_row;

  assign next_valid_row = (set_valid & ~(compare_inv_page ? way_hit : '0)) | (compare_fill_page ? chosen_way : '0);
  assign next_lru_row = (compare_fill_page | (compare_lookup & page_hit)) ? lru_touch(set_lru, chosen_way) : set_lru;

  // Prepare the victim after a hit on each way while the tags are still being compared.
  // A fill is never followed by an operation in the next slot, so only lookups and
  // page invalidations need the victim forwarded.
  logic [WAYS-1:0][WAYS-1:0] victim_after_hit;
  logic [WAYS-1:0]           next_victim;

  for (genvar way = 0; way < WAYS; way++) begin : g_victim
    localparam logic [WAYS-1:0] WAY_LINE = WAYS'(1) << way;

    assign victim_after_hit[way] = compare_inv_page ? victim_of(set_valid & ~WAY_LINE, set_lru) : victim_of(set_valid, lru_touch(set_lru, WAY_LINE));
  end

  always_comb begin
    next_victim = page_hit ? '0 : victim_way;
    for (int way = 0; way < WAYS; way++) begin
      next_victim = next_victim | (way_hit[way] ? victim_after_hit[way] : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    update_set <= compare_set;
    update_valid_row <= next_valid_row;
    update_lru_row <= next_lru_row;
    update_victim <= next_victim;
  end

  // Apply the update at edge 6, where a domain or full invalidation clears every valid flop instead
  always_ff @(posedge core_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (clear_every_way) begin
        valid_table[set] <= '0;
      end else if (update_pending && update_set == 8'(set)) begin
        valid_table[set] <= update_valid_row;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!bank_rst_n) begin
        lru_table[set] <= '0;
      end else if (update_pending && update_set == 8'(set)) begin
        lru_table[set] <= update_lru_row;
      end
    end
  end

  // Resolve stage registers (edge 5)
  logic                                  resolve_valid;
  logic [2:0]                            resolve_kind;
  logic [OP_BITS-1:0]                    resolve_word;
  logic [WAYS-1:0]                       resolve_way_hit;
  logic [WAYS-1:0][ENTRY_ATTR_BITS-1:0]  resolve_fields;
  logic                                  resolve_clk;
  logic                                  field_clk;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= compare_valid;
    end
  end

  s2ac_clock_gate u_resolve_gate (
    .clk         (core_clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_kind <= compare_kind;
    resolve_word <= compare_word;
    resolve_way_hit <= way_hit;
  end

  // Capture the attribute word only after a read, because the SRAM output
  // changes with the next access and is unknown while its enable is low.
  s2ac_clock_gate u_field_gate (
    .clk         (core_clk),
    .enable      (compare_lookup),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    for (int way = 0; way < WAYS; way++) begin
      resolve_fields[way] <= attr_rdata[16*way +: ENTRY_ATTR_BITS];
    end
  end

  // Select the way, then the page cache ahead of the region table
  logic                       resolve_lookup;
  logic                       resolve_fill;
  logic                       resolve_page_hit;
  logic                       resolve_hit;
  logic [ENTRY_ATTR_BITS-1:0] page_attr;
  logic [ENTRY_ATTR_BITS-1:0] entry_attr;
  logic [1:0]                 entry_size;

  assign resolve_lookup = resolve_valid & (resolve_kind == OP_LOOKUP);
  assign resolve_fill = resolve_valid & ((resolve_kind == OP_FILL_PAGE) | (resolve_kind == OP_FILL_REGION));
  assign resolve_page_hit = |resolve_way_hit;
  assign resolve_hit = resolve_page_hit | region_hit;

  always_comb begin
    page_attr = '0;
    for (int way = 0; way < WAYS; way++) begin
      page_attr = page_attr | ({ENTRY_ATTR_BITS{resolve_way_hit[way]}} & resolve_fields[way]);
    end
  end

  assign entry_attr = resolve_page_hit ? page_attr : region_attr;

  always_comb begin
    if (resolve_page_hit) begin
      entry_size = 2'd0;
    end else if (region_giga) begin
      entry_size = 2'd2;
    end else begin
      entry_size = 2'd1;
    end
  end

  // Resolve No Snoop and the permissions
  logic       no_snoop;
  logic [1:0] access;
  logic       access_reads;
  logic       access_writes;
  logic       honored;
  logic       snoop;
  logic       cacheable;
  logic       perm_fault;
  logic [23:0] attribute_word;

  assign no_snoop = resolve_word[LOOKUP_NO_SNOOP];
  assign access = resolve_word[LOOKUP_ACCESS_LSB +: 2];
  assign access_reads = access != ACCESS_WRITE;
  assign access_writes = access != ACCESS_READ;
  assign honored = no_snoop & ~entry_attr[EATTR_SNOOP_OVERRIDE];
  assign snoop = ~honored;
  assign cacheable = entry_attr[EATTR_CACHEABLE] & snoop & entry_attr[EATTR_TYPE_LSB + 1];
  assign perm_fault = ~entry_attr[EATTR_FAULT] & ((access_reads & ~entry_attr[EATTR_READ]) | (access_writes & ~entry_attr[EATTR_WRITE]));

  assign attribute_word[ATTR_TAG_LSB +: 10] = resolve_word[LOOKUP_TAG_LSB +: 10];
  assign attribute_word[ATTR_TYPE_LSB +: 2] = entry_attr[EATTR_TYPE_LSB +: 2];
  assign attribute_word[ATTR_SNOOP] = snoop;
  assign attribute_word[ATTR_CACHEABLE] = cacheable;
  assign attribute_word[ATTR_READ] = entry_attr[EATTR_READ];
  assign attribute_word[ATTR_WRITE] = entry_attr[EATTR_WRITE];
  assign attribute_word[ATTR_PERM_FAULT] = perm_fault;
  assign attribute_word[ATTR_XLATE_FAULT] = entry_attr[EATTR_FAULT];
  assign attribute_word[ATTR_SIZE_LSB +: 2] = entry_size;
  assign attribute_word[23:20] = 4'b0;

  // Form the result
  logic [1:0]         result_kind;
  logic [OP_BITS-1:0] result_word;

  always_comb begin
    if (resolve_lookup) begin
      result_kind = resolve_hit ? RES_HIT : RES_MISS;
    end else if (resolve_fill) begin
      result_kind = RES_MARKER;
    end else begin
      result_kind = RES_INV_DONE;
    end
  end

  // A hit keeps the lookup word above bit 23, which puts the port in bits 67:66
  assign result_word[OP_BITS-1:24] = resolve_word[OP_BITS-1:24];
  assign result_word[23:0] = (resolve_lookup & resolve_hit) ? attribute_word : resolve_word[23:0];

  // Bank output register (edge 6)
  logic output_clk;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      res_valid <= 1'b0;
      res_kind <= RES_HIT;
    end else begin
      res_valid <= resolve_valid;
      if (resolve_valid) begin
        res_kind <= result_kind;
      end
    end
  end

  s2ac_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (resolve_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= result_word;
  end

endmodule
