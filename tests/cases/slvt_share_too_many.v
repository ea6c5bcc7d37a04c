// Level with too many SLVT cells
module slvt_heavy (clk, a, b, y, scan_en, scan_in, scan_out);
 input clk;
 input a;
 input b;
 output y;
 input scan_en;
 input scan_in;
 output scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire qn;
 wire [63:0] rdata;

 // Two of six logic cells are SLVT, so the share is 33.3%
 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(n4));
 SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .SE(scan_en), .SI(scan_in), .QN(qn));
 INVx2_ASAP7_75t_L u_out (.A(qn), .Y(y));
 assign scan_out = qn;

 // Taps and the macro are left out, otherwise the share would be 22%
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 fakeram_256x64 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(rdata));
endmodule
