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
  input  logic        drop_range,
  input  logic        drop_pilot
);

  localparam logic [11:0] INFO_ADDRESS = 12'h800;
  localparam logic [11:0] STATUS_ADDRESS = 12'h801;
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h802;

  // Rows at and above CONTEXTS are constant zero, so they read as 0 and as disabled.
  logic [9:0]  acc_base [32];
  logic [10:0] width [32];
  logic [7:0]  ref_base [32];
  logic [11:0] first_sc [32];
  logic [3:0]  dmrs1 [32];
  logic [3:0]  dmrs2 [32];
  logic [2:0]  gain [32];
  logic        enable [32];

  logic [3:0]  status;        // pilot, config, range, dropped
  logic [15:0] drop_count;

  // ADDRESS DECODE
  logic        context_space;  // addresses 0 to 127
  logic        table_write;
  logic [4:0]  word_context;
  logic [1:0]  word_offset;
  logic [31:0] row_select;
  logic        acc_word;
  logic        ref_word;
  logic        ctrl_word;
  logic        ctrl_enable;
  logic        status_write;
  logic        drop_count_write;

  assign word_context = access_address[6:2];
  assign word_offset = access_address[1:0];
  assign context_space = access_address[11:7] == 5'd0;
  assign table_write = access & access_write & context_space;
  assign row_select = 32'd1 << word_context;

  assign acc_word = table_write & (word_offset == 2'd0);
  assign ref_word = table_write & (word_offset == 2'd1);
  assign ctrl_word = table_write & (word_offset == 2'd2);
  assign ctrl_enable = access_wdata[31];

  assign status_write = access & access_write & (access_address == STATUS_ADDRESS);
  assign drop_count_write = access & access_write & (access_address == DROP_COUNT_ADDRESS);

  // TABLE ROWS
  // Each register of a row has its own clock gate. The gate also opens during reset, because
  // the rows take the reset synchronously.
  for (genvar c = 0; c < 32; c++) begin : g_row
    if (c < CONTEXTS) begin : g_used
      logic        acc_clock;
      logic        ref_clock;
      logic        ctrl_clock;
      logic [9:0]  acc_base_q;
      logic [10:0] width_q;
      logic [7:0]  ref_base_q;
      logic [11:0] first_sc_q;
      logic [3:0]  dmrs1_q;
      logic [3:0]  dmrs2_q;
      logic [2:0]  gain_q;
      logic        enable_q;

      rcb_icg u_acc_gate (
        .clk         (clk),
        .enable      (!rst_n | (acc_word & row_select[c] & !enable_q)),
        .test_enable (scan_en),
        .gated_clk   (acc_clock)
      );

      rcb_icg u_ref_gate (
        .clk         (clk),
        .enable      (!rst_n | (ref_word & row_select[c] & !enable_q)),
        .test_enable (scan_en),
        .gated_clk   (ref_clock)
      );

      // An enabled context takes a CTX_CTRL write only when it clears the enable.
      rcb_icg u_ctrl_gate (
        .clk         (clk),
        .enable      (!rst_n | (ctrl_word & row_select[c] & !(enable_q & ctrl_enable))),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clock)
      );

      always_ff @(posedge acc_clock) begin
        if (!rst_n) begin
          acc_base_q <= '0;
          width_q <= '0;
        end else begin
          acc_base_q <= access_wdata[9:0];
          width_q <= access_wdata[26:16];
        end
      end

      always_ff @(posedge ref_clock) begin
        if (!rst_n) begin
          ref_base_q <= '0;
          first_sc_q <= '0;
        end else begin
          ref_base_q <= access_wdata[7:0];
          first_sc_q <= access_wdata[27:16];
        end
      end

      always_ff @(posedge ctrl_clock) begin
        if (!rst_n) begin
          dmrs1_q <= '0;
          dmrs2_q <= '0;
          gain_q <= '0;
          enable_q <= 1'b0;
        end else begin
          dmrs1_q <= access_wdata[3:0];
          dmrs2_q <= access_wdata[7:4];
          gain_q <= access_wdata[10:8];
          enable_q <= ctrl_enable;
        end
      end

      assign acc_base[c] = acc_base_q;
      assign width[c] = width_q;
      assign ref_base[c] = ref_base_q;
      assign first_sc[c] = first_sc_q;
      assign dmrs1[c] = dmrs1_q;
      assign dmrs2[c] = dmrs2_q;
      assign gain[c] = gain_q;
      assign enable[c] = enable_q;
    end else begin : g_absent
      assign acc_base[c] = '0;
      assign width[c] = '0;
      assign ref_base[c] = '0;
      assign first_sc[c] = '0;
      assign dmrs1[c] = '0;
      assign dmrs2[c] = '0;
      assign gain[c] = '0;
      assign enable[c] = 1'b0;
    end
  end

  // STATUS AND DROP COUNTER
  // A STATUS write clears the bits set in its data, but an error in the same cycle keeps its bit.
  logic       config_error;
  logic [3:0] status_clear;
  logic       drop;

  assign config_error = enable[word_context] & (acc_word | ref_word | (ctrl_word & ctrl_enable));
  assign status_clear = status_write ? access_wdata[3:0] : 4'd0;
  assign drop = drop_disabled | drop_range | drop_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {drop_pilot, config_error, drop_range, drop_disabled};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_count_write) begin
      drop_count <= {15'd0, drop};
    end else if (drop & !(&drop_count)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clock;

  always_comb begin
    read_value = '0;
    if (context_space) begin
      if (word_offset == 2'd0) begin
        read_value = {5'd0, width[word_context], 6'd0, acc_base[word_context]};
      end else if (word_offset == 2'd1) begin
        read_value = {4'd0, first_sc[word_context], 8'd0, ref_base[word_context]};
      end else if (word_offset == 2'd2) begin
        read_value = {enable[word_context], 20'd0, gain[word_context], dmrs2[word_context], dmrs1[word_context]};
      end
    end else if (access_address == INFO_ADDRESS) begin
      read_value = 32'(CONTEXTS);
    end else if (access_address == STATUS_ADDRESS) begin
      read_value = {28'd0, status};
    end else if (access_address == DROP_COUNT_ADDRESS) begin
      read_value = {16'd0, drop_count};
    end
  end

  rcb_icg u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    access_rdata <= read_value;
  end

  // BEAT LOOKUP
  assign beat_enable = enable[beat_context];
  assign beat_acc_base = acc_base[beat_context];
  assign beat_width = width[beat_context];
  assign beat_ref_base = ref_base[beat_context];
  assign beat_first_sc = first_sc[beat_context];
  assign beat_dmrs1 = dmrs1[beat_context];
  assign beat_dmrs2 = dmrs2[beat_context];

  // ESTIMATOR LOOKUP
  assign sweep_dmrs1 = dmrs1[sweep_context];
  assign sweep_dmrs2 = dmrs2[sweep_context];
  assign sweep_gain = gain[sweep_context];

endmodule
