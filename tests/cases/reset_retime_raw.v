// Reset synchronizer whose output resets a handshake directly
module reset_raw (clk, arst_n, start, busy, error_start);
  input clk;
  input arst_n;
  input start;
  output busy;
  output error_start;

  wire high;
  wire first_n;
  wire second_n;
  wire first;
  wire reset_n;
  wire busy_next;
  wire error_next;
  wire busy_n;
  wire error_n;

  TIEHIx1_ASAP7_75t_R tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R first_stage_reg (.CLK(clk), .D(high), .QN(first_n), .RESETN(arst_n), .SETN(high));
  INVx1_ASAP7_75t_R first_inv (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_R second_stage_reg (.CLK(clk), .D(first), .QN(second_n), .RESETN(arst_n), .SETN(high));
  INVx1_ASAP7_75t_R second_inv (.A(second_n), .Y(reset_n));
  AND2x2_ASAP7_75t_R busy_gate (.A(start), .B(reset_n), .Y(busy_next));
  AND2x2_ASAP7_75t_R error_gate (.A(busy), .B(reset_n), .Y(error_next));
  DFFHQNx1_ASAP7_75t_R busy_reg (.CLK(clk), .D(busy_next), .QN(busy_n));
  DFFHQNx1_ASAP7_75t_R error_reg (.CLK(clk), .D(error_next), .QN(error_n));
  INVx1_ASAP7_75t_R busy_inv (.A(busy_n), .Y(busy));
  INVx1_ASAP7_75t_R error_inv (.A(error_n), .Y(error_start));
endmodule
