// Drift estimator: sweep, angle, first-order drift loop and tracking state.
module rcb_drift #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SWEEP CONTROL
  input  logic        sweep_start,
  output logic        sweep_done,

  // CORRELATION READ AND CLEAR
  output logic        corr_read_enable,
  output logic [4:0]  corr_read_context,
  input  logic [27:0] corr_read_i,
  input  logic [27:0] corr_read_q,
  input  logic        corr_read_seen,
  input  logic        corr_read_first,
  input  logic        corr_read_dmrs1,

  // CONTEXT TABLE
  output logic [4:0]  table_context,
  input  logic [3:0]  table_dmrs1,
  input  logic [3:0]  table_dmrs2,
  input  logic [2:0]  table_gain,

  // RAMP ENTRIES
  output logic        ramp_write,
  output logic [4:0]  ramp_context,
  output logic [15:0] ramp_phase,
  output logic [22:0] ramp_delta,
  output logic [3:0]  ramp_symbol,
  output logic [4:0]  phase_read_context,
  input  logic [15:0] phase_read_value
);

endmodule
