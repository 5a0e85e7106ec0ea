// Correlation register file with the single-cycle saturating accumulate.
module rcb_corr #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DMRS BEAT FROM THE MULTIPLIERS
  input  logic        in_valid,
  input  logic        in_correlate,
  input  logic [4:0]  in_context,
  input  logic        in_first,
  input  logic        in_dmrs1,
  input  logic [19:0] in_lane0_i,
  input  logic [19:0] in_lane0_q,
  input  logic [19:0] in_lane1_i,
  input  logic [19:0] in_lane1_q,

  // READ AND CLEAR
  input  logic        read_enable,
  input  logic [4:0]  read_context,
  output logic [27:0] read_i,
  output logic [27:0] read_q,
  output logic        read_seen,
  output logic        read_first,
  output logic        read_dmrs1
);

endmodule
