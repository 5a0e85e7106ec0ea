// One lane's accumulation banks, write-back buffers and adders.
module rcb_acc #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DATA BEAT FROM THE MULTIPLIERS
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [9:0]           in_address,
  input  logic [19:0]          in_i,
  input  logic [19:0]          in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  // COMBINED RE
  output logic                 out_valid,
  output logic [31:0]          out_i,
  output logic [31:0]          out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int BANKS  = 4;
  localparam int STAGES = 4;                       // wing stages up to the read data's return

  typedef struct packed {
    logic                 first;
    logic                 last;
    logic [9:0]           address;
    logic [19:0]          product_i;
    logic [19:0]          product_q;
    logic [TAG_WIDTH-1:0] tag;
  } beat_t;

  // WING STAGES
  // Stage 0 takes the beat from the centre of the block and sends its read to the bank. The beat
  // waits in stages 1 to 3 while the read goes out, through the macro and back.
  logic  [STAGES-1:0] stage_valid;
  logic  [STAGES-1:0] stage_enable;
  beat_t              stage_input [STAGES];
  beat_t              stage [STAGES];

  assign stage_enable = {stage_valid[STAGES-2:0], in_valid};

  assign stage_input[0] = '{
    first:     in_first,
    last:      in_last,
    address:   in_address,
    product_i: in_i,
    product_q: in_q,
    tag:       in_tag
  };

  for (genvar n = 0; n < STAGES; n++) begin : g_stage
    logic  stage_clk;
    beat_t beat;

    rcb_icg u_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      beat <= stage_input[n];
    end

    assign stage[n] = beat;

    if (n > 0) begin : g_next
      assign stage_input[n] = stage[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // BANKS
  // The command register, read data register and write-back buffer of a bank sit next to it. The
  // admission stage ahead of the pipeline keeps the buffer from overflowing.
  logic              sum_write;
  logic [9:0]        sum_address;
  logic [31:0]       sum_i;
  logic [31:0]       sum_q;
  logic [BANKS-1:0]  bank_enable;
  logic [BANKS-1:0]  bank_write;
  logic [7:0]        bank_word [BANKS];
  logic [63:0]       bank_write_data [BANKS];
  logic [63:0]       bank_read_data [BANKS];
  logic [63:0]       read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        command_enable;
    logic        command_write;
    logic [7:0]  command_word;
    logic [63:0] command_data;
    logic [63:0] read_data_q;
    logic        read_request;
    logic        write_request;
    logic        drain;
    logic        join_buffer;
    logic        join_second;
    logic [1:0]  buffer_valid;
    logic [7:0]  buffer_word [2];
    logic [63:0] buffer_data [2];
    logic        command_read;
    logic        match_first;
    logic        match_second;
    logic        read_pending;
    logic        from_command;
    logic        from_first;
    logic        from_second;
    logic        read_clk;
    logic        command_data_load;
    logic        command_data_clk;
    logic        first_load;
    logic        first_clk;
    logic [7:0]  first_word;
    logic [63:0] first_data;
    logic        second_load;
    logic        second_clk;
    logic [7:0]  second_word;
    logic [63:0] second_data;

    assign read_request = stage_valid[0] & ~stage[0].first & (stage[0].address[1:0] == 2'(b));
    assign write_request = sum_write & (sum_address[1:0] == 2'(b));
    assign drain = ~read_request & buffer_valid[0];
    assign join_buffer = write_request & (read_request | buffer_valid[0]);
    assign join_second = drain ? buffer_valid[1] : buffer_valid[0];

    // COMMAND
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_enable <= 1'b0;
        command_write <= 1'b0;
      end else begin
        command_enable <= read_request | buffer_valid[0] | write_request;
        command_write <= ~read_request;
      end
    end

    // The word loads on reads as well as writes, and eight flops do not pay for a gate of their own.
    always_ff @(posedge clk) begin
      if (read_request) begin
        command_word <= stage[0].address[9:2];
      end else if (buffer_valid[0]) begin
        command_word <= buffer_word[0];
      end else if (write_request) begin
        command_word <= sum_address[9:2];
      end
    end

    assign command_data_load = ~read_request & (buffer_valid[0] | write_request);

    rcb_icg u_command_data_gate (
      .clk         (clk),
      .enable      (command_data_load),
      .test_enable (scan_en),
      .gated_clk   (command_data_clk)
    );

    always_ff @(posedge command_data_clk) begin
      if (buffer_valid[0]) begin
        command_data <= buffer_data[0];
      end else begin
        command_data <= {sum_q, sum_i};
      end
    end

    // WRITE-BACK BUFFER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid <= 2'b00;
      end else if (drain) begin
        buffer_valid <= {buffer_valid[1] & join_buffer, buffer_valid[1] | join_buffer};
      end else begin
        buffer_valid <= {buffer_valid[1] | (buffer_valid[0] & join_buffer), buffer_valid[0] | join_buffer};
      end
    end

    assign first_load = (drain & buffer_valid[1]) | (join_buffer & ~join_second);
    assign second_load = join_buffer & join_second;

    rcb_icg u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (drain & buffer_valid[1]) begin
        first_word <= buffer_word[1];
        first_data <= buffer_data[1];
      end else begin
        first_word <= sum_address[9:2];
        first_data <= {sum_q, sum_i};
      end
    end

    rcb_icg u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_word <= sum_address[9:2];
      second_data <= {sum_q, sum_i};
    end

    assign buffer_word[0] = first_word;
    assign buffer_word[1] = second_word;
    assign buffer_data[0] = first_data;
    assign buffer_data[1] = second_data;

    // FORWARDING
    // A read of a word that waits in the buffer takes the buffered data, the newest entry first.
    // The match is found in the read's cycle and the data taken one cycle later, when a drain may
    // have moved the oldest entry into the command register and the second into the first.
    assign command_read = command_enable & ~command_write;
    assign match_first = buffer_valid[0] & (buffer_word[0] == command_word);
    assign match_second = buffer_valid[1] & (buffer_word[1] == command_word);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= command_read;
      end
    end

    always_ff @(posedge clk) begin
      from_command <= ~match_second & match_first & drain;
      from_first <= (match_second & drain) | (~match_second & match_first & ~drain);
      from_second <= match_second & ~drain;
    end

    // READ DATA
    rcb_icg u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (from_command) begin
        read_data_q <= command_data;
      end else if (from_first) begin
        read_data_q <= buffer_data[0];
      end else if (from_second) begin
        read_data_q <= buffer_data[1];
      end else begin
        read_data_q <= bank_read_data[b];
      end
    end

    assign bank_enable[b] = command_enable;
    assign bank_write[b] = command_write;
    assign bank_word[b] = command_word;
    assign bank_write_data[b] = command_data;
    assign read_data[b] = read_data_q;
  end

  rcb_sram_256x64 u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_word[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rcb_sram_256x64 u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_word[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rcb_sram_256x64 u_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_word[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rcb_sram_256x64 u_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_word[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // ADD STAGE
  // A first repetition adds to zero, so its product is written or sent as it is.
  logic                 add_clk;
  logic                 add_valid;
  logic                 add_last;
  logic [9:0]           add_address;
  logic [19:0]          add_product_i;
  logic [19:0]          add_product_q;
  logic [TAG_WIDTH-1:0] add_tag;
  logic [31:0]          add_i;
  logic [31:0]          add_q;
  logic [63:0]          returned;

  assign returned = read_data[stage[STAGES-1].address[1:0]];

  rcb_icg u_add_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_last <= stage[STAGES-1].last;
    add_address <= stage[STAGES-1].address;
    add_product_i <= stage[STAGES-1].product_i;
    add_product_q <= stage[STAGES-1].product_q;
    add_tag <= stage[STAGES-1].tag;
    add_i <= stage[STAGES-1].first ? 32'd0 : returned[31:0];
    add_q <= stage[STAGES-1].first ? 32'd0 : returned[63:32];
  end

  // SUM STAGE
  logic sum_clk;

  rcb_icg u_sum_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_address <= add_address;
    sum_i <= add_i + {{12{add_product_i[19]}}, add_product_i};
    sum_q <= add_q + {{12{add_product_q[19]}}, add_product_q};
    out_tag <= add_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      sum_write <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      add_valid <= stage_valid[STAGES-1];
      sum_write <= add_valid & ~add_last;
      out_valid <= add_valid & add_last;
    end
  end

  assign out_i = sum_i;
  assign out_q = sum_q;

endmodule
