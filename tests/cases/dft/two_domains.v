// Two scan chains on two clocks with a gated register pair, a macro stand-in, a reset synchronizer and spares.
module ram_stub (rdata, addr, wdata, we, clk);
  output [1:0] rdata;
  input [1:0] addr;
  input wdata;
  input we;
  input clk;
endmodule

module two_domains (clk, cfg_clk, rst_n, cfg_rst_n, scan_en, scan_in, scan_out, data_in, enable_in, data_out, cfg_out);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [3:0] data_in;
  input enable_in;
  output [1:0] data_out;
  output cfg_out;

  wire clk_leaf, clk_gated, ram_clk, cfg_clk_n, cfg_clk_leaf, se_buf;
  wire a0_qn, a1_qn, a1_scan, a2_qn, a3_qn, b0_qn, b0_scan, b1_qn;
  wire d0, d1, d2, e0, e1, and_term, gate_enable, tie_lo, block_lo, blocked;
  wire tie_hi, rst_n_buf, sync_first_n, sync_first, sync_out_n, core_rst_n;
  wire addr0, addr1, write_enable;
  wire [1:0] ram_q;
  wire spare_0_tielo_0_net;

  // CLOCKS
  BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  INVx1_ASAP7_75t_R cfg_inv0 (.A(cfg_clk), .Y(cfg_clk_n));
  INVx1_ASAP7_75t_R cfg_inv1 (.A(cfg_clk_n), .Y(cfg_clk_leaf));
  ICGx1_ASAP7_75t_R \u_core.u_gate  (.CLK(clk_leaf), .ENA(gate_enable), .SE(se_buf), .GCLK(clk_gated));
  ICGx1_ASAP7_75t_R \u_ram.u_gate  (.CLK(clk_leaf), .ENA(a0_qn), .SE(se_buf), .GCLK(ram_clk));

  // SCAN ENABLE
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));

  // CHAIN 0
  SDFHx1_ASAP7_75t_R \u_core.a_q[0]  (.CLK(clk_leaf), .D(d0), .SE(se_buf), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R \u_core.a_q[1]  (.CLK(clk_leaf), .D(d1), .SE(se_buf), .SI(a0_qn), .QN(a1_qn));
  BUFx2_ASAP7_75t_R scan_buf (.A(a1_qn), .Y(a1_scan));
  SDFHx1_ASAP7_75t_R \u_core.a_q[2]  (.CLK(clk_gated), .D(d2), .SE(se_buf), .SI(a1_scan), .QN(a2_qn));
  SDFHx1_ASAP7_75t_R \u_core.a_q[3]  (.CLK(clk_gated), .D(tie_lo), .SE(se_buf), .SI(a2_qn), .QN(a3_qn));
  TIELOx1_ASAP7_75t_R a3_tie (.L(tie_lo));
  BUFx2_ASAP7_75t_R out_buf0 (.A(a3_qn), .Y(scan_out[0]));

  // CHAIN 1
  SDFHx1_ASAP7_75t_R \u_port.b_q[0]  (.CLK(cfg_clk_leaf), .D(e0), .SE(se_buf), .SI(scan_in[1]), .QN(b0_qn));
  INVx1_ASAP7_75t_R scan_inv (.A(b0_qn), .Y(b0_scan));
  SDFHx1_ASAP7_75t_R \u_port.b_q[1]  (.CLK(cfg_clk_leaf), .D(e1), .SE(se_buf), .SI(b0_scan), .QN(b1_qn));
  assign scan_out[1] = b1_qn;

  // RESET SYNCHRONIZER
  TIEHIx1_ASAP7_75t_R sync_tie (.H(tie_hi));
  BUFx2_ASAP7_75t_R rst_buf (.A(rst_n), .Y(rst_n_buf));
  DFFASRHQNx1_ASAP7_75t_R \u_sync.first_stage  (.CLK(clk_leaf), .D(tie_hi), .RESETN(rst_n_buf), .SETN(tie_hi), .QN(sync_first_n));
  INVx1_ASAP7_75t_R sync_inv (.A(sync_first_n), .Y(sync_first));
  DFFASRHQNx1_ASAP7_75t_R \u_sync.second_stage  (.CLK(clk_leaf), .D(sync_first), .RESETN(rst_n_buf), .SETN(tie_hi), .QN(sync_out_n));
  INVx1_ASAP7_75t_R sync_out_inv (.A(sync_out_n), .Y(core_rst_n));

  // CORE LOGIC
  NAND2x1_ASAP7_75t_R d0_nand (.A(data_in[0]), .B(data_in[1]), .Y(d0));
  AND2x2_ASAP7_75t_R d1_and (.A(a0_qn), .B(core_rst_n), .Y(d1));
  AND2x2_ASAP7_75t_R redundant_and (.A(a1_qn), .B(data_in[2]), .Y(and_term));
  OR2x2_ASAP7_75t_R redundant_or (.A(a1_qn), .B(and_term), .Y(d2));
  OR2x2_ASAP7_75t_R enable_or (.A(a0_qn), .B(enable_in), .Y(gate_enable));
  AND2x2_ASAP7_75t_R data_and (.A(a2_qn), .B(core_rst_n), .Y(data_out[0]));

  // BLOCKED BY A TIE
  TIELOx1_ASAP7_75t_R block_tie (.L(block_lo));
  AND2x2_ASAP7_75t_R block_and (.A(data_in[3]), .B(block_lo), .Y(blocked));
  OR2x2_ASAP7_75t_R e0_or (.A(blocked), .B(a2_qn), .Y(e0));

  // MACRO
  BUFx2_ASAP7_75t_R addr0_buf (.A(a2_qn), .Y(addr0));
  INVx1_ASAP7_75t_R addr1_inv (.A(a3_qn), .Y(addr1));
  NOR2x1_ASAP7_75t_R we_nor (.A(a0_qn), .B(data_in[0]), .Y(write_enable));
  ram_stub \u_ram.u_mem  (.rdata(ram_q), .addr({addr1, addr0}), .wdata(a1_qn), .we(write_enable), .clk(ram_clk));
  XOR2x1_ASAP7_75t_R e1_xor (.A(ram_q[0]), .B(b0_qn), .Y(e1));
  BUFx2_ASAP7_75t_R data_buf (.A(ram_q[1]), .Y(data_out[1]));

  // PORT DOMAIN OUTPUT
  AND2x2_ASAP7_75t_R cfg_and (.A(b1_qn), .B(cfg_rst_n), .Y(cfg_out));

  // SPARES
  TIELOx1_ASAP7_75t_R spare_0_tielo_0 (.L(spare_0_tielo_0_net));
  SDFHx1_ASAP7_75t_R spare_0_sdfh_0 (.CLK(spare_0_tielo_0_net), .D(spare_0_tielo_0_net), .SE(spare_0_tielo_0_net), .SI(spare_0_tielo_0_net));
  NAND2x1_ASAP7_75t_R spare_0_nand2_0 (.A(spare_0_tielo_0_net), .B(spare_0_tielo_0_net));
  ICGx1_ASAP7_75t_R spare_0_icg_0 (.CLK(spare_0_tielo_0_net), .ENA(spare_0_tielo_0_net), .SE(spare_0_tielo_0_net));
endmodule
