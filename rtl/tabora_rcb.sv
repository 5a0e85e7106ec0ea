// Uplink repetition combiner: derotates and accumulates repeated PUSCH transmissions.
module tabora_rcb #(
  parameter int CONTEXTS = 32
) (
  // CORE CLOCK
  input  logic         clk,
  input  logic         rst_n,

  // INPUT STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  // OUTPUT STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  // REGISTER PORT
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
