// Domain context cache
module s2ac_domain_cache (
  input  logic        clk,
  input  logic        reset_n,

  // Lookup, answered in the next cycle
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [15:0] lookup_domain,
  output logic        context_valid,
  output logic        context_hit,
  output logic [1:0]  context_type,
  output logic        context_snoop,

  // Context returned by a walk result
  input  logic        write_valid,
  input  logic [15:0] write_domain,
  input  logic [1:0]  write_type,
  input  logic        write_snoop,

  // Invalidation by domain or of all
  input  logic        clear_valid,
  input  logic        clear_all,
  input  logic [7:0]  clear_index
);

  logic [255:0] line_valid;
  logic [7:0]   read_index;
  logic [7:0]   read_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  write_word;
  logic [7:0]   address;

  // Give a write the SRAM before a lookup
  assign lookup_ready = ~write_valid;
  assign address = write_valid ? write_domain[7:0] : lookup_domain[7:0];
  assign write_word = {53'd0, write_domain[15:8], write_snoop, write_type};

  s2ac_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (write_valid | lookup_valid),
    .we    (write_valid),
    .addr  (address),
    .wdata (write_word),
    .rdata (read_word)
  );

  // Line valid bits, cleared before they are set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= '0;
    end else if (clear_valid && clear_all) begin
      line_valid <= '0;
    end else if (clear_valid) begin
      line_valid[clear_index] <= 1'b0;
    end else if (write_valid) begin
      line_valid[write_domain[7:0]] <= 1'b1;
    end
  end

  // Compare the tag in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= lookup_valid & ~write_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= lookup_domain[7:0];
    read_tag <= lookup_domain[15:8];
  end

  assign context_hit = line_valid[read_index] & (read_word[10:3] == read_tag);
  assign context_type = read_word[1:0];
  assign context_snoop = read_word[2];

endmodule
