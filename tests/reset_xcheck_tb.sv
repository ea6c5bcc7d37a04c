// Four-state reset check
`timescale 1ns/1ps

module s2ac_reset_xcheck_tb;

  // Core clock 0.943 ns, fabric clock 2.5 ns
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  always begin
    #1.25 fabric_clk = 1'b1;
    #1.25 fabric_clk = 1'b0;
  end

  // Every input known and idle
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ahb_hready = 1'b1;

  `include "s2ac_top_idle.svh"

  s2ac_top dut (.*);

  // Control outputs by clock
  localparam int CORE_OUTPUTS = 10;
  localparam int FABRIC_OUTPUTS = 2;

  wire [CORE_OUTPUTS-1:0] core_controls = {
    walk_rsp_ready, walk_req_valid,
    attr3_valid, attr2_valid, attr1_valid, attr0_valid,
    req3_ready, req2_ready, req1_ready, req0_ready
  };

  wire [FABRIC_OUTPUTS-1:0] fabric_controls = {ahb_hresp, ahb_hreadyout};

  string core_names [CORE_OUTPUTS] = '{
    "req0_ready", "req1_ready", "req2_ready", "req3_ready",
    "attr0_valid", "attr1_valid", "attr2_valid", "attr3_valid",
    "walk_req_valid", "walk_rsp_ready"
  };

  string fabric_names [FABRIC_OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp"};

  // Run settings
  real reset_ns = 20.0;
  int  check_cycles = 200;

  logic checking = 1'b0;
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   unknown_samples = 0;

  // Report the first unknown sample of each output
  logic [CORE_OUTPUTS-1:0]   core_reported = '0;
  logic [FABRIC_OUTPUTS-1:0] fabric_reported = '0;

  // Sample core outputs away from the active edge
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      for (int bit_index = 0; bit_index < CORE_OUTPUTS; bit_index++) begin
        if (core_controls[bit_index] !== 1'b0 && core_controls[bit_index] !== 1'b1) begin
          unknown_samples++;
          if (!core_reported[bit_index]) begin
            core_reported[bit_index] = 1'b1;
            $display("xcheck: %s is %b at %0.3f ns", core_names[bit_index], core_controls[bit_index], $realtime);
          end
        end
      end
    end
  end

  // Sample fabric outputs away from the active edge
  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_samples++;
      for (int bit_index = 0; bit_index < FABRIC_OUTPUTS; bit_index++) begin
        if (fabric_controls[bit_index] !== 1'b0 && fabric_controls[bit_index] !== 1'b1) begin
          unknown_samples++;
          if (!fabric_reported[bit_index]) begin
            fabric_reported[bit_index] = 1'b1;
            $display("xcheck: %s is %b at %0.3f ns", fabric_names[bit_index], fabric_controls[bit_index], $realtime);
          end
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("cycles=%d", check_cycles));
    $display("xcheck: both resets asserted for %0.1f ns with both clocks running", reset_ns);

    // Hold both resets for the minimum length, then release them together
    #(reset_ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.3f ns, checking %0d core cycles", $realtime, check_cycles);

    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % 50 == 0) begin
        $display("xcheck: %0d core cycles after release, %0d unknown samples so far", cycle, unknown_samples);
      end
    end
    @(negedge core_clk);
    checking = 1'b0;

    $display("xcheck: %0d core samples of %0d outputs, %0d fabric samples of %0d outputs",
             core_samples, CORE_OUTPUTS, fabric_samples, FABRIC_OUTPUTS);
    if (unknown_samples == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", unknown_samples);
    end
    $finish;
  end

endmodule
