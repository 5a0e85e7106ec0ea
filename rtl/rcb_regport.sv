// Register port: cfg_clk side and the four-phase handshake into the core domain.
module rcb_regport (
  // REGISTER-PORT DOMAIN
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

endmodule
