// Phasor generator: per-context phase ramp and quarter-wave sine and cosine.
module rcb_phasor #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DATA BEAT AT ISSUE
  input  logic        in_valid,
  input  logic [4:0]  in_context,
  input  logic [3:0]  in_symbol,

  // PHASOR FOUR CYCLES LATER
  output logic [15:0] out_cos,
  output logic [15:0] out_sin,

  // RAMP ENTRY WRITE
  input  logic        ramp_write,
  input  logic [4:0]  ramp_context,
  input  logic [15:0] ramp_phase,
  input  logic [22:0] ramp_delta,
  input  logic [3:0]  ramp_symbol,

  // PHASE READ
  input  logic [4:0]  phase_read_context,
  output logic [15:0] phase_read_value
);

endmodule
