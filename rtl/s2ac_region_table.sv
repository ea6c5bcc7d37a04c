// Region table
module s2ac_region_table
  import s2ac_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Address broadcast from the bank input register
  input  logic [30:0]                lookup_base,
  input  logic [15:0]                lookup_domain,
  input  logic                       invalidate_page,
  input  logic                       invalidate_domain,
  input  logic                       invalidate_all,

  // Region fill in the stage after the match lines
  input  logic                       fill_valid,
  input  logic [30:0]                fill_base,
  input  logic [15:0]                fill_domain,
  input  logic                       fill_giga,
  input  logic [ENTRY_ATTR_BITS-1:0] fill_attr,

  // Gathered winner
  output logic                       hit,
  output logic                       hit_giga,
  output logic [ENTRY_ATTR_BITS-1:0] hit_attr
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // Lowest set bit of a line vector
  function automatic logic [ENTRIES-1:0] lowest_line(input logic [ENTRIES-1:0] lines);
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      lowest_line[index] = lines[index] & ~seen;
      seen = seen | lines[index];
    end
  endfunction

  logic [ENTRIES-1:0]                      entry_valid;
  logic [ENTRIES-1:0]                      giga_lines;
  logic [ENTRIES-1:0][ENTRY_ATTR_BITS-1:0] attr_lines;

  logic [ENTRIES-1:0]                      domain_match;
  logic [ENTRIES-1:0]                      lookup_match;
  logic [ENTRIES-1:0]                      invalidate_lines;
  logic [ENTRIES-1:0]                      match_lines;

  logic [ENTRIES-1:0]                      winner;
  logic                                    winner_giga;
  logic [ENTRY_ATTR_BITS-1:0]              winner_attr;

  logic [ENTRIES-1:0]                      same_block;
  logic [ENTRIES-1:0]                      free_lines;
  logic [ENTRIES-1:0]                      pointer_line;
  logic [ENTRIES-1:0]                      write_select;
  logic                                    use_pointer;
  logic [POINTER_BITS-1:0]                 pointer;

  // Entry fields on a gated clock, compared with the broadcast address
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                       entry_clk;
    logic [15:0]                entry_domain;
    logic                       entry_giga;
    logic [30:0]                entry_base;
    logic [ENTRY_ATTR_BITS-1:0] entry_attr;
    logic                       domain_equal;
    logic                       upper_equal;
    logic                       lower_equal;

    s2ac_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_domain <= fill_domain;
      entry_giga <= fill_giga;
      entry_base <= fill_base;
      entry_attr <= fill_attr;
    end

    assign giga_lines[entry] = entry_giga;
    assign attr_lines[entry] = entry_attr;

    assign domain_equal = entry_domain == lookup_domain;
    assign upper_equal = entry_base[30:9] == lookup_base[30:9];
    assign lower_equal = entry_base[8:0] == lookup_base[8:0];
    assign domain_match[entry] = entry_valid[entry] & domain_equal;
    assign lookup_match[entry] = domain_match[entry] & upper_equal & (entry_giga | lower_equal);
  end

  // Pick the entries that an invalidation clears
  always_comb begin
    invalidate_lines = '0;
    if (invalidate_all) begin
      invalidate_lines = '1;
    end else if (invalidate_domain) begin
      invalidate_lines = domain_match;
    end else if (invalidate_page) begin
      invalidate_lines = lookup_match;
    end
  end

  // Register the match lines
  always_ff @(posedge clk) begin
    match_lines <= lookup_match;
  end

  // Gather the lowest matching entry
  always_comb begin
    winner = lowest_line(match_lines);
    winner_giga = 1'b0;
    winner_attr = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      winner_giga = winner_giga | (winner[index] & giga_lines[index]);
      winner_attr = winner_attr | ({ENTRY_ATTR_BITS{winner[index]}} & attr_lines[index]);
    end
  end

  always_ff @(posedge clk) begin
    hit <= |match_lines;
    hit_giga <= winner_giga;
    hit_attr <= winner_attr;
  end

  // Choose the fill entry: same block, else lowest free, else the pointer
  assign same_block = match_lines & ~(giga_lines ^ {ENTRIES{fill_giga}});
  assign free_lines = ~entry_valid;
  assign use_pointer = ~(|same_block) & ~(|free_lines);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      pointer_line[index] = pointer == POINTER_BITS'(index);
    end
  end

  always_comb begin
    if (!fill_valid) begin
      write_select = '0;
    end else if (|same_block) begin
      write_select = lowest_line(same_block);
    end else if (|free_lines) begin
      write_select = lowest_line(free_lines);
    end else begin
      write_select = pointer_line;
    end
  end

  // Advance the replacement pointer when it was used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (fill_valid && use_pointer) begin
      if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // Update the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~invalidate_lines) | write_select;
    end
  end

endmodule
