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

  localparam int CREDITS = 20;     // output beats in flight, one credit each

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  rcb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // The core reset reaches the register port's side through a synchronizer of its own.
  logic cfg_core_rst_n;

  rcb_reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (cfg_core_rst_n)
  );

  rcb_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (port_rst_n)
  );

  // REGISTER PORT
  logic        access;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  rcb_regport u_regport (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (port_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_core_rst_n (cfg_core_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .scan_en        (scan_en)
  );

  // CONTEXT TABLE
  logic [4:0]  table_context;
  logic        table_enable;
  logic [9:0]  table_acc_base;
  logic [10:0] table_width;
  logic [7:0]  table_ref_base;
  logic [11:0] table_first_sc;
  logic [3:0]  table_dmrs1;
  logic [3:0]  table_dmrs2;
  logic [4:0]  sweep_context;
  logic [3:0]  sweep_dmrs1;
  logic [3:0]  sweep_dmrs2;
  logic [2:0]  sweep_gain;
  logic        drop_disabled;
  logic        drop_range;
  logic        drop_pilot;

  rcb_ctx_table #(
    .CONTEXTS (CONTEXTS)
  ) u_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .beat_context   (table_context),
    .beat_enable    (table_enable),
    .beat_acc_base  (table_acc_base),
    .beat_width     (table_width),
    .beat_ref_base  (table_ref_base),
    .beat_first_sc  (table_first_sc),
    .beat_dmrs1     (table_dmrs1),
    .beat_dmrs2     (table_dmrs2),
    .sweep_context  (sweep_context),
    .sweep_dmrs1    (sweep_dmrs1),
    .sweep_dmrs2    (sweep_dmrs2),
    .sweep_gain     (sweep_gain),
    .drop_disabled  (drop_disabled),
    .drop_range     (drop_range),
    .drop_pilot     (drop_pilot)
  );

  // INPUT STAGE
  logic        iss_valid;
  logic        iss_data;
  logic        iss_reference;
  logic        iss_correlate;
  logic [4:0]  iss_context;
  logic [3:0]  iss_symbol;
  logic [11:0] iss_subcarrier;
  logic        iss_first;
  logic        iss_last;
  logic        iss_dmrs1;
  logic        iss_context_last;
  logic [9:0]  iss_acc_address;
  logic [7:0]  iss_ref_address;
  logic [63:0] iss_re;
  logic        iss_symbol_done;
  logic        sweep_done;
  logic        credit_return;

  rcb_in #(
    .CONTEXTS (CONTEXTS),
    .CREDITS  (CREDITS)
  ) u_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .table_context    (table_context),
    .table_enable     (table_enable),
    .table_acc_base   (table_acc_base),
    .table_width      (table_width),
    .table_ref_base   (table_ref_base),
    .table_first_sc   (table_first_sc),
    .table_dmrs1      (table_dmrs1),
    .table_dmrs2      (table_dmrs2),
    .drop_disabled    (drop_disabled),
    .drop_range       (drop_range),
    .drop_pilot       (drop_pilot),
    .iss_valid        (iss_valid),
    .iss_data         (iss_data),
    .iss_reference    (iss_reference),
    .iss_correlate    (iss_correlate),
    .iss_context      (iss_context),
    .iss_symbol       (iss_symbol),
    .iss_subcarrier   (iss_subcarrier),
    .iss_first        (iss_first),
    .iss_last         (iss_last),
    .iss_dmrs1        (iss_dmrs1),
    .iss_context_last (iss_context_last),
    .iss_acc_address  (iss_acc_address),
    .iss_ref_address  (iss_ref_address),
    .iss_re           (iss_re),
    .iss_symbol_done  (iss_symbol_done),
    .sweep_done       (sweep_done),
    .credit_return    (credit_return)
  );

  // STAGE FLAGS
  // Bit n holds the beat in stage I+n. Data beats go to the accumulators and DMRS beats to the
  // correlation entries. Of the DMRS beats, only the correlated ones take a product.
  logic [7:1] data_valid;
  logic [7:1] dmrs_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_valid <= '0;
      dmrs_valid <= '0;
    end else begin
      data_valid <= {data_valid[6:1], iss_data};
      dmrs_valid <= {dmrs_valid[6:1], iss_reference | iss_correlate};
    end
  end

  // BEAT ATTRIBUTES FROM I TO I+7
  // A stage is clocked only when a beat enters it.
  typedef struct packed {
    logic        correlate;
    logic [4:0]  context_number;
    logic [3:0]  symbol;
    logic [11:0] subcarrier;
    logic [9:0]  address;
    logic        first;
    logic        last;
    logic        dmrs1;
    logic        context_last;
  } attributes_t;

  attributes_t attributes [8];
  logic [63:0] re_stage [5];
  logic [7:1]  stage_enable;

  assign attributes[0] = '{
    correlate:      iss_correlate,
    context_number: iss_context,
    symbol:         iss_symbol,
    subcarrier:     iss_subcarrier,
    address:        iss_acc_address,
    first:          iss_first,
    last:           iss_last,
    dmrs1:          iss_dmrs1,
    context_last:   iss_context_last
  };
  assign re_stage[0] = iss_re;
  assign stage_enable = {data_valid[6:1] | dmrs_valid[6:1], iss_valid};

  for (genvar n = 1; n < 8; n++) begin : g_stage
    logic        stage_clock;
    attributes_t attributes_q;

    rcb_icg u_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      attributes_q <= attributes[n-1];
    end

    assign attributes[n] = attributes_q;

    if (n < 5) begin : g_re
      logic [63:0] re_q;

      always_ff @(posedge stage_clock) begin
        re_q <= re_stage[n-1];
      end

      assign re_stage[n] = re_q;
    end
  end

  // REFERENCE STORE
  // Reference beats write the store and correlated beats read it, both from the issue register.
  // The read data leaves the macro in I+1, is registered at I+2 and is delayed to I+4.
  logic [63:0] ref_stage [1:4];

  rcb_sram_256x64 u_ref (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (iss_reference | iss_correlate),
    .write      (iss_reference),
    .address    (iss_ref_address),
    .write_data (iss_re),
    .read_data  (ref_stage[1])
  );

  for (genvar n = 2; n < 5; n++) begin : g_ref_stage
    logic        ref_clock;
    logic [63:0] ref_q;

    rcb_icg u_gate (
      .clk         (clk),
      .enable      (dmrs_valid[n-1] & attributes[n-1].correlate),
      .test_enable (scan_en),
      .gated_clk   (ref_clock)
    );

    always_ff @(posedge ref_clock) begin
      ref_q <= ref_stage[n-1];
    end

    assign ref_stage[n] = ref_q;
  end

  // PHASOR
  logic [15:0] phasor_cos;
  logic [15:0] phasor_sin;
  logic        ramp_write;
  logic [4:0]  ramp_context;
  logic [15:0] ramp_phase;
  logic [22:0] ramp_delta;
  logic [3:0]  ramp_symbol;
  logic [4:0]  phase_read_context;
  logic [15:0] phase_read_value;

  rcb_phasor #(
    .CONTEXTS (CONTEXTS)
  ) u_phasor (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in_valid           (iss_data),
    .in_context         (iss_context),
    .in_symbol          (iss_symbol),
    .in_first           (iss_first),
    .out_cos            (phasor_cos),
    .out_sin            (phasor_sin),
    .ramp_write         (ramp_write),
    .ramp_context       (ramp_context),
    .ramp_phase         (ramp_phase),
    .ramp_delta         (ramp_delta),
    .ramp_symbol        (ramp_symbol),
    .phase_read_context (phase_read_context),
    .phase_read_value   (phase_read_value)
  );

  // MULTIPLIERS
  logic [19:0] product_lane0_i;
  logic [19:0] product_lane0_q;
  logic [19:0] product_lane1_i;
  logic [19:0] product_lane1_q;

  rcb_cmul u_cmul (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[7:5]),
    .in_reference (attributes[4].correlate),
    .in_re        (re_stage[4]),
    .phasor_cos   (phasor_cos),
    .phasor_sin   (phasor_sin),
    .ref_data     (ref_stage[4]),
    .out_lane0_i  (product_lane0_i),
    .out_lane0_q  (product_lane0_q),
    .out_lane1_i  (product_lane1_i),
    .out_lane1_q  (product_lane1_q)
  );

  // CORRELATION
  logic        corr_read_enable;
  logic [4:0]  corr_read_context;
  logic [27:0] corr_read_i;
  logic [27:0] corr_read_q;
  logic        corr_read_seen;
  logic        corr_read_first;
  logic        corr_read_dmrs1;

  rcb_corr #(
    .CONTEXTS (CONTEXTS)
  ) u_corr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (dmrs_valid[7]),
    .in_correlate (attributes[7].correlate),
    .in_context   (attributes[7].context_number),
    .in_first     (attributes[7].first),
    .in_dmrs1     (attributes[7].dmrs1),
    .in_lane0_i   (product_lane0_i),
    .in_lane0_q   (product_lane0_q),
    .in_lane1_i   (product_lane1_i),
    .in_lane1_q   (product_lane1_q),
    .read_enable  (corr_read_enable),
    .read_context (corr_read_context),
    .read_i       (corr_read_i),
    .read_q       (corr_read_q),
    .read_seen    (corr_read_seen),
    .read_first   (corr_read_first),
    .read_dmrs1   (corr_read_dmrs1)
  );

  // DRIFT ESTIMATOR
  rcb_drift #(
    .CONTEXTS (CONTEXTS)
  ) u_drift (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sweep_start        (iss_symbol_done),
    .sweep_done         (sweep_done),
    .corr_read_enable   (corr_read_enable),
    .corr_read_context  (corr_read_context),
    .corr_read_i        (corr_read_i),
    .corr_read_q        (corr_read_q),
    .corr_read_seen     (corr_read_seen),
    .corr_read_first    (corr_read_first),
    .corr_read_dmrs1    (corr_read_dmrs1),
    .table_context      (sweep_context),
    .table_dmrs1        (sweep_dmrs1),
    .table_dmrs2        (sweep_dmrs2),
    .table_gain         (sweep_gain),
    .ramp_write         (ramp_write),
    .ramp_context       (ramp_context),
    .ramp_phase         (ramp_phase),
    .ramp_delta         (ramp_delta),
    .ramp_symbol        (ramp_symbol),
    .phase_read_context (phase_read_context),
    .phase_read_value   (phase_read_value)
  );

  // ACCUMULATORS
  // Lane 0 carries the output attributes as its tag. Lane 1 runs in lockstep with it, so its
  // own valid and tag are left open.
  localparam int TAG_WIDTH = 22;

  logic                 sum_valid;
  logic [31:0]          sum_lane0_i;
  logic [31:0]          sum_lane0_q;
  logic [31:0]          sum_lane1_i;
  logic [31:0]          sum_lane1_q;
  logic [TAG_WIDTH-1:0] sum_tag;

  rcb_acc #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_acc0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (data_valid[7]),
    .in_first   (attributes[7].first),
    .in_last    (attributes[7].last),
    .in_address (attributes[7].address),
    .in_i       (product_lane0_i),
    .in_q       (product_lane0_q),
    .in_tag     ({attributes[7].context_last, attributes[7].subcarrier, attributes[7].symbol, attributes[7].context_number}),
    .out_valid  (sum_valid),
    .out_i      (sum_lane0_i),
    .out_q      (sum_lane0_q),
    .out_tag    (sum_tag)
  );

  rcb_acc #(
    .TAG_WIDTH (1)
  ) u_acc1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (data_valid[7]),
    .in_first   (attributes[7].first),
    .in_last    (attributes[7].last),
    .in_address (attributes[7].address),
    .in_i       (product_lane1_i),
    .in_q       (product_lane1_q),
    .in_tag     (1'b0),
    .out_valid  (),
    .out_i      (sum_lane1_i),
    .out_q      (sum_lane1_q),
    .out_tag    ()
  );

  // OUTPUT STAGE
  rcb_out #(
    .DEPTH (CREDITS)
  ) u_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (sum_valid),
    .in_data       ({sum_lane1_q, sum_lane1_i, sum_lane0_q, sum_lane0_i}),
    .in_user       (sum_tag[20:0]),
    .in_last       (sum_tag[21]),
    .credit_return (credit_return),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // SCAN
  // The chains are stitched into the netlist after placement.
  assign scan_out = '0;

endmodule
