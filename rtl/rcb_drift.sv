// Drift estimator: sweep, angle, first-order drift loop and tracking state.
module rcb_drift #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SWEEP CONTROL
  input  logic        sweep_start,
  output logic        sweep_done,

  // CORRELATION READ AND CLEAR
  output logic        corr_read_enable,
  output logic [4:0]  corr_read_context,
  input  logic [27:0] corr_read_i,
  input  logic [27:0] corr_read_q,
  input  logic        corr_read_seen,
  input  logic        corr_read_first,
  input  logic        corr_read_dmrs1,

  // CONTEXT TABLE
  output logic [4:0]  table_context,
  input  logic [3:0]  table_dmrs1,
  input  logic [3:0]  table_dmrs2,
  input  logic [2:0]  table_gain,

  // RAMP ENTRIES
  output logic        ramp_write,
  output logic [4:0]  ramp_context,
  output logic [15:0] ramp_phase,
  output logic [22:0] ramp_delta,
  output logic [3:0]  ramp_symbol,
  output logic [4:0]  phase_read_context,
  input  logic [15:0] phase_read_value
);

  // The sweep starts with the last DMRS beat at issue (cycle I), whose accumulate is written at
  // the end of cycle I+8, so the first read is in cycle I+9.
  localparam int READ_DELAY = 9;

  // T[i] = floor(2^18 * atan(2^-i) / (2 * pi) + 0.5)
  localparam logic [17:0] ARCTANGENT [16] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
    18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5, 18'd3, 18'd1
  };

  // R[dist] = floor(2^16 / dist + 0.5), and 0 for a distance of 0
  localparam logic [16:0] RECIPROCAL [16] = '{
    17'd0, 17'd65536, 17'd32768, 17'd21845, 17'd16384, 17'd13107, 17'd10923, 17'd9362,
    17'd8192, 17'd7282, 17'd6554, 17'd5958, 17'd5461, 17'd5041, 17'd4681, 17'd4369
  };

  // Sign extension of the Booth rows of g * R and the rounding term 2^15
  localparam logic [38:0] ROUND_AND_SIGNS = 39'h5555808000;

  function automatic logic [59:0] vector_step(
    input logic [20:0] x,
    input logic [20:0] y,
    input logic [17:0] z,
    input int          step
  );
    logic [20:0] x_shifted;
    logic [20:0] y_shifted;
    logic [20:0] x_next;
    logic [20:0] y_next;
    logic [17:0] z_next;
    x_shifted = $signed(x) >>> step;
    y_shifted = $signed(y) >>> step;
    x_next = y[20] ? x - y_shifted : x + y_shifted;
    y_next = y[20] ? y + x_shifted : y - x_shifted;
    z_next = y[20] ? z - ARCTANGENT[step] : z + ARCTANGENT[step];
    return {x_next, y_next, z_next};
  endfunction

  function automatic logic [77:0] carry_save(
    input logic [38:0] x,
    input logic [38:0] y,
    input logic [38:0] z
  );
    logic [38:0] sum;
    logic [38:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[37:0] & y[37:0]) | (x[37:0] & z[37:0]) | (y[37:0] & z[37:0]), 1'b0};
    return {carry, sum};
  endfunction

  // SWEEP
  logic       waiting;
  logic [2:0] wait_count;
  logic       reading;
  logic [4:0] sweep_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 3'd0;
      reading <= 1'b0;
      sweep_context <= 5'd0;
    end else begin
      if (sweep_start) begin
        waiting <= 1'b1;
        wait_count <= 3'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 3'd1;
        if (wait_count == 3'(READ_DELAY - 2)) begin
          waiting <= 1'b0;
          reading <= 1'b1;
        end
      end

      if (reading) begin
        sweep_context <= sweep_context + 5'd1;
        if (sweep_context == 5'(CONTEXTS - 1)) begin
          reading <= 1'b0;
          sweep_context <= 5'd0;
        end
      end
    end
  end

  assign corr_read_enable = reading;
  assign corr_read_context = sweep_context;

  // STAGE VALIDS AND CLOCK GATES
  // Stage k holds the context read k cycles earlier. Only contexts with DMRS are valid, and
  // the last context of the sweep is marked whether or not it is valid.
  logic [13:1] valid;
  logic [13:1] last;
  logic [14:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[12:1], reading && corr_read_seen};
      last <= {last[12:1], reading && sweep_context == 5'(CONTEXTS - 1)};
    end
  end

  rcb_icg u_gate_1 (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 14; stage++) begin : g_gate
    rcb_icg u_gate (
      .clk         (clk),
      .enable      (valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // CONTEXT AND CASE ALONG THE PIPELINE
  logic [4:0] context_number [14];
  logic       first [14];
  logic       dmrs1 [14];
  logic       zero [11];

  assign context_number[0] = sweep_context;
  assign first[0] = corr_read_first;
  assign dmrs1[0] = corr_read_dmrs1;
  assign zero[0] = corr_read_i == 28'd0 && corr_read_q == 28'd0;

  for (genvar stage = 1; stage <= 13; stage++) begin : g_case
    logic [4:0] context_q;
    logic       first_q;
    logic       dmrs1_q;

    always_ff @(posedge stage_clk[stage]) begin
      context_q <= context_number[stage - 1];
      first_q <= first[stage - 1];
      dmrs1_q <= dmrs1[stage - 1];
    end

    assign context_number[stage] = context_q;
    assign first[stage] = first_q;
    assign dmrs1[stage] = dmrs1_q;
  end

  for (genvar stage = 1; stage <= 10; stage++) begin : g_zero
    logic zero_q;

    always_ff @(posedge stage_clk[stage]) begin
      zero_q <= zero[stage - 1];
    end

    assign zero[stage] = zero_q;
  end

  // STAGE 1: NORMALIZATION SHIFT
  logic [26:0] magnitude_bits;
  logic [4:0]  leading_zeros;
  logic [27:0] x_1;
  logic [27:0] y_1;
  logic [4:0]  shift_1;

  assign magnitude_bits = (corr_read_i[26:0] ^ {27{corr_read_i[27]}})
                        | (corr_read_q[26:0] ^ {27{corr_read_q[27]}});

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    x_1 <= corr_read_i;
    y_1 <= corr_read_q;
    shift_1 <= leading_zeros;
  end

  // STAGE 2: NORMALIZE AND HALF PLANE
  logic [17:0] x_normalized;
  logic [17:0] y_normalized;
  logic [20:0] x_start;
  logic [20:0] y_start;
  logic [17:0] x_2;
  logic [18:0] y_2;
  logic        half_turn_2;

  assign x_normalized = 18'((x_1 << shift_1) >> 10);
  assign y_normalized = 18'((y_1 << shift_1) >> 10);
  assign x_start = 21'($signed(x_normalized));
  assign y_start = 21'($signed(y_normalized));

  always_ff @(posedge stage_clk[2]) begin
    x_2 <= 18'(x_1[27] ? -x_start : x_start);
    y_2 <= 19'(x_1[27] ? -y_start : y_start);
    half_turn_2 <= x_1[27];
  end

  // STAGES 3 TO 9: CORDIC, TWO ITERATIONS A STAGE
  // x starts at most 2^17, never falls and stays below 2^19, as the vector grows by less than
  // 1.65. After the first iteration y lies within -2^17 to 2^17 - 1, because |y| never exceeds
  // the larger of |y| and x >>> i before it. The registers hold only those bits.
  logic [20:0] x_cordic [2:9];
  logic [20:0] y_cordic [2:9];
  logic [17:0] z_cordic [2:9];

  assign x_cordic[2] = {3'b000, x_2};
  assign y_cordic[2] = {{2{y_2[18]}}, y_2};
  assign z_cordic[2] = {half_turn_2, 17'd0};

  for (genvar stage = 3; stage <= 9; stage++) begin : g_cordic
    logic [59:0] first_step;
    logic [59:0] second_step;
    logic [18:0] x_q;
    logic [17:0] y_q;
    logic [17:0] z_q;

    assign first_step = vector_step(x_cordic[stage - 1], y_cordic[stage - 1], z_cordic[stage - 1],
                                    2 * stage - 6);
    assign second_step = vector_step(first_step[59:39], first_step[38:18], first_step[17:0],
                                     2 * stage - 5);

    always_ff @(posedge stage_clk[stage]) begin
      x_q <= 19'(second_step[59:39]);
      y_q <= 18'(second_step[38:18]);
      z_q <= second_step[17:0];
    end

    assign x_cordic[stage] = {2'b00, x_q};
    assign y_cordic[stage] = {{3{y_q[17]}}, y_q};
    assign z_cordic[stage] = z_q;
  end

  // STAGE 10: ITERATION 14, DIRECTION OF ITERATION 15
  logic [20:0] x_last_shifted;
  logic [20:0] y_last_addend;
  logic        y_last_negative;
  logic        negative_10;
  logic [17:0] z_10;

  assign x_last_shifted = $signed(x_cordic[9]) >>> 14;
  assign y_last_addend = y_cordic[9][20] ? x_last_shifted : -x_last_shifted;
  assign y_last_negative = 1'((y_cordic[9] + y_last_addend) >> 20);

  always_ff @(posedge stage_clk[10]) begin
    negative_10 <= y_last_negative;
    z_10 <= y_cordic[9][20] ? z_cordic[9] - ARCTANGENT[14] : z_cordic[9] + ARCTANGENT[14];
  end

  // TRACKING STATE, CONTEXT TABLE AND RAMP PHASE READS
  logic [45:0] state_read_data;
  logic [22:0] drift_9;
  logic [22:0] first_drift_9;
  logic [3:0]  symbol_9;
  logic [3:0]  distance_9;
  logic [2:0]  gain_9;
  logic [15:0] phase_10;
  logic [22:0] product_10;
  logic        state_write;
  logic [45:0] state_write_data;

  rcb_rf_32x46 u_state (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid[7] && !first[7]),
    .read_address  (context_number[7]),
    .read_data     (state_read_data),
    .write_enable  (state_write),
    .write_address (ramp_context),
    .write_data    (state_write_data)
  );

  assign table_context = context_number[8];
  assign phase_read_context = context_number[9];

  always_ff @(posedge stage_clk[9]) begin
    drift_9 <= state_read_data[22:0];
    first_drift_9 <= state_read_data[45:23];
    symbol_9 <= table_dmrs1;
    distance_9 <= table_dmrs2 - table_dmrs1;
    gain_9 <= table_gain;
  end

  always_ff @(posedge stage_clk[10]) begin
    phase_10 <= phase_read_value;
    product_10 <= drift_9 * 23'(distance_9);
  end

  // STATE AND TABLE FIELDS ALONG THE PIPELINE
  logic [22:0] drift [9:13];
  logic [22:0] first_drift [9:13];
  logic [3:0]  symbol [9:13];
  logic [2:0]  gain [9:13];
  logic [3:0]  distance_10;

  assign drift[9] = drift_9;
  assign first_drift[9] = first_drift_9;
  assign symbol[9] = symbol_9;
  assign gain[9] = gain_9;

  for (genvar stage = 10; stage <= 13; stage++) begin : g_state
    logic [22:0] drift_q;
    logic [22:0] first_drift_q;
    logic [3:0]  symbol_q;
    logic [2:0]  gain_q;

    always_ff @(posedge stage_clk[stage]) begin
      drift_q <= drift[stage - 1];
      first_drift_q <= first_drift[stage - 1];
      symbol_q <= symbol[stage - 1];
      gain_q <= gain[stage - 1];
    end

    assign drift[stage] = drift_q;
    assign first_drift[stage] = first_drift_q;
    assign symbol[stage] = symbol_q;
    assign gain[stage] = gain_q;
  end

  always_ff @(posedge stage_clk[10]) begin
    distance_10 <= distance_9;
  end

  // STAGE 11: ANGLE AND LOOP ERROR
  // Iteration 15 only moves z by T[15] = 1, so A = (z + 2) >>> 2 takes the carry into bit 2 of
  // z[1:0] + 1 or z[1:0] + 3. The loop error g = (A - p) * 2^7 - f * dist is formed for a later
  // repetition's dmrs2. Otherwise g = A * 2^7, which the first repetition's dmrs2 multiplies
  // and from which a dmrs1 takes A.
  logic [15:0] angle_term;
  logic        angle_carry;
  logic        loop_error_case;
  logic [15:0] phase_term;
  logic [22:0] product_term;
  logic [22:0] loop_error_11;
  logic [15:0] phase_11;
  logic [16:0] reciprocal;
  logic [8:0]  booth_one_11;
  logic [7:0]  booth_two_11;
  logic [7:0]  booth_negative_11;

  assign angle_term = zero[10] ? 16'd0 : z_10[17:2];
  assign angle_carry = !zero[10] && (negative_10 ? &z_10[1:0] : |z_10[1:0]);
  assign loop_error_case = !first[10] && !dmrs1[10];
  assign phase_term = loop_error_case ? phase_10 : 16'd0;
  assign product_term = loop_error_case ? product_10 : 23'd0;
  assign reciprocal = RECIPROCAL[distance_10];

  always_ff @(posedge stage_clk[11]) begin
    loop_error_11 <= {angle_term, 7'd0} + {15'd0, angle_carry, 7'd0} - {phase_term, 7'd0} - product_term;
    phase_11 <= phase_10;
  end

  for (genvar digit = 0; digit < 8; digit++) begin : g_booth
    logic [2:0] bits;

    if (digit == 0) begin : g_low
      assign bits = {reciprocal[1:0], 1'b0};
    end else begin : g_high
      assign bits = reciprocal[2 * digit - 1 +: 3];
    end

    always_ff @(posedge stage_clk[11]) begin
      booth_one_11[digit] <= bits[1] ^ bits[0];
      booth_two_11[digit] <= (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_negative_11[digit] <= bits[2];
    end
  end

  // The top digit of an unsigned 17-bit R is 0 or 1.
  always_ff @(posedge stage_clk[11]) begin
    booth_one_11[8] <= reciprocal[16] ^ reciprocal[15];
  end

  // STAGE 12: PARTIAL PRODUCTS OF g * R
  logic [23:0] word [9];
  logic [38:0] row [9];
  logic [38:0] level_1 [6];
  logic [38:0] level_2 [4];
  logic [38:0] level_3 [2];
  logic [38:0] level_4 [2];
  logic [38:0] sum_12;
  logic [32:0] carry_high_12;
  logic        carry_low_12;
  logic [15:0] phase_12;

  for (genvar digit = 0; digit < 9; digit++) begin : g_row
    logic [23:0] selected;

    if (digit < 8) begin : g_signed
      assign selected = ({24{booth_one_11[digit]}} & {loop_error_11[22], loop_error_11})
                      | ({24{booth_two_11[digit]}} & {loop_error_11, 1'b0});
      assign word[digit] = selected ^ {24{booth_negative_11[digit]}};
    end else begin : g_top
      assign selected = {24{booth_one_11[digit]}} & {loop_error_11[22], loop_error_11};
      assign word[digit] = selected;
    end

    if (digit == 0) begin : g_first
      assign row[digit] = 39'({~word[digit][23], word[digit][22:0]});
    end else begin : g_next
      assign row[digit] = 39'({~word[digit][23], word[digit][22:0],
                              1'b0, booth_negative_11[digit - 1]}) << (2 * digit - 2);
    end
  end

  assign {level_1[1], level_1[0]} = carry_save(row[0], row[1], row[2]);
  assign {level_1[3], level_1[2]} = carry_save(row[3], row[4], row[5]);
  assign {level_1[5], level_1[4]} = carry_save(row[6], row[7], row[8]);
  assign {level_2[1], level_2[0]} = carry_save(level_1[0], level_1[1], level_1[2]);
  assign {level_2[3], level_2[2]} = carry_save(level_1[3], level_1[4], level_1[5]);
  assign {level_3[1], level_3[0]} = carry_save(level_2[0], level_2[1], level_2[2]);
  assign {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_2[3]);

  // Bit 5 of the carry row and the bits below bit 4 are never set.
  always_ff @(posedge stage_clk[12]) begin
    sum_12 <= level_4[0];
    carry_high_12 <= level_4[1][38:6];
    carry_low_12 <= level_4[1][4];
    phase_12 <= dmrs1[11] ? loop_error_11[22:7] : phase_11;
  end

  // STAGE 13: LOOP CORRECTION q AND DRIFT DIFFERENCE
  logic [22:0] correction_13;
  logic [22:0] difference_13;
  logic [15:0] phase_13;

  always_ff @(posedge stage_clk[13]) begin
    correction_13 <= 23'((sum_12 + {carry_high_12, 1'b0, carry_low_12, 4'd0} + ROUND_AND_SIGNS) >> 16);
    difference_13 <= drift[12] - first_drift[12];
    phase_13 <= phase_12;
  end

  // STAGE 14: LOOP UPDATE AND WRITES
  // rnd(q, k) is q >>> k plus the bit below the cut, which the adders take as their carry in.
  logic [22:0] correction_shifted;
  logic [7:0]  round_bits;
  logic        correction_round;
  logic [22:0] drift_next;
  logic [22:0] delta_next;

  assign correction_shifted = $signed(correction_13) >>> gain[13];
  assign round_bits = {correction_13[6:0], 1'b0};
  assign correction_round = round_bits[gain[13]];
  assign drift_next = drift[13] + correction_shifted + 23'(correction_round);
  assign delta_next = difference_13 + correction_shifted + 23'(correction_round);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_write <= 1'b0;
      state_write <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      ramp_write <= valid[13] && !(first[13] && !dmrs1[13]);
      state_write <= valid[13] && !dmrs1[13];
      sweep_done <= last[13];
    end
  end

  always_ff @(posedge stage_clk[14]) begin
    ramp_context <= context_number[13];
    ramp_symbol <= symbol[13];
    ramp_phase <= first[13] ? 16'd0 : phase_13;
    ramp_delta <= first[13] ? 23'd0 : (dmrs1[13] ? difference_13 : delta_next);
    state_write_data <= first[13] ? {correction_13, correction_13} : {first_drift[13], drift_next};
  end

endmodule
