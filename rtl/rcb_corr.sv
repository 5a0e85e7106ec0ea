// Correlation register file with the single-cycle saturating accumulate.
module rcb_corr #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DMRS BEAT FROM THE MULTIPLIERS
  input  logic        in_valid,
  input  logic        in_correlate,
  input  logic [4:0]  in_context,
  input  logic        in_first,
  input  logic        in_dmrs1,
  input  logic [19:0] in_lane0_i,
  input  logic [19:0] in_lane0_q,
  input  logic [19:0] in_lane1_i,
  input  logic [19:0] in_lane1_q,

  // READ AND CLEAR
  input  logic        read_enable,
  input  logic [4:0]  read_context,
  output logic [27:0] read_i,
  output logic [27:0] read_q,
  output logic        read_seen,
  output logic        read_first,
  output logic        read_dmrs1
);

  // LANE SUM
  logic        sum_valid;
  logic        sum_clk;
  logic        sum_correlate;
  logic [4:0]  sum_context;
  logic        sum_first;
  logic        sum_dmrs1;
  logic [20:0] sum_i;
  logic [20:0] sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  rcb_icg u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_correlate <= in_correlate;
    sum_context <= in_context;
    sum_first <= in_first;
    sum_dmrs1 <= in_dmrs1;
    sum_i <= {in_lane0_i[19], in_lane0_i} + {in_lane1_i[19], in_lane1_i};
    sum_q <= {in_lane0_q[19], in_lane0_q} + {in_lane1_q[19], in_lane1_q};
  end

  // FLAGS
  // An entry counts as zero while its context's DMRS-seen flag is clear, so the read only
  // clears the flags and the first accumulate after it starts from the lane sum alone. Rows
  // beyond CONTEXTS read zero, so that any 5-bit context number selects a defined row.
  logic [31:0] seen;
  logic [31:0] first;
  logic [31:0] dmrs1;

  for (genvar context_index = 0; context_index < 32; context_index++) begin : g_flag
    if (context_index < CONTEXTS) begin : g_row
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          seen[context_index] <= 1'b0;
          first[context_index] <= 1'b0;
          dmrs1[context_index] <= 1'b0;
        end else if (read_enable && read_context == 5'(context_index)) begin
          seen[context_index] <= 1'b0;
          first[context_index] <= 1'b0;
          dmrs1[context_index] <= 1'b0;
        end else if (sum_valid && sum_context == 5'(context_index)) begin
          seen[context_index] <= 1'b1;
          first[context_index] <= sum_first;
          dmrs1[context_index] <= sum_dmrs1;
        end
      end
    end else begin : g_absent
      assign seen[context_index] = 1'b0;
      assign first[context_index] = 1'b0;
      assign dmrs1[context_index] = 1'b0;
    end
  end

  // SATURATING ACCUMULATE
  logic [27:0] entry_i [32];
  logic [27:0] entry_q [32];
  logic [27:0] base_i;
  logic [27:0] base_q;
  logic [28:0] total_i;
  logic [28:0] total_q;
  logic [27:0] next_i;
  logic [27:0] next_q;

  assign base_i = seen[sum_context] ? entry_i[sum_context] : 28'd0;
  assign base_q = seen[sum_context] ? entry_q[sum_context] : 28'd0;
  assign total_i = {base_i[27], base_i} + {{8{sum_i[20]}}, sum_i};
  assign total_q = {base_q[27], base_q} + {{8{sum_q[20]}}, sum_q};

  always_comb begin
    next_i = total_i[27:0];
    if (total_i[28] != total_i[27]) begin
      next_i = {total_i[28], {27{~total_i[28]}}};
    end
  end

  always_comb begin
    next_q = total_q[27:0];
    if (total_q[28] != total_q[27]) begin
      next_q = {total_q[28], {27{~total_q[28]}}};
    end
  end

  // ENTRIES
  for (genvar context_index = 0; context_index < 32; context_index++) begin : g_entry
    if (context_index < CONTEXTS) begin : g_row
      logic        entry_clk;
      logic [27:0] row_i;
      logic [27:0] row_q;

      rcb_icg u_gate (
        .clk         (clk),
        .enable      (sum_valid && sum_correlate && sum_context == 5'(context_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row_i <= next_i;
        row_q <= next_q;
      end

      assign entry_i[context_index] = row_i;
      assign entry_q[context_index] = row_q;
    end else begin : g_absent
      assign entry_i[context_index] = 28'd0;
      assign entry_q[context_index] = 28'd0;
    end
  end

  // READ PORT
  assign read_i = entry_i[read_context];
  assign read_q = entry_q[read_context];
  assign read_seen = seen[read_context];
  assign read_first = first[read_context];
  assign read_dmrs1 = dmrs1[read_context];

endmodule
