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
  input  logic        cfg_core_rst_n,   // core reset, released on cfg_clk

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,

  // TEST
  input  logic        scan_en
);

  logic        request_q;        // held from taking a request until cfg_req falls
  logic        core_request_q;   // held from taking a request until cfg_ack has risen
  logic        cfg_ack_q;
  logic        acknowledge_seen;
  logic        write_enable_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;

  logic        request_seen;
  logic        access_q;
  logic        capture_q;
  logic        acknowledge_q;    // held from the read data capture until the request is seen low
  logic [31:0] read_data_q;

  // REQUEST CAPTURE
  // A new request waits until the core acknowledge of the last one is seen low, which also
  // holds after a register-port reset that cut a handshake short.
  logic take;
  logic request_clock;

  assign take = cfg_req & !request_q & !cfg_ack_q & !acknowledge_seen;

  rcb_icg u_request_gate (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_enable_q <= cfg_we;
    address_q <= cfg_addr;
    write_data_q <= cfg_wdata;
  end

  // REGISTER-PORT HANDSHAKE
  // cfg_ack_q alone samples the core reset's asynchronous assertion, so it alone orders the
  // reset against the acknowledge: an acknowledge that was on its way when the core reset came
  // is never taken. The core's request follows cfg_ack_q one cycle later, and the core side
  // stays in reset until this side has left it, so it never sees a request from before that
  // decision. A core reset after cfg_ack rose never repeats the access, and one before it
  // leaves the request standing, so the core performs the access again.
  logic acknowledge_taken;

  assign acknowledge_taken = request_q & !cfg_ack_q & acknowledge_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      core_request_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      request_q <= take | (request_q & (cfg_req | !cfg_ack_q));
      core_request_q <= take | (core_request_q & !cfg_ack_q);
      cfg_ack_q <= (acknowledge_taken & cfg_core_rst_n) | (cfg_ack_q & (request_q | acknowledge_seen));
    end
  end

  assign cfg_ack = cfg_ack_q & cfg_rst_n;

  // The synchronizer is cleared by the core reset alone. The register-port reset leaves it, so
  // that right after that reset it still shows the core acknowledge and no request is taken
  // while the core holds it high.
  rcb_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_core_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  // READ DATA TO THE REGISTER PORT
  // Loaded whenever an acknowledge may be taken, so also on one that the core reset holds off.
  // The core cannot read again before this side has left the reset, so the data is settled.
  logic response_clock;

  rcb_icg u_response_gate (
    .clk         (cfg_clk),
    .enable      (acknowledge_taken),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    cfg_rdata <= read_data_q;
  end

  // CORE HANDSHAKE
  // One access per request. An access whose request fell meanwhile still completes, but is
  // not acknowledged. The core side leaves a core reset only once the register port's side has.
  logic cfg_side_ready;
  logic core_side_rst_n;

  rcb_sync u_cfg_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_core_rst_n),
    .q     (cfg_side_ready)
  );

  assign core_side_rst_n = rst_n & cfg_side_ready;

  rcb_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (core_request_q),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      access_q <= 1'b0;
      capture_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      access_q <= request_seen & !access_q & !capture_q & !acknowledge_q;
      capture_q <= access_q;
      acknowledge_q <= request_seen & (capture_q | acknowledge_q);
    end
  end

  assign access = access_q;
  assign access_write = write_enable_q;
  assign access_address = address_q;
  assign access_wdata = write_data_q;

  // READ DATA FROM THE TABLE
  logic capture_clock;

  rcb_icg u_capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data_q <= access_rdata;
  end

endmodule
