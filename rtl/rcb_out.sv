// Output buffer with credit return and the register slice to the output stream.
module rcb_out #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COMBINED BEAT
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [20:0]  in_user,
  input  logic         in_last,
  output logic         credit_return,

  // OUTPUT STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast
);

  // The output register holds one of the DEPTH beats that the credits allow.
  localparam int ENTRIES = DEPTH - 1;

  typedef struct packed {
    logic         last;
    logic [20:0]  user;
    logic [127:0] data;
  } beat_t;

  // BUFFER
  // Entries are written and read in turn, each pointer a one-hot ring. Credits keep the buffer
  // from overflowing.
  logic [ENTRIES-1:0]    write_select;
  logic [ENTRIES-1:0]    read_select;
  logic [ENTRIES-1:0]    occupancy;              // thermometer code of the entries in use
  logic                  filled;
  beat_t                 entries [ENTRIES];
  beat_t                 head;
  logic                  output_valid;
  logic [20:0]           output_user;
  logic                  advance;
  logic                  load;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    rcb_icg u_gate (
      .clk         (clk),
      .enable      (in_valid & write_select[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{last: in_last, user: in_user, data: in_data};
    end

    assign entries[k] = entry;
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (read_select[k]) begin
        head = head | entries[k];
      end
    end
  end

  // m_axis_tready arrives late, so it only selects between values prepared from registers.
  assign advance = ~output_valid | m_axis_tready;
  assign filled = occupancy[0];
  assign load = filled & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      occupancy <= '0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (load) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (load & ~in_valid) begin
        occupancy <= {1'b0, occupancy[ENTRIES-1:1]};
      end else if (in_valid & ~load) begin
        occupancy <= {occupancy[ENTRIES-2:0], 1'b1};
      end
    end
  end

  // OUTPUT REGISTER
  // The data registers load a stale head while the buffer is empty, which output_valid low
  // leaves unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      output_valid <= load | ~advance;
      credit_return <= m_axis_tvalid & m_axis_tready;
      if (load) begin
        m_axis_tlast <= head.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= head.data;
      output_user <= head.user;
    end
  end

  assign m_axis_tvalid = output_valid & rst_n;
  assign m_axis_tuser = {11'b0, output_user};

endmodule
