// One lane's accumulation banks, write-back buffers and adders.
module rcb_acc #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DATA BEAT FROM THE MULTIPLIERS
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [9:0]           in_address,
  input  logic [19:0]          in_i,
  input  logic [19:0]          in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  // COMBINED RE
  output logic                 out_valid,
  output logic [31:0]          out_i,
  output logic [31:0]          out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

endmodule
