// Input stage: stream register, skid buffer, table lookup, addresses, bank admission and issue.
module rcb_in #(
  parameter int CONTEXTS = 32,
  parameter int CREDITS  = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INPUT STREAM
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [31:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  // CONTEXT TABLE LOOKUP
  output logic [4:0]  table_context,
  input  logic        table_enable,
  input  logic [9:0]  table_acc_base,
  input  logic [10:0] table_width,
  input  logic [7:0]  table_ref_base,
  input  logic [11:0] table_first_sc,
  input  logic [3:0]  table_dmrs1,
  input  logic [3:0]  table_dmrs2,

  // DROP EVENTS
  output logic        drop_disabled,
  output logic        drop_range,

  // ISSUE STAGE
  output logic        iss_valid,
  output logic        iss_data,
  output logic        iss_reference,
  output logic        iss_correlate,
  output logic [4:0]  iss_context,
  output logic [3:0]  iss_symbol,
  output logic [11:0] iss_subcarrier,
  output logic        iss_first,
  output logic        iss_last,
  output logic        iss_dmrs1,
  output logic        iss_context_last,
  output logic [9:0]  iss_acc_address,
  output logic [7:0]  iss_ref_address,
  output logic [63:0] iss_re,
  output logic        iss_symbol_done,

  // ESTIMATOR AND OUTPUT CREDITS
  input  logic        sweep_done,
  input  logic        credit_return
);

endmodule
