// A NOR9 exists in no Liberty file, so the model cannot be built.
module fault_small (clk, scan_en, scan_mode, scan_in, scan_out, a, y);
  input clk;
  input scan_en;
  input scan_mode;
  input scan_in;
  input a;
  output scan_out;
  output y;
  wire q1, q2, q3, zn, p, r, t, m, s, w;

  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(t), .SE(scan_en), .SI(scan_in), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(m), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(s), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L u_scan_out (.A(q3), .Y(scan_out));

  INVx1_ASAP7_75t_L u_inv (.A(q2), .Y(zn));
  AND2x2_ASAP7_75t_L u_and1 (.A(q1), .B(q2), .Y(p));
  AND2x2_ASAP7_75t_L u_and2 (.A(q1), .B(zn), .Y(r));
  OR2x2_ASAP7_75t_L u_or (.A(p), .B(r), .Y(t));

  AND2x2_ASAP7_75t_L u_tied (.A(scan_mode), .B(a), .Y(m));
  AO32x1_ASAP7_75t_L u_ao (.A1(q3), .A2(a), .A3(a), .B1(q1), .B2(q2), .Y(s));
  XOR2x2_ASAP7_75t_L u_xor (.A(s), .B(q1), .Y(y));

  NOR9x1_ASAP7_75t_L u_nor (.A(a), .B(q3), .Y(w));
  DFFHQNx1_ASAP7_75t_L u_hold (.CLK(clk), .D(w));
endmodule
