module fma_slot (clk, scan_en, scan_in, scan_out, op_a, res_value, cy_in, cy_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [1:0] op_a;
  output [1:0] res_value;
  input cy_in;
  output cy_out;
  wire n0, n1, n2, n3, n4, n5;

  SDFHx1_ASAP7_75t_L r0 (.CLK(clk), .D(op_a[0]), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(op_a[1]), .SE(scan_en), .SI(n0), .QN(n1));
  SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(cy_in), .SE(scan_en), .SI(scan_in[1]), .QN(n2));
  SDFHx1_ASAP7_75t_L r3 (.CLK(clk), .D(n2), .SE(scan_en), .SI(scan_in[2]), .QN(n3));
  SDFHx1_ASAP7_75t_L r4 (.CLK(clk), .D(n3), .SE(scan_en), .SI(scan_in[3]), .QN(n4));
  SDFHx1_ASAP7_75t_L r5 (.CLK(clk), .D(n4), .SE(scan_en), .SI(n4), .QN(n5));
  INVx1_ASAP7_75t_L u0 (.A(n1), .Y(res_value[0]));
  INVx1_ASAP7_75t_L u1 (.A(n0), .Y(res_value[1]));
  BUFx2_ASAP7_75t_L u2 (.A(n4), .Y(cy_out));
  BUFx2_ASAP7_75t_L u3 (.A(n1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u4 (.A(n2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L u5 (.A(n5), .Y(scan_out[2]));
  TIELOx1_ASAP7_75t_L u6 (.L(scan_out[3]));
endmodule
