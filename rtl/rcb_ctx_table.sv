// Context table, status and drop counter in core flops, behind the register port.
module rcb_ctx_table #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // BEAT LOOKUP
  input  logic [4:0]  beat_context,
  output logic        beat_enable,
  output logic [9:0]  beat_acc_base,
  output logic [10:0] beat_width,
  output logic [7:0]  beat_ref_base,
  output logic [11:0] beat_first_sc,
  output logic [3:0]  beat_dmrs1,
  output logic [3:0]  beat_dmrs2,

  // ESTIMATOR LOOKUP
  input  logic [4:0]  sweep_context,
  output logic [3:0]  sweep_dmrs1,
  output logic [3:0]  sweep_dmrs2,
  output logic [2:0]  sweep_gain,

  // DROP EVENTS
  input  logic        drop_disabled,
  input  logic        drop_range
);

endmodule
