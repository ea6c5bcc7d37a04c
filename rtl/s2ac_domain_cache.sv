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
  logic         read_line_valid;
  logic [7:0]   read_tag;
  logic         write_pending;
  logic [15:0]  pending_domain;
  logic [1:0]   pending_type;
  logic         pending_snoop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  write_word;
  logic [7:0]   address;

  // Hold a write for one cycle before it reaches the SRAM
  // The write comes from the walk result decision, which is late in its
  // cycle. A clear in the cycle of the held write still wins, which keeps
  // the walker's order because the clear came from a later response.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_domain <= write_domain;
    pending_type <= write_type;
    pending_snoop <= write_snoop;
  end

  // Give a write the SRAM before a lookup
  assign lookup_ready = ~write_pending;
  assign address = write_pending ? pending_domain[7:0] : lookup_domain[7:0];
  assign write_word = {53'd0, pending_domain[15:8], pending_snoop, pending_type};

  s2ac_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (write_pending | lookup_valid),
    .we    (write_pending),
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
    end else if (write_pending) begin
      line_valid[pending_domain[7:0]] <= 1'b1;
    end
  end

  // Compare the tag in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= lookup_valid & ~write_pending;
    end
  end

  // Sample the line's valid bit with the read
  // A clear in the read cycle is not seen. That is safe, because the walk
  // entries of a cleared domain become stale and never send their walk, and
  // a line of another domain on the same index still holds a correct context.
  always_ff @(posedge clk) begin
    read_line_valid <= line_valid[lookup_domain[7:0]];
    read_tag <= lookup_domain[15:8];
  end

  assign context_hit = read_line_valid & (read_word[10:3] == read_tag);
  assign context_type = read_word[1:0];
  assign context_snoop = read_word[2];

endmodule
