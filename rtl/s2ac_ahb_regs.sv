// AHB-Lite register slave
module s2ac_ahb_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Only bit 1 matters: NONSEQ and SEQ are served alike, IDLE and BUSY ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Core-domain events and state
  input  logic [2:0]  hit_events,
  input  logic [2:0]  miss_events,
  input  logic        walk_event,
  input  logic        inval_event,
  input  logic [4:0]  walks_in_use
);

  localparam logic [31:0] BLOCK_ID = 32'h5332_4143;

  // Register indices (byte offset over 4)
  localparam logic [3:0] INDEX_ID = 4'h0;
  localparam logic [3:0] INDEX_STATUS = 4'h1;
  localparam logic [3:0] INDEX_CONTROL = 4'h4;
  localparam logic [3:0] INDEX_SCRATCH = 4'h5;
  localparam logic [3:0] INDEX_WALKS = 4'h6;
  localparam logic [3:0] INDEX_HIT_COUNT = 4'h8;
  localparam logic [3:0] INDEX_MISS_COUNT = 4'h9;
  localparam logic [3:0] INDEX_WALK_COUNT = 4'hA;
  localparam logic [3:0] INDEX_INVAL_COUNT = 4'hB;

  // Reset of each domain, and of each into the other
  logic fabric_reset_n;
  logic core_ready;
  logic fabric_in_core_n;
  logic fabric_end_reset_n;
  logic core_end_reset_n;

  s2ac_reset_sync u_fabric_reset (
    .clk    (fabric_clk),
    .arst_n (fabric_rst_n),
    .rst_n  (fabric_reset_n)
  );

  s2ac_reset_sync u_core_in_fabric (
    .clk    (fabric_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_ready)
  );

  s2ac_reset_sync u_fabric_in_core (
    .clk    (core_clk),
    .arst_n (fabric_rst_n),
    .rst_n  (fabric_in_core_n)
  );

  assign fabric_end_reset_n = fabric_reset_n & core_ready;
  assign core_end_reset_n = core_reset_n & fabric_in_core_n;

  // Fabric side
  typedef enum logic [2:0] {
    IDLE,
    DEFERRED,
    CORE_LAUNCH,
    CORE_WAIT,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        address_phase;
  logic [3:0]  index;
  logic        word_access;
  logic        fabric_register;
  logic        core_register;
  logic        request_toggle;
  logic        acknowledge_synced;
  logic [3:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0);

  // Decode the address phase
  always_comb begin
    fabric_register = 1'b0;
    core_register = 1'b0;
    case (index)
      INDEX_ID, INDEX_STATUS: fabric_register = word_access;
      INDEX_CONTROL, INDEX_SCRATCH, INDEX_WALKS: core_register = word_access;
      INDEX_HIT_COUNT, INDEX_MISS_COUNT, INDEX_WALK_COUNT, INDEX_INVAL_COUNT: core_register = word_access;
      default: core_register = 1'b0;
    endcase
  end

  // Remember every address phase, also one taken while the slave is in reset
  logic held_fabric;
  logic held_core;

  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      held_index <= index;
      held_write <= ahb_hwrite;
      held_fabric <= fabric_register;
      held_core <= core_register;
    end
  end

  // Start on a live address phase, or on one held over from the reset
  logic       start;
  logic       start_fabric;
  logic       start_core;
  logic [3:0] start_index;

  assign start = (state == DEFERRED) | ((state == IDLE) & address_phase);
  assign start_fabric = (state == DEFERRED) ? held_fabric : fabric_register;
  assign start_core = (state == DEFERRED) ? held_core : core_register;
  assign start_index = (state == DEFERRED) ? held_index : index;

  // An address phase in the last cycles of the reset is stretched with
  // wait states and served once the synchronized reset has released, because
  // an access in the first cycle after the release must be served. One seen
  // at the first edge of the reset belongs to an abandoned access and is
  // dropped.
  logic reset_quiet;
  logic defer_start;

  assign defer_start = address_phase & reset_quiet;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      reset_quiet <= ~address_phase;
    end else begin
      reset_quiet <= 1'b0;
    end
  end

  // Bound the deferral to three reset edges
  // An access after the pin's release meets the synchronized release within
  // three edges, one of them for a metastable first stage. The window shifts
  // out whatever it powered up with, so that no power-up state of the slave
  // outlasts a reset of the minimum length.
  logic [2:0] defer_window;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      defer_window <= defer_start ? 3'b111 : {defer_window[1:0], 1'b0};
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      if (defer_start || (state == DEFERRED && defer_window[2])) begin
        state <= DEFERRED;
        ahb_hreadyout <= 1'b0;
      end else begin
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE, DEFERRED: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= IDLE;
          if (start) begin
            if (start_fabric) begin
              state <= IDLE;
            end else if (start_core && core_ready) begin
              state <= CORE_LAUNCH;
              ahb_hreadyout <= 1'b0;
            end else begin
              state <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end
          end
        end
        CORE_LAUNCH: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_synced == request_toggle) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end
      endcase
    end
  end

  // Read data of fabric registers and of completed core accesses
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset_n && start && start_fabric) begin
      ahb_hrdata <= (start_index == INDEX_ID) ? BLOCK_ID : {31'd0, core_ready};
    end else if (state == CORE_WAIT && acknowledge_synced == request_toggle) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // Launch the request with the write data held
  always_ff @(posedge fabric_clk) begin
    if (!fabric_end_reset_n) begin
      request_toggle <= 1'b0;
    end else if (state == CORE_LAUNCH && core_ready) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state == CORE_LAUNCH) begin
      held_wdata <= ahb_hwdata;
    end
  end

  // Core side
  logic        request_synced;
  logic        acknowledge_toggle;
  logic        access;
  logic        write_access;
  logic        count_enable;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic [4:0]  walks_landed;
  logic [2:0]  hit_landed;
  logic [2:0]  miss_landed;
  logic        walk_landed;
  logic        inval_landed;

  s2ac_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  s2ac_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  assign access = core_end_reset_n & (request_synced != acknowledge_toggle);
  assign write_access = access & held_write;

  always_ff @(posedge core_clk) begin
    if (!core_end_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_synced;
    end
  end

  // Land the events from the east strip
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hit_landed <= '0;
      miss_landed <= '0;
      walk_landed <= 1'b0;
      inval_landed <= 1'b0;
      walks_landed <= '0;
    end else begin
      hit_landed <= hit_events;
      miss_landed <= miss_events;
      walk_landed <= walk_event;
      inval_landed <= inval_event;
      walks_landed <= walks_in_use;
    end
  end

  // CONTROL and SCRATCH
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_enable <= 1'b1;
      scratch <= '0;
    end else if (write_access) begin
      if (held_index == INDEX_CONTROL) begin
        count_enable <= held_wdata[0];
      end
      if (held_index == INDEX_SCRATCH) begin
        scratch <= held_wdata;
      end
    end
  end

  // Event counters, cleared by a write
  logic [3:0][31:0] counter;
  logic [3:0][2:0]  increment;
  logic [3:0][3:0]  counter_index;

  assign increment[0] = hit_landed;
  assign increment[1] = miss_landed;
  assign increment[2] = {2'd0, walk_landed};
  assign increment[3] = {2'd0, inval_landed};
  assign counter_index[0] = INDEX_HIT_COUNT;
  assign counter_index[1] = INDEX_MISS_COUNT;
  assign counter_index[2] = INDEX_WALK_COUNT;
  assign counter_index[3] = INDEX_INVAL_COUNT;

  for (genvar which = 0; which < 4; which++) begin : g_counter
    logic        clear;
    logic        step;
    logic        gated_clk;
    logic [31:0] value;

    assign clear = write_access & (held_index == counter_index[which]);
    assign step = count_enable & (increment[which] != 3'd0);

    s2ac_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (~core_reset_n | clear | step),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_reset_n || clear) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[which]);
      end
    end

    assign counter[which] = value;
  end

  // Read the addressed register into the held read data
  always_comb begin
    case (held_index)
      INDEX_CONTROL: read_value = {31'd0, count_enable};
      INDEX_SCRATCH: read_value = scratch;
      INDEX_WALKS: read_value = {27'd0, walks_landed};
      INDEX_HIT_COUNT: read_value = counter[0];
      INDEX_MISS_COUNT: read_value = counter[1];
      INDEX_WALK_COUNT: read_value = counter[2];
      INDEX_INVAL_COUNT: read_value = counter[3];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

endmodule
