// Input stage: stream register, skid buffer, table lookup, addresses, bank admission and issue.
module rcb_in #(
  parameter int CONTEXTS = 32,
  parameter int CREDITS  = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INPUT STREAM
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [31:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  // CONTEXT TABLE LOOKUP
  output logic [4:0]  table_context,
  input  logic        table_enable,
  input  logic [9:0]  table_acc_base,
  input  logic [10:0] table_width,
  input  logic [7:0]  table_ref_base,
  input  logic [11:0] table_first_sc,
  input  logic [3:0]  table_dmrs1,
  input  logic [3:0]  table_dmrs2,

  // DROP EVENTS
  output logic        drop_disabled,
  output logic        drop_range,
  output logic        drop_pilot,

  // ISSUE STAGE
  output logic        iss_valid,
  output logic        iss_data,
  output logic        iss_reference,
  output logic        iss_correlate,
  output logic [4:0]  iss_context,
  output logic [3:0]  iss_symbol,
  output logic [11:0] iss_subcarrier,
  output logic        iss_first,
  output logic        iss_last,
  output logic        iss_dmrs1,
  output logic        iss_context_last,
  output logic [9:0]  iss_acc_address,
  output logic [7:0]  iss_ref_address,
  output logic [63:0] iss_re,
  output logic        iss_symbol_done,

  // ESTIMATOR AND OUTPUT CREDITS
  input  logic        sweep_done,
  input  logic        credit_return
);

  function automatic int count_bits(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int SKID_DEPTH  = 4;
  localparam int BANKS       = 4;
  localparam int WRITE_DELAY = 5;                  // bank read to write-back, in cycles
  localparam int CREDIT_BITS = count_bits(CREDITS);

  typedef struct packed {
    logic        good;                             // not disabled, out of range or a pilot error
    logic        dmrs;
    logic        first;
    logic        last;
    logic        dmrs1;
    logic        context_last;
    logic        symbol_done;
    logic [1:0]  bank;
    logic [9:0]  base_offset;                      // acc_base + x
    logic [9:0]  symbol_offset;                    // j * width
    logic [7:0]  ref_address;
    logic [4:0]  context_number;
    logic [3:0]  symbol;
    logic [11:0] subcarrier;
    logic [63:0] re;
  } skid_entry_t;

  // PIN REGISTERS
  // The DMRS hold is decided from the pins, so that s_axis_tready falls in the cycle after the
  // tlast beat of a DMRS symbol is accepted and no beat of the next symbol gets in.
  logic        ready;
  logic        accept;
  logic        symbol_dmrs;                        // DMRS seen in the open symbol
  logic        symbol_has_dmrs;
  logic        estimate_hold;
  logic        hold_next;
  logic        pin_valid;
  logic        pin_symbol_done;
  logic [63:0] pin_re;
  logic [4:0]  pin_context;
  logic [3:0]  pin_symbol;
  logic [11:0] pin_subcarrier;
  logic        pin_dmrs;
  logic        pin_first;
  logic        pin_last;

  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign symbol_has_dmrs = symbol_dmrs | s_axis_tuser[21];
  assign hold_next = (accept & s_axis_tlast & symbol_has_dmrs) | (estimate_hold & ~sweep_done);

  always_ff @(posedge clk) begin
    pin_re <= s_axis_tdata;
    pin_context <= s_axis_tuser[4:0];
    pin_symbol <= s_axis_tuser[8:5];
    pin_subcarrier <= s_axis_tuser[20:9];
    pin_dmrs <= s_axis_tuser[21];
    pin_first <= s_axis_tuser[22];
    pin_last <= s_axis_tuser[23];
    pin_symbol_done <= s_axis_tlast & symbol_has_dmrs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      symbol_dmrs <= 1'b0;
      estimate_hold <= 1'b0;
    end else begin
      pin_valid <= accept;
      estimate_hold <= hold_next;
      if (accept) begin
        symbol_dmrs <= symbol_has_dmrs & ~s_axis_tlast;
      end
    end
  end

  // TABLE LOOKUP
  // Every beat reads the table in the cycle after it is accepted, whatever the stalls further on.
  logic        lookup_clk;
  logic        look_valid;
  logic [63:0] look_re;
  logic [4:0]  look_context;
  logic [3:0]  look_symbol;
  logic [11:0] look_subcarrier;
  logic        look_dmrs;
  logic        look_first;
  logic        look_last;
  logic        look_symbol_done;
  logic        look_enable;
  logic [9:0]  look_acc_base;
  logic [10:0] look_width;
  logic [7:0]  look_ref_base;
  logic [11:0] look_first_sc;
  logic [3:0]  look_dmrs1;
  logic [3:0]  look_dmrs2;

  assign table_context = pin_context;

  rcb_icg u_lookup_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    look_re <= pin_re;
    look_context <= pin_context;
    look_symbol <= pin_symbol;
    look_subcarrier <= pin_subcarrier;
    look_dmrs <= pin_dmrs;
    look_first <= pin_first;
    look_last <= pin_last;
    look_symbol_done <= pin_symbol_done;
    look_enable <= table_enable;
    look_acc_base <= table_acc_base;
    look_width <= table_width;
    look_ref_base <= table_ref_base;
    look_first_sc <= table_first_sc;
    look_dmrs1 <= table_dmrs1;
    look_dmrs2 <= table_dmrs2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= pin_valid;
    end
  end

  // CHECKS AND ADDRESSES
  // The accumulator address is left as two terms here and summed at the skid head. The ordinal
  // j = s - [s > dmrs1] - [s > dmrs2] is folded into the product as s * width less one width for
  // each DMRS symbol passed, which stays exact modulo 1024 for any table contents.
  logic [11:0] pair_index;
  logic        enabled;
  logic        in_range;
  logic        after_dmrs1;
  logic        after_dmrs2;
  logic        pilot_error;
  logic [9:0]  base_offset;
  logic [9:0]  symbol_offset;
  skid_entry_t skid_input;

  assign pair_index = 12'(({1'b0, look_subcarrier} - {1'b0, look_first_sc}) >> 1);
  assign enabled = look_enable & ({1'b0, look_context} < 6'(CONTEXTS));
  assign in_range = ~pair_index[11] & (pair_index[10:0] < look_width);
  assign after_dmrs1 = look_symbol > look_dmrs1;
  assign after_dmrs2 = look_symbol > look_dmrs2;
  assign pilot_error = look_dmrs & (look_symbol != look_dmrs1) & (look_symbol != look_dmrs2);
  assign base_offset = look_acc_base + pair_index[9:0];
  assign symbol_offset = {6'b0, look_symbol} * look_width[9:0]
                       - (look_width[9:0] & {10{after_dmrs1}})
                       - (look_width[9:0] & {10{after_dmrs2}});

  assign skid_input.good = enabled & in_range & ~pilot_error;
  assign skid_input.dmrs = look_dmrs;
  assign skid_input.first = look_first;
  assign skid_input.last = look_last;
  assign skid_input.dmrs1 = look_symbol == look_dmrs1;
  assign skid_input.context_last = pair_index[10:0] == look_width - 11'd1;
  assign skid_input.symbol_done = look_symbol_done;
  assign skid_input.bank = base_offset[1:0] + symbol_offset[1:0];
  assign skid_input.base_offset = base_offset;
  assign skid_input.symbol_offset = symbol_offset;
  assign skid_input.ref_address = look_ref_base + pair_index[7:0];
  assign skid_input.context_number = look_context;
  assign skid_input.symbol = look_symbol;
  assign skid_input.subcarrier = look_subcarrier;
  assign skid_input.re = look_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_disabled <= 1'b0;
      drop_range <= 1'b0;
      drop_pilot <= 1'b0;
    end else begin
      drop_disabled <= look_valid & ~enabled;
      drop_range <= look_valid & enabled & ~in_range;
      drop_pilot <= look_valid & enabled & in_range & pilot_error;
    end
  end

  // SKID BUFFER
  // Every accepted beat passes through it, dropped ones too, so that a dropped tlast beat still
  // ends the symbol at issue.
  logic [1:0]  skid_write_pointer;
  logic [1:0]  skid_read_pointer;
  logic [2:0]  skid_count;
  skid_entry_t skid_entries [SKID_DEPTH];
  skid_entry_t head;
  logic        issue;

  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
    logic        entry_clk;
    skid_entry_t entry;

    rcb_icg u_gate (
      .clk         (clk),
      .enable      (look_valid & (skid_write_pointer == k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= skid_input;
    end

    assign skid_entries[k] = entry;
  end

  assign head = skid_entries[skid_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= '0;
      skid_read_pointer <= '0;
      skid_count <= '0;
    end else begin
      skid_write_pointer <= skid_write_pointer + {1'b0, look_valid};
      skid_read_pointer <= skid_read_pointer + {1'b0, issue};
      skid_count <= skid_count + {2'b0, look_valid} - {2'b0, issue};
    end
  end

  // STREAM READY
  // Beats in the pin and lookup registers always move on, so the skid buffer must have room
  // for them and for one more beat taken while s_axis_tready is high.
  logic [2:0] committed;

  assign committed = skid_count + {2'b0, pin_valid} + {2'b0, look_valid} + {2'b0, ready} - {2'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (committed < 3'(SKID_DEPTH)) & ~hold_next;
    end
  end

  // ADMISSION
  // bank_level[b] is the number of writes waiting in bank b's buffer at the time the beat now at
  // the head would read it, and write_delay holds the banks written by the last five issues.
  // A read can overflow a buffer only when two writes wait and another arrives in that cycle.
  logic                   head_present;
  logic                   head_data;
  logic                   head_reads;
  logic                   head_writes;
  logic                   head_outputs;
  logic [1:0]             bank_level [BANKS];
  logic [BANKS-1:0]       write_delay [WRITE_DELAY];
  logic [BANKS-1:0]       bank_full;
  logic [BANKS-1:0]       head_bank;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   bank_blocked;
  logic                   credit_blocked;

  assign head_present = skid_count != 3'd0;
  assign head_data = head.good & ~head.dmrs;
  assign head_reads = head_data & ~head.first;
  assign head_writes = head_data & ~head.last;
  assign head_outputs = head_data & head.last;
  assign head_bank = BANKS'(1) << head.bank;
  assign bank_blocked = head_reads & ((bank_full & head_bank) != '0);
  assign credit_blocked = head_outputs & (credit_count == '0);
  assign issue = head_present & ~bank_blocked & ~credit_blocked;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] level_with_write;

    assign bank_full[b] = bank_level[b][1] & write_delay[WRITE_DELAY-1][b];
    assign level_with_write = bank_level[b] + {1'b0, write_delay[WRITE_DELAY-1][b]};

    // Same rule as the bank: a read keeps the buffer, an idle cycle drains one write.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_level[b] <= '0;
      end else if (issue & head_reads & head_bank[b]) begin
        bank_level[b] <= level_with_write;
      end else begin
        bank_level[b] <= level_with_write - {1'b0, level_with_write != 2'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < WRITE_DELAY; n++) begin
        write_delay[n] <= '0;
      end
      credit_count <= CREDIT_BITS'(CREDITS);
    end else begin
      write_delay[0] <= head_bank & {BANKS{issue & head_writes}};
      for (int n = 1; n < WRITE_DELAY; n++) begin
        write_delay[n] <= write_delay[n-1];
      end
      credit_count <= credit_count - CREDIT_BITS'(issue & head_outputs) + CREDIT_BITS'(credit_return);
    end
  end

  // ISSUE REGISTER
  logic issue_clk;

  rcb_icg u_issue_gate (
    .clk         (clk),
    .enable      (head_present),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_data <= 1'b0;
      iss_reference <= 1'b0;
      iss_correlate <= 1'b0;
      iss_symbol_done <= 1'b0;
    end else begin
      iss_valid <= issue & head.good;
      iss_data <= issue & head_data;
      iss_reference <= issue & head.good & head.dmrs & head.first & head.dmrs1;
      iss_correlate <= issue & head.good & head.dmrs & ~(head.first & head.dmrs1);
      iss_symbol_done <= issue & head.symbol_done;
    end
  end

  always_ff @(posedge issue_clk) begin
    iss_context <= head.context_number;
    iss_symbol <= head.symbol;
    iss_subcarrier <= head.subcarrier;
    iss_first <= head.first;
    iss_last <= head.last;
    iss_dmrs1 <= head.dmrs1;
    iss_context_last <= head.context_last;
    iss_acc_address <= head.base_offset + head.symbol_offset;
    iss_ref_address <= head.ref_address;
    iss_re <= head.re;
  end

endmodule
