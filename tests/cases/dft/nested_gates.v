// One chain behind two levels of clock gating, with literal constants and aliased ports.
module nested_gates (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [2:0] data_in;
  output [1:0] data_out;

  wire clk_root, clk_top, clk_leaf, se_n, se_n_n;
  wire r0, r1, r2, d0, d1, top_enable, leaf_enable;

  // CLOCKS
  BUFx4_ASAP7_75t_R clk_root_buf (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R \u_top.u_gate  (.CLK(clk_root), .ENA(top_enable), .SE(se_n_n), .GCLK(clk_top));
  ICGx1_ASAP7_75t_R \u_leaf.u_gate  (.CLK(clk_top), .ENA(leaf_enable), .SE(se_n_n), .GCLK(clk_leaf));

  // SCAN ENABLE
  INVx1_ASAP7_75t_R se_inv0 (.A(scan_en), .Y(se_n));
  INVx1_ASAP7_75t_R se_inv1 (.A(se_n), .Y(se_n_n));

  // CHAIN
  SDFHx1_ASAP7_75t_R \r_q[0]  (.CLK(clk_root), .D(d0), .SE(se_n_n), .SI(scan_in), .QN(r0));
  SDFHx1_ASAP7_75t_R \r_q[1]  (.CLK(clk_top), .D(d1), .SE(se_n_n), .SI(r0), .QN(r1));
  SDFHx1_ASAP7_75t_R \r_q[2]  (.CLK(clk_leaf), .D(1'b1), .SE(se_n_n), .SI(r1), .QN(r2));
  assign scan_out[0] = r2;
  assign data_out[1] = r2;

  // LOGIC
  NOR2x1_ASAP7_75t_R top_nor (.A(r2), .B(data_in[0]), .Y(top_enable));
  XNOR2x1_ASAP7_75t_R leaf_xnor (.A(r0), .B(data_in[1]), .Y(leaf_enable));
  AND3x1_ASAP7_75t_R d0_and (.A(data_in[2]), .B(r1), .C(1'b1), .Y(d0));
  OR2x2_ASAP7_75t_R d1_or (.A(r0), .B(1'b0), .Y(d1));
  AND2x2_ASAP7_75t_R out_and (.A(r1), .B(r0), .Y(data_out[0]));
endmodule
