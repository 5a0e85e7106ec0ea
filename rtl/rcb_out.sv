// Output buffer with credit return and the register slice to the output stream.
module rcb_out #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // COMBINED BEAT
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [20:0]  in_user,
  input  logic         in_last,
  output logic         credit_return,

  // OUTPUT STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast
);

endmodule
