// Reset synchronizer
module s2ac_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic retime_stage;
  logic reset_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Retime the assertion through two plain flops. The synchronizer asserts at
  // any point of the cycle, and its output feeds synchronous resets, so a raw
  // assertion could reach one flop of a live handshake a cycle before another.
  always_ff @(posedge clk) begin
    retime_stage <= second_stage;
    reset_stage <= retime_stage;
  end

  assign rst_n = reset_stage;

endmodule
