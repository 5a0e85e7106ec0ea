// Complex multipliers of both lanes with rounding to 20 bits.
module rcb_cmul (
  input  logic        clk,

  // OPERANDS
  input  logic        in_valid,
  input  logic        in_reference,
  input  logic [63:0] in_re,
  input  logic [15:0] phasor_cos,
  input  logic [15:0] phasor_sin,
  input  logic [63:0] ref_data,

  // PRODUCTS THREE CYCLES LATER
  output logic        out_valid,
  output logic [19:0] out_lane0_i,
  output logic [19:0] out_lane0_q,
  output logic [19:0] out_lane1_i,
  output logic [19:0] out_lane1_q
);

endmodule
