// Wrapper of the 32x46 register file macro, one read and one write port on one clock.
module rcb_rf_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock runs only in cycles that use that port.
  rcb_icg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rcb_icg u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_mem (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
