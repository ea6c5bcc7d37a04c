// Register slave after power-up
`timescale 1ns/1ps

module s2ac_power_up_tb;

  // Clocks
  localparam real CORE_PERIOD = 0.943;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  real  fabric_phase = 0.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  // Resets
  real  reset_ns = 20.0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  `include "s2ac_top_idle.svh"

  // Drive ahb_hready as a bus with a default slave does: the slave's ready
  // in its data phase, else high. With +hready_loop=1 the slave's ready is
  // wired back in every cycle, as on a bus with no other slave.
  logic ahb_hready;
  logic data_phase = 1'b0;
  bit hready_loop = 0;
  assign ahb_hready = (data_phase || hready_loop) ? ahb_hreadyout : 1'b1;

  s2ac_top dut (.*);

  // Register offsets and reset values (interface specification, section Registers)
  localparam int REGISTERS = 9;
  logic [11:0] offsets [REGISTERS] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028,
                                       12'h02C};
  logic [31:0] reset_values [REGISTERS] = '{32'h5332_4143, 32'd1, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  string register_names [REGISTERS] = '{"ID", "STATUS", "CONTROL", "SCRATCH", "WALKS", "HIT_COUNT", "MISS_COUNT",
                                        "WALK_COUNT", "INVAL_COUNT"};

  // HREADYOUT is judged from the 4th fabric edge of the reset, the bound that
  // the specification gives for the fabric end of the handshake to see a
  // reset. Earlier samples can still show power-up values.
  localparam int RESET_GRACE = 4;
  localparam int WAIT_LIMIT = 64;

  int   seed = 1;
  logic [31:0] random_state;
  int   errors = 0;
  int   fabric_edge = 0;
  int   release_edge = 1 << 30;
  int   idle_cycles = 0;
  bit   judging = 0;
  int   samples [2] = '{0, 0};
  int   bad_samples [2] = '{0, 0};
  string phase_names [2] = '{"during the reset", "after the release"};
  logic [31:0] idle_wdata;

  // Draw from a mixed Weyl sequence of the seed. Successive seeds of
  // $urandom in Icarus give nearly equal first values.
  function automatic logic [31:0] next_random();
    logic [31:0] value;
    random_state += 32'h9E37_79B9;
    value = random_state;
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("power_up: ERROR at %0.3f ns (fabric edge %0d): %s", $realtime, fabric_edge, message);
  endtask

  // Count fabric edges and judge the idle slave between them
  always @(posedge fabric_clk) begin
    fabric_edge++;
  end

  always @(negedge fabric_clk) begin
    int phase;
    phase = (fabric_edge < release_edge) ? 0 : 1;
    if (judging && !ahb_hsel && !data_phase) begin
      samples[phase]++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        bad_samples[phase]++;
        if (bad_samples[phase] == 1) begin
          fail($sformatf("unselected slave shows hreadyout %b hresp %b %s", ahb_hreadyout, ahb_hresp,
                         phase_names[phase]));
        end
      end
    end
  end

  // One read by the single master
  task automatic ahb_read(logic [11:0] address, output logic [31:0] rdata, output bit error);
    int waits;

    // Drive the address phase, taken at the next edge
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;

    // Drive the data phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // Wait for the end of the transfer
    waits = 0;
    error = 0;
    forever begin
      @(negedge fabric_clk);
      if (ahb_hresp === 1'b1) begin
        error = 1;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      if (ahb_hreadyout !== 1'b0 || (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)) begin
        fail($sformatf("access to %h shows hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("access to %h still waiting after %0d cycles", address, WAIT_LIMIT));
        break;
      end
    end
    rdata = ahb_hrdata;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    data_phase = 1'b0;
  endtask

  // Deposit the slave's power-up state
  // The state and the held address phase are drawn, the deferral window
  // starts full, which keeps the state longest, and the slave's reset
  // pipeline starts asserted, so that the deferred state meets the reset. A
  // pipeline that starts released lets the slave act on its power-up state
  // before the reset is seen, which any reset then clears.
  task automatic power_up();
    logic [3:0] held_index;
    logic       held_write;
    logic       held_fabric;
    logic       held_core;
    logic       reset_quiet;
    logic       hreadyout;
    logic       hresp;
    logic [31:0] draw;
    draw = next_random();
    {held_index, held_write, held_fabric, held_core, reset_quiet, hreadyout, hresp} = draw[31:22];
    void'($value$plusargs("held_index=%d", held_index));
    void'($value$plusargs("held_write=%d", held_write));
    void'($value$plusargs("held_fabric=%d", held_fabric));
    void'($value$plusargs("held_core=%d", held_core));
    void'($value$plusargs("reset_quiet=%d", reset_quiet));
    void'($value$plusargs("hreadyout=%d", hreadyout));
    dut.u_ahb_regs.state = dut.u_ahb_regs.DEFERRED;
    dut.u_ahb_regs.held_index = held_index;
    dut.u_ahb_regs.held_write = held_write;
    dut.u_ahb_regs.held_fabric = held_fabric;
    dut.u_ahb_regs.held_core = held_core;
    dut.u_ahb_regs.reset_quiet = reset_quiet;
    dut.u_ahb_regs.defer_window = 3'b111;
    dut.u_ahb_regs.ahb_hreadyout = hreadyout;
    dut.u_ahb_regs.ahb_hresp = hresp;
    dut.u_ahb_regs.u_fabric_reset.retime_stage = 1'b0;
    dut.u_ahb_regs.u_fabric_reset.reset_stage = 1'b0;
    $display("power_up: slave DEFERRED with held_index %0d held_write %0d held_fabric %0d held_core %0d",
             held_index, held_write, held_fabric, held_core);
    $display("power_up: reset_quiet %0d hreadyout %0d hresp %0d", reset_quiet, hreadyout, hresp);
  endtask

  initial begin
    logic [31:0] data;
    bit error;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("hready_loop=%d", hready_loop));
    $display("power_up: seed %0d", seed);
    random_state = seed;
    power_up();
    fabric_phase = real'(next_random() % 2500) / 1000.0;
    idle_cycles = 12 + int'(next_random() % 16);
    idle_wdata = next_random();

    // Drive write data that differs from every reset value, so that a write
    // left over from power-up shows in CONTROL or SCRATCH
    idle_wdata[0] = 1'b0;
    idle_wdata[1] = 1'b1;
    ahb_hwdata = idle_wdata;

    // Start both clocks
    fork
      forever begin
        #(CORE_PERIOD / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(FABRIC_PERIOD / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    // Hold both resets for the minimum length
    #(0.05);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("power_up: both resets asserted for %0.1f ns, fabric clock phase %0.3f ns", reset_ns, fabric_phase);
    fork
      begin
        wait (fabric_edge == RESET_GRACE);
        judging = 1;
      end
    join_none
    #(reset_ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_edge = fabric_edge + 1;
    $display("power_up: resets released at %0.3f ns, slave unselected for %0d fabric cycles", $realtime,
             idle_cycles);

    // Keep the slave unselected
    repeat (idle_cycles) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    judging = 0;
    for (int phase = 0; phase < 2; phase++) begin
      $display("power_up: hreadyout low or hresp high in %0d of %0d fabric cycles %s", bad_samples[phase],
               samples[phase], phase_names[phase]);
      if (samples[phase] == 0) begin
        fail($sformatf("no fabric cycle judged %s", phase_names[phase]));
      end
    end

    // Read every register, ID first
    for (int index = 0; index < REGISTERS; index++) begin
      ahb_read(offsets[index], data, error);
      if (error) begin
        fail($sformatf("read of %s answered ERROR", register_names[index]));
      end else if (data !== reset_values[index]) begin
        fail($sformatf("read of %s gave %h, expected its reset value %h", register_names[index], data,
                       reset_values[index]));
      end else begin
        $display("power_up: %s reads %h", register_names[index], data);
      end
    end

    if (errors == 0) begin
      $display("POWER-UP PASS");
    end else begin
      $display("POWER-UP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000.0);
    fail("watchdog: the run exceeded 5 us");
    $display("POWER-UP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
