// Complex multipliers of both lanes with rounding to 20 bits.
module rcb_cmul (
  input  logic        clk,
  input  logic        scan_en,

  // BEAT ENTERING EACH STAGE
  input  logic [2:0]  stage_enable,

  // OPERANDS
  input  logic        in_reference,
  input  logic [63:0] in_re,
  input  logic [15:0] phasor_cos,
  input  logic [15:0] phasor_sin,
  input  logic [63:0] ref_data,

  // PRODUCTS THREE CYCLES LATER
  output logic [19:0] out_lane0_i,
  output logic [19:0] out_lane0_q,
  output logic [19:0] out_lane1_i,
  output logic [19:0] out_lane1_q
);

  // Sign extension of every Booth row is folded into this constant, together with the
  // rounding term 2^12, and it is added by the final adder.
  localparam logic [32:0] ROUND_AND_SIGNS = 33'h155561000;

  function automatic logic [65:0] carry_save(
    input logic [32:0] x,
    input logic [32:0] y,
    input logic [32:0] z
  );
    logic [32:0] sum;
    logic [32:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
    return {carry, sum};
  endfunction

  // STAGE CLOCKS
  // A stage holds while no beat enters it. Its consumers capture the products only with a beat.
  logic [2:0] stage_clk;

  for (genvar n = 0; n < 3; n++) begin : g_stage
    rcb_icg u_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // LANES
  logic [19:0] product [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [15:0] re_i;
    logic [15:0] re_q;
    logic [15:0] operand_c;
    logic [15:0] operand_s;
    logic [7:0]  c_one;
    logic [7:0]  c_two;
    logic [7:0]  c_negative;
    logic [7:0]  s_one;
    logic [7:0]  s_two;
    logic [7:0]  s_negative;

    // OPERAND SELECT
    assign re_i = in_re[32 * lane +: 16];
    assign re_q = in_re[32 * lane + 16 +: 16];
    assign operand_c = in_reference ? ref_data[32 * lane +: 16] : phasor_cos;
    assign operand_s = in_reference ? ref_data[32 * lane + 16 +: 16] : phasor_sin;

    // BOOTH DIGITS OF BOTH OPERANDS
    for (genvar digit = 0; digit < 8; digit++) begin : g_booth
      logic [2:0] c_bits;
      logic [2:0] s_bits;

      if (digit == 0) begin : g_low
        assign c_bits = {operand_c[1:0], 1'b0};
        assign s_bits = {operand_s[1:0], 1'b0};
      end else begin : g_high
        assign c_bits = operand_c[2 * digit - 1 +: 3];
        assign s_bits = operand_s[2 * digit - 1 +: 3];
      end

      assign c_one[digit] = c_bits[1] ^ c_bits[0];
      assign c_two[digit] = (c_bits[2] & ~c_bits[1] & ~c_bits[0]) | (~c_bits[2] & c_bits[1] & c_bits[0]);
      assign c_negative[digit] = c_bits[2];
      assign s_one[digit] = s_bits[1] ^ s_bits[0];
      assign s_two[digit] = (s_bits[2] & ~s_bits[1] & ~s_bits[0]) | (~s_bits[2] & s_bits[1] & s_bits[0]);
      assign s_negative[digit] = s_bits[2];
    end

    // I = a * c + b * s and Q = b * c - a * s, the second product of Q with negated digits
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [15:0] multiplicand_a;
      logic [15:0] multiplicand_b;
      logic [7:0]  b_negative;
      logic [16:0] word_a [8];
      logic [16:0] word_b [8];
      logic [7:0]  negative_xor;
      logic [7:0]  negative_and;
      logic [32:0] row_a [8];
      logic [32:0] row_b [8];
      logic [32:0] row_negative;
      logic [32:0] level_1 [10];
      logic [32:0] level_2 [8];
      logic [32:0] level_3 [4];
      logic [32:0] level_4 [4];
      logic [32:0] level_5 [2];
      logic [32:0] level_6 [2];
      logic [20:0] partial_0;
      logic [17:0] partial_1;
      logic [21:0] partial_2;
      logic [19:0] partial_3;
      logic [22:0] partial_4;
      logic [18:0] partial_5;
      logic [17:0] partial_6;
      logic [15:0] partial_7;
      logic [32:0] partial_row [8];
      logic [31:0] sum_2;
      logic [26:0] carry_2;
      logic [19:0] rounded;
      logic [19:0] product_q;

      if (part == 0) begin : g_in_phase
        assign multiplicand_a = re_i;
        assign multiplicand_b = re_q;
        assign b_negative = s_negative;
      end else begin : g_quadrature
        assign multiplicand_a = re_q;
        assign multiplicand_b = re_i;
        assign b_negative = ~s_negative;
      end

      // PARTIAL PRODUCTS
      // Each row holds its Booth word with the sign bit inverted, and the negation bits of
      // both products at the row's position go into the two free bits below the next row.
      for (genvar digit = 0; digit < 8; digit++) begin : g_row
        assign word_a[digit] = (({17{c_one[digit]}} & {multiplicand_a[15], multiplicand_a})
                             | ({17{c_two[digit]}} & {multiplicand_a, 1'b0})) ^ {17{c_negative[digit]}};
        assign word_b[digit] = (({17{s_one[digit]}} & {multiplicand_b[15], multiplicand_b})
                             | ({17{s_two[digit]}} & {multiplicand_b, 1'b0})) ^ {17{b_negative[digit]}};
        assign negative_xor[digit] = c_negative[digit] ^ b_negative[digit];
        assign negative_and[digit] = c_negative[digit] & b_negative[digit];
        assign row_b[digit] = 33'({~word_b[digit][16], word_b[digit][15:0]}) << (2 * digit);

        if (digit == 0) begin : g_first
          assign row_a[digit] = 33'({~word_a[digit][16], word_a[digit][15:0]});
        end else begin : g_next
          assign row_a[digit] = 33'({~word_a[digit][16], word_a[digit][15:0],
                                    negative_and[digit - 1], negative_xor[digit - 1]}) << (2 * digit - 2);
        end
      end

      assign row_negative = 33'({negative_and[7], negative_xor[7]}) << 14;

      // STAGE 1: TWO LEVELS OF CARRY-SAVE ADDERS
      assign {level_1[1], level_1[0]} = carry_save(row_a[0], row_b[0], row_a[1]);
      assign {level_1[3], level_1[2]} = carry_save(row_b[1], row_a[2], row_b[2]);
      assign {level_1[5], level_1[4]} = carry_save(row_a[3], row_b[3], row_a[4]);
      assign {level_1[7], level_1[6]} = carry_save(row_b[4], row_a[5], row_b[5]);
      assign {level_1[9], level_1[8]} = carry_save(row_a[6], row_b[6], row_a[7]);

      assign {level_2[1], level_2[0]} = carry_save(level_1[0], level_1[1], level_1[2]);
      assign {level_2[3], level_2[2]} = carry_save(level_1[3], level_1[4], level_1[5]);
      assign {level_2[5], level_2[4]} = carry_save(level_1[6], level_1[7], level_1[8]);
      assign {level_2[7], level_2[6]} = carry_save(level_1[9], row_b[7], row_negative);

      // Only the bits that can be set are registered.
      always_ff @(posedge stage_clk[0]) begin
        partial_0 <= level_2[0][20:0];
        partial_1 <= level_2[1][19:2];
        partial_2 <= level_2[2][24:3];
        partial_3 <= level_2[3][24:5];
        partial_4 <= level_2[4][30:8];
        partial_5 <= level_2[5][28:10];
        partial_6 <= level_2[6][30:13];
        partial_7 <= level_2[7][30:15];
      end

      // STAGE 2: FOUR LEVELS OF CARRY-SAVE ADDERS
      assign partial_row[0] = 33'(partial_0);
      assign partial_row[1] = 33'({partial_1, 2'b00});
      assign partial_row[2] = 33'({partial_2, 3'b000});
      assign partial_row[3] = 33'({partial_3, 5'b00000});
      assign partial_row[4] = 33'({partial_4, 8'b0});
      assign partial_row[5] = 33'({partial_5, 10'b0});
      assign partial_row[6] = 33'({partial_6, 13'b0});
      assign partial_row[7] = 33'({partial_7, 15'b0});

      assign {level_3[1], level_3[0]} = carry_save(partial_row[0], partial_row[1], partial_row[2]);
      assign {level_3[3], level_3[2]} = carry_save(partial_row[3], partial_row[4], partial_row[5]);

      assign {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_3[2]);
      assign {level_4[3], level_4[2]} = carry_save(level_3[3], partial_row[6], partial_row[7]);

      assign {level_5[1], level_5[0]} = carry_save(level_4[0], level_4[1], level_4[2]);
      assign {level_6[1], level_6[0]} = carry_save(level_5[0], level_5[1], level_4[3]);

      always_ff @(posedge stage_clk[1]) begin
        sum_2 <= level_6[0][31:0];
        carry_2 <= level_6[1][32:6];
      end

      // STAGE 3: CARRY-PROPAGATE ADDER AND ROUNDING
      assign rounded = 20'((33'(sum_2) + {carry_2, 6'b0} + ROUND_AND_SIGNS) >> 13);

      always_ff @(posedge stage_clk[2]) begin
        product_q <= rounded;
      end

      assign product[lane][part] = product_q;
    end
  end

  assign out_lane0_i = product[0][0];
  assign out_lane0_q = product[0][1];
  assign out_lane1_i = product[1][0];
  assign out_lane1_q = product[1][1];

endmodule
