// Phasor generator: per-context phase ramp and quarter-wave sine and cosine.
module rcb_phasor
  import rcb_sincos_pkg::*;
#(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DATA BEAT AT ISSUE
  input  logic        in_valid,
  input  logic [4:0]  in_context,
  input  logic [3:0]  in_symbol,
  input  logic        in_first,

  // PHASOR FOUR CYCLES LATER
  output logic [15:0] out_cos,
  output logic [15:0] out_sin,

  // RAMP ENTRY WRITE
  input  logic        ramp_write,
  input  logic [4:0]  ramp_context,
  input  logic [15:0] ramp_phase,
  input  logic [22:0] ramp_delta,
  input  logic [3:0]  ramp_symbol,

  // PHASE READ
  input  logic [4:0]  phase_read_context,
  output logic [15:0] phase_read_value
);

  function automatic logic [45:0] carry_save(
    input logic [22:0] x,
    input logic [22:0] y,
    input logic [22:0] z
  );
    logic [22:0] sum;
    logic [22:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[21:0] & y[21:0]) | (x[21:0] & z[21:0]) | (y[21:0] & z[21:0]), 1'b0};
    return {carry, sum};
  endfunction

  // RAMP ENTRIES
  // The read arrays have 32 rows, those beyond CONTEXTS reading zero, so that any 5-bit context
  // number selects a defined row.
  logic [15:0] phase_entry [32];
  logic [22:0] delta_entry [32];
  logic [3:0]  symbol_entry [32];

  for (genvar context_index = 0; context_index < 32; context_index++) begin : g_entry
    if (context_index < CONTEXTS) begin : g_row
      logic        entry_clk;
      logic [15:0] phase_row;
      logic [22:0] delta_row;
      logic [3:0]  symbol_row;

      rcb_icg u_gate (
        .clk         (clk),
        .enable      (ramp_write && ramp_context == 5'(context_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        phase_row <= ramp_phase;
        delta_row <= ramp_delta;
        symbol_row <= ramp_symbol;
      end

      assign phase_entry[context_index] = phase_row;
      assign delta_entry[context_index] = delta_row;
      assign symbol_entry[context_index] = symbol_row;
    end else begin : g_absent
      assign phase_entry[context_index] = 16'd0;
      assign delta_entry[context_index] = 23'd0;
      assign symbol_entry[context_index] = 4'd0;
    end
  end

  assign phase_read_value = phase_entry[phase_read_context];

  // STAGE VALIDS AND CLOCK GATES
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [4:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  rcb_icg u_gate_1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  rcb_icg u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  rcb_icg u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[3])
  );

  rcb_icg u_gate_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[4])
  );

  // STAGE 1: ENTRY READ, SYMBOL OFFSET, BOOTH DIGITS
  // A first-repetition beat takes phase 0 and offset 0, so it is written in its own frame.
  // The symbol offset n lies within -15 to 15, so its top Booth digit is -1, 0 or 1.
  logic [4:0]  offset;
  logic [6:0]  offset_bits;
  logic [2:0]  booth_one;
  logic [1:0]  booth_two;
  logic [2:0]  booth_negative;
  logic [15:0] phase_1;
  logic [22:0] delta_1;
  logic [2:0]  booth_one_1;
  logic [1:0]  booth_two_1;
  logic [2:0]  booth_negative_1;

  assign offset = in_first ? 5'd0 : {1'b0, in_symbol} - {1'b0, symbol_entry[in_context]};
  assign offset_bits = {offset[4], offset, 1'b0};

  for (genvar digit = 0; digit < 3; digit++) begin : g_booth
    logic [2:0] bits;

    assign bits = offset_bits[2 * digit +: 3];
    assign booth_one[digit] = bits[1] ^ bits[0];
    assign booth_negative[digit] = bits[2];

    if (digit < 2) begin : g_double
      assign booth_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    phase_1 <= in_first ? 16'd0 : phase_entry[in_context];
    delta_1 <= delta_entry[in_context];
    booth_one_1 <= booth_one;
    booth_two_1 <= booth_two;
    booth_negative_1 <= booth_negative;
  end

  // STAGE 2: RAMP PHASE TO 12 BITS
  // The sum delta * n + 128 * p + 1088 holds the rounded drift term, the phase and the
  // rounding to 12 bits at once, so k12 is its bits 22 to 11.
  logic [23:0] partial [3];
  logic [22:0] row_0;
  logic [22:0] row_1;
  logic [22:0] row_2;
  logic [22:0] row_3;
  logic [22:0] level_1_sum;
  logic [22:0] level_1_carry;
  logic [22:0] level_2_sum;
  logic [22:0] level_2_carry;
  logic [11:0] phase_index;
  logic [11:0] phase_index_2;

  for (genvar digit = 0; digit < 3; digit++) begin : g_partial
    logic [23:0] selected;

    if (digit < 2) begin : g_double
      assign selected = ({24{booth_one_1[digit]}} & {delta_1[22], delta_1})
                      | ({24{booth_two_1[digit]}} & {delta_1, 1'b0});
    end else begin : g_single
      assign selected = {24{booth_one_1[digit]}} & {delta_1[22], delta_1};
    end

    assign partial[digit] = selected ^ {24{booth_negative_1[digit]}};
  end

  assign row_0 = partial[0][22:0];
  assign row_1 = {partial[1][20:0], 1'b0, booth_negative_1[0]};
  assign row_2 = {partial[2][18:0], 1'b0, booth_negative_1[1], 2'b00};
  assign row_3 = {phase_1, 1'b1, 1'b0, booth_negative_1[2], 4'b0000};

  assign {level_1_carry, level_1_sum} = carry_save(row_0, row_1, row_2);
  assign {level_2_carry, level_2_sum} = carry_save(level_1_sum, level_1_carry, row_3);
  assign phase_index = 12'((level_2_sum + level_2_carry + 23'd1024) >> 11);

  always_ff @(posedge stage_clk[2]) begin
    phase_index_2 <= phase_index;
  end

  // STAGE 3: QUARTER-WAVE TABLE
  logic [1:0]  quadrant;
  logic [9:0]  table_index;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic [14:0] cos_magnitude_3;
  logic [14:0] sin_magnitude_3;
  logic        cos_negate_3;
  logic        sin_negate_3;

  assign quadrant = phase_index_2[11:10];
  assign table_index = phase_index_2[9:0];
  assign sine_magnitude = SINE[{1'b0, table_index}];
  assign cosine_magnitude = SINE[11'd1024 - {1'b0, table_index}];

  always_ff @(posedge stage_clk[3]) begin
    cos_magnitude_3 <= quadrant[0] ? sine_magnitude : cosine_magnitude;
    sin_magnitude_3 <= quadrant[0] ? cosine_magnitude : sine_magnitude;
    cos_negate_3 <= quadrant[1] ^ quadrant[0];
    sin_negate_3 <= quadrant[1];
  end

  // STAGE 4: QUADRANT SIGNS
  always_ff @(posedge stage_clk[4]) begin
    out_cos <= cos_negate_3 ? -{1'b0, cos_magnitude_3} : {1'b0, cos_magnitude_3};
    out_sin <= sin_negate_3 ? -{1'b0, sin_magnitude_3} : {1'b0, sin_magnitude_3};
  end

endmodule
