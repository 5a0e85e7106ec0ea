module tabora_rcb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int HOLD_LIMIT = 64;            // estimate hold, tlast edge to s_axis_tready high
  localparam int HOLD_UNSTALLED = 59;        // the same hold when nothing stalled the input
  localparam int RELEASE_LIMIT = 4;          // s_axis_tready high after rst_n rises
  localparam int ACK_LIMIT = 12;             // cfg_clk cycles from cfg_req to cfg_ack
  localparam int ACCESS_IDLE = 100;          // quiet clk cycles before a register access
  localparam int STALL_LIMIT = 20000;        // clk cycles without progress
  localparam int OUTPUT_WAIT = 2000;         // quiet clk cycles before a missing beat is called
  localparam int FAILURE_LIMIT = 20;
  localparam real RE_PER_CYCLE_MIN = 1.99;

  // REGISTER MAP
  localparam logic [11:0] STATUS = 12'h801;
  localparam logic [11:0] DROP_COUNT = 12'h802;
  localparam logic [31:0] ACC_MASK = 32'h07ff_03ff;
  localparam logic [31:0] ENABLE = 32'h8000_0000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata = '0;
  logic [31:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tabora_rcb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  typedef struct packed {
    logic [7:0]  kind;
    logic [31:0] field;                      // address, tuser or gap length
    logic [63:0] data;                       // write data, expected read data or tdata
    logic        last;
  } stim_item_t;

  typedef struct packed {
    logic [31:0]  user;
    logic [127:0] data;
    logic         last;
  } out_beat_t;

  stim_item_t stim[$];
  out_beat_t  expected[$];
  string      case_name = "";
  string      case_directory = "tests/cases";

  // RUN CONTROL
  string test_name = "workload";
  real   period_ns = 0.8138;
  real   cfg_period_ns = 5.0;
  int    hold_cycles = 64;
  bit    checks_on = 1'b0;
  int    failures = 0;
  bit    backpressure = 1'b0;
  bit    abort_source = 1'b0;
  int    current_item = 0;
  int    pause_item = -1;
  bit    source_paused = 1'b0;
  bit    pause_released = 1'b0;
  realtime last_progress = 0.0;

  // STREAM MONITOR STATE
  longint cycles = 0;
  longint valid_cycles = 0;
  longint beats_accepted = 0;
  int     out_index = 0;
  int     outputs_received = 0;
  bit     m_pending = 1'b0;
  out_beat_t m_previous = '0;
  bit     rst_sampled = 1'b1;
  int     release_edge = 0;
  bit     symbol_dmrs = 1'b0;
  bit     hold_active = 1'b0;
  int     hold_age = 0;
  int     hold_max = -1;
  int     holds_measured = 0;
  int     stalls_before_hold = 0;            // stalled cycles since the last hold or reset
  bit     hold_unstalled = 1'b0;
  int     holds_exact = 0;
  int     quiet_cycles = 0;
  longint input_stalls = 0;
  longint output_stalls = 0;
  int     backpressure_hold_max = -1;

  // DROPPED CONTEXT STATE
  int     drop_context = -1;
  bit     drop_started = 1'b0;
  int     drop_skipped = 0;
  int     drop_count_seen = -1;
  bit     drop_count_cleared = 1'b0;
  logic [31:0] status_read = '0;
  logic [31:0] status_case = '0;
  bit     status_checked = 1'b0;

  // REGISTER MASTER STATE
  bit     register_busy = 1'b0;
  bit     access_is_read = 1'b0;
  bit     relax_ack_limit = 1'b0;
  bit     cfg_rst_sampled = 1'b1;
  bit     ack_sampled = 1'b0;
  bit     req_sampled = 1'b0;
  logic [31:0] rdata_sampled = '0;

  // REPORTING
  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (case %s, %0.3f ns)", message, case_name, $realtime);
    $error("%s", message);
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note_progress();
    last_progress = $realtime;
  endfunction

  // The bench samples on the clock edge and drives a quarter period after it, so no input
  // changes with an edge in a simulation without delays.
  task automatic clk_edge();
    @(posedge clk);
  endtask

  task automatic clk_drive_point();
    #(period_ns * 0.25);
  endtask

  task automatic cfg_drive_point();
    #(cfg_period_ns * 0.25);
  endtask

  function automatic string beat_text(input out_beat_t beat);
    return $sformatf("user %h data %h last %0d", beat.user, beat.data, beat.last);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  realtime clk_rise = 0.0;
  realtime clk_period_seen = 0.0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // The register clock starts at an odd offset, so that its edges sweep across the core clock.
  initial begin
    #1.37;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if (checks_on && ($realtime - last_progress) > STALL_LIMIT * period_ns) begin
        fail($sformatf("watchdog: no progress for %0d cycles (item %0d of %0d, %0d of %0d output beats)",
                       STALL_LIMIT, current_item, stim.size(), out_index, expected.size()));
        finish_run();
      end
    end
  end

  // CASE FILES
  function automatic void load_case(input string name);
    int          file;
    int          count;
    int          declared;
    string       line;
    string       path;
    logic [31:0] field;
    logic [63:0] data;
    logic [127:0] wide;
    logic [31:0] flag;

    stim.delete();
    expected.delete();
    case_name = name;
    declared = -1;

    path = {case_directory, "/", name, ".stim"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 1 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      field = '0;
      data = '0;
      flag = '0;
      case (line[0])
        "W", "R": count = $sscanf(line.substr(2, line.len() - 1), "%h %h", field, data) - 2;
        "B":      count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h", field, data, flag) - 3;
        "G":      count = $sscanf(line.substr(2, line.len() - 1), "%h", field) - 1;
        "E":      count = 0;
        default:  count = -1;
      endcase
      if (count != 0) begin
        fail({"unreadable line in ", path, ": ", line});
        continue;
      end
      stim.push_back('{kind: line[0], field: field, data: data, last: flag[0]});
    end
    $fclose(file);

    path = {case_directory, "/", name, ".expect"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 1 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      field = '0;
      wide = '0;
      flag = '0;
      if (line[0] == "O" && $sscanf(line.substr(2, line.len() - 1), "%h %h %h", field, wide, flag) == 3) begin
        expected.push_back('{user: field, data: wide, last: flag[0]});
      end else if (line[0] == "C" && $sscanf(line.substr(2, line.len() - 1), "%h", field) == 1) begin
        declared = int'(field);
      end else begin
        fail({"unreadable line in ", path, ": ", line});
      end
    end
    $fclose(file);

    if (declared != expected.size()) begin
      fail($sformatf("%s declares %0d output beats and lists %0d", path, declared, expected.size()));
    end
    $display("case %s: %0d items, %0d output beats", name, stim.size(), expected.size());
  endfunction

  // The DMRS beats of every symbol are sent in reverse order, while data beats and tlast keep
  // their places. DMRS beats give no output and their correlation does not depend on the order,
  // so the expected output is unchanged, but the first context of the sweep now receives the
  // last beat of the symbol.
  function automatic void reverse_dmrs_beats();
    int positions[$];
    int symbols;
    stim_item_t swapped;
    symbols = 0;
    foreach (stim[i]) begin
      if (stim[i].kind == "B" && stim[i].field[21]) positions.push_back(i);
      if (stim[i].kind == "B" && stim[i].last) begin
        for (int n = 0; n < positions.size() / 2; n++) begin
          automatic int low = positions[n];
          automatic int high = positions[positions.size() - 1 - n];
          swapped = stim[low];
          stim[low].field = stim[high].field;
          stim[low].data = stim[high].data;
          stim[high].field = swapped.field;
          stim[high].data = swapped.data;
        end
        if (positions.size() > 1) symbols++;
        positions.delete();
      end
    end
    $display("DMRS beats of %0d symbols sent in reverse order", symbols);
  endfunction

  // Contexts the case never addresses, for accesses of the bench's own.
  function automatic int spare_context();
    bit used[32];
    foreach (used[c]) used[c] = 1'b0;
    foreach (stim[i]) begin
      if (stim[i].kind == "B") begin
        used[stim[i].field[4:0]] = 1'b1;
      end else if ((stim[i].kind == "W" || stim[i].kind == "R") && stim[i].field < 32'h80) begin
        used[stim[i].field[6:2]] = 1'b1;
      end
    end
    for (int c = 15; c >= 0; c--) begin
      if (!used[c]) return c;
    end
    return -1;
  endfunction

  // STREAM MONITOR AND DEMAPPER
  function automatic void take_output(input out_beat_t actual);
    if (drop_context >= 0) begin
      while (out_index < expected.size() && int'(expected[out_index].user[4:0]) == drop_context &&
             (drop_started || actual !== expected[out_index])) begin
        drop_started = 1'b1;
        drop_skipped++;
        out_index++;
      end
    end
    if (out_index >= expected.size()) begin
      fail($sformatf("output beat %0d beyond the %0d expected: %s", outputs_received, expected.size(),
                     beat_text(actual)));
    end else if (actual !== expected[out_index]) begin
      fail($sformatf("output beat %0d: got %s, expected %s", out_index, beat_text(actual),
                     beat_text(expected[out_index])));
    end
    out_index++;
    outputs_received++;
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      cycles++;

      // Outputs are defined from the first reset on.
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail($sformatf("unknown s_axis_tready %b or m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      end

      // CORE RESET
      if (!rst_n) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
        hold_active = 1'b0;
        symbol_dmrs = 1'b0;
        m_pending = 1'b0;
        release_edge = 0;
        stalls_before_hold = 0;
      end else if (!rst_sampled) begin
        release_edge = 1;
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high in the first cycle after core reset");
      end else if (release_edge > 0) begin
        release_edge++;
        if (s_axis_tready === 1'b1) begin
          release_edge = 0;
        end else if (release_edge >= RELEASE_LIMIT) begin
          fail($sformatf("s_axis_tready still low %0d cycles after core reset", RELEASE_LIMIT));
          release_edge = 0;
        end
      end
      rst_sampled = rst_n;

      if (rst_n) begin
        // INPUT STREAM
        if (s_axis_tvalid) begin
          valid_cycles++;
          if (s_axis_tready !== 1'b1) input_stalls++;
          if (s_axis_tready !== 1'b1 && !hold_active) stalls_before_hold++;
        end
        if (m_axis_tvalid === 1'b1 && !m_axis_tready) output_stalls++;
        if (hold_active) begin
          hold_age++;
          if (hold_age == 1 && s_axis_tready === 1'b1) begin
            fail("s_axis_tready did not fall after the tlast beat of a DMRS symbol");
          end
          if (s_axis_tready === 1'b1) begin
            hold_active = 1'b0;
            if (backpressure) begin
              if (hold_age > backpressure_hold_max) backpressure_hold_max = hold_age;
            end else begin
              holds_measured++;
              if (hold_age > hold_max) hold_max = hold_age;
              if (hold_age > HOLD_LIMIT) begin
                fail($sformatf("estimate hold of %0d cycles, above %0d", hold_age, HOLD_LIMIT));
              end

              // A stall since the last hold can leave beats waiting ahead of the tlast beat. Without
              // one the hold is the pipeline's own depth.
              if (hold_unstalled) begin
                holds_exact++;
                if (hold_age != HOLD_UNSTALLED) begin
                  fail($sformatf("estimate hold of %0d cycles with no input stall before it, expected %0d",
                                 hold_age, HOLD_UNSTALLED));
                end
              end
            end
            stalls_before_hold = 0;
          end
        end
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
          beats_accepted++;
          note_progress();
          symbol_dmrs = symbol_dmrs | s_axis_tuser[21];
          if (s_axis_tlast) begin
            if (symbol_dmrs) begin
              hold_active = 1'b1;
              hold_age = 0;
              hold_unstalled = stalls_before_hold == 0;
            end
            symbol_dmrs = 1'b0;
          end
        end

        // OUTPUT STREAM
        if (m_pending) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail($sformatf("m_axis_tvalid fell before the transfer of %s", beat_text(m_previous)));
          end else if ({m_axis_tuser, m_axis_tdata, m_axis_tlast} !== m_previous) begin
            fail($sformatf("m_axis beat changed while stalled: %s became %s", beat_text(m_previous),
                           beat_text({m_axis_tuser, m_axis_tdata, m_axis_tlast})));
          end
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          note_progress();
          take_output({m_axis_tuser, m_axis_tdata, m_axis_tlast});
        end
        m_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
        m_previous = {m_axis_tuser, m_axis_tdata, m_axis_tlast};
        quiet_cycles = (m_axis_tvalid === 1'b1) ? 0 : quiet_cycles + 1;
      end
    end
  end

  // DEMAPPER READY
  // The pattern stalls the output while a burst fills the output buffer, across the end of every
  // estimate hold, for a long stretch after every 600 output beats, and for single cycles.
  logic [15:0] ready_lfsr = 16'hace1;
  int          ready_stall = 0;
  int          ready_idle = 0;
  int          ready_beats = 0;

  always @(posedge clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (!backpressure) begin
      m_axis_tready <= 1'b1;
    end else begin
      if (m_axis_tvalid === 1'b1 && ready_idle >= 16 && ready_stall < 150) begin
        ready_stall = 150;
      end
      if (hold_active && hold_age == 40 && ready_stall < 50) begin
        ready_stall = 50;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        ready_beats++;
        if (ready_beats % 600 == 0) ready_stall = 400;
      end
      ready_idle = (m_axis_tvalid === 1'b1) ? 0 : ready_idle + 1;
      if (ready_stall > 0) begin
        ready_stall--;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= ready_lfsr[2:0] != 3'b000 && ready_lfsr[7:4] != 4'b1111;
      end
    end
  end

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if ($isunknown(cfg_ack)) begin
        fail("unknown cfg_ack");
      end
      if (!cfg_rst_n) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack high during register-port reset");
      end else if (cfg_rst_sampled) begin
        if (cfg_ack === 1'b1 && !ack_sampled && !req_sampled) begin
          fail("cfg_ack rose without cfg_req");
        end
        if (cfg_ack === 1'b0 && ack_sampled && req_sampled) begin
          fail("cfg_ack fell while cfg_req was high");
        end
        if (cfg_ack === 1'b1 && ack_sampled && access_is_read && cfg_rdata !== rdata_sampled) begin
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", rdata_sampled, cfg_rdata));
        end
      end
      cfg_rst_sampled = cfg_rst_n;
      ack_sampled = cfg_ack === 1'b1;
      req_sampled = cfg_req;
      rdata_sampled = cfg_rdata;
    end
  end

  // REGISTER MASTER
  task automatic acquire_port();
    while (register_busy) begin
      @(posedge cfg_clk);
    end
    register_busy = 1'b1;
  endtask

  task automatic release_port();
    register_busy = 1'b0;
  endtask

  // One four-phase access. With immediate set, the request rises at once instead of at the next
  // cfg_clk edge, which puts it in the first cycle after a register-port reset.
  task automatic port_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit completed, input bit immediate = 1'b0);
    int count;
    bit core_reset_seen;
    completed = 1'b0;
    read_data = 'x;
    count = 0;

    if (immediate) begin
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      cfg_req = 1'b1;
    end else begin
      @(posedge cfg_clk);
      while (cfg_ack !== 1'b0 || !cfg_rst_n) begin
        @(posedge cfg_clk);
        if (++count > 1000) begin
          fail("cfg_ack stays high before a request");
          finish_run();
        end
      end
      cfg_drive_point();
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      cfg_req = 1'b1;
    end
    access_is_read = !write;
    core_reset_seen = !rst_n;

    count = 0;
    forever begin
      @(posedge cfg_clk);
      count++;
      if (!rst_n) core_reset_seen = 1'b1;
      if (!cfg_rst_n) break;
      if (cfg_ack === 1'b1) begin
        completed = 1'b1;
        read_data = cfg_rdata;
        break;
      end
      if (count == ACK_LIMIT + 1 && !core_reset_seen && !relax_ack_limit) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles of cfg_req (address %h)", ACK_LIMIT, address));
      end
      if (count > 4000) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        finish_run();
      end
    end
    cfg_drive_point();
    cfg_req = 1'b0;

    if (completed) begin
      count = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_ack === 1'b0 || !cfg_rst_n) break;
        if (++count > 200) begin
          fail($sformatf("cfg_ack stays high after the access to %h", address));
          finish_run();
        end
      end
      note_progress();
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit completed;
    acquire_port();
    port_access(1'b1, address, data, read_data, completed);
    release_port();
    if (!completed) fail($sformatf("write of %h to %h not completed", data, address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] read_data);
    bit completed;
    acquire_port();
    port_access(1'b0, address, '0, read_data, completed);
    release_port();
    if (!completed) fail($sformatf("read of %h not completed", address));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_data;
    register_read(address, read_data);
    if (read_data !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, read_data, address, value));
    end
  endtask

  // BEAM COMBINER
  task automatic idle_cycles(input int count);
    for (int n = 0; n < count && !abort_source; n++) begin
      clk_edge();
      note_progress();
      clk_drive_point();
    end
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < ACCESS_IDLE && !abort_source) begin
      clk_edge();
      quiet = (m_axis_tvalid === 1'b1) ? 0 : quiet + 1;
      clk_drive_point();
    end
  endtask

  // A read of STATUS or DROP_COUNT after the bench disabled a context in mid-symbol. Both are
  // judged at the end of the case, once the missing output beats are known.
  function automatic void check_drop_read(input logic [11:0] address, input logic [31:0] value,
                                          input logic [31:0] read_data);
    if (address == STATUS) begin
      status_read = read_data;
      status_case = value;
      status_checked = 1'b1;
    end else begin
      drop_count_seen = int'(read_data) - int'(value);
    end
  endfunction

  // Every step of the combiner starts at a drive point and ends at the next one.
  task automatic run_stim(output bit aborted);
    bit sent_dmrs;
    bit accepted;
    bit completed;
    logic [31:0] read_data;
    aborted = 1'b0;
    sent_dmrs = 1'b0;
    clk_edge();
    clk_drive_point();
    for (int i = 0; i < stim.size(); i++) begin
      current_item = i;
      if (i == pause_item) begin
        s_axis_tvalid = 1'b0;
        source_paused = 1'b1;
        while (!pause_released && !abort_source) begin
          clk_edge();
          note_progress();
          clk_drive_point();
        end
        source_paused = 1'b0;
      end
      if (abort_source) break;

      case (stim[i].kind)
        "B": begin
          s_axis_tuser = stim[i].field;
          s_axis_tdata = stim[i].data;
          s_axis_tlast = stim[i].last;
          s_axis_tvalid = 1'b1;
          do begin
            clk_edge();
            accepted = s_axis_tready === 1'b1;
            clk_drive_point();
          end while (!accepted && !abort_source);
          if (!accepted) break;
          s_axis_tvalid = 1'b0;
          sent_dmrs = sent_dmrs | stim[i].field[21];
          if (stim[i].last) begin
            if (sent_dmrs) idle_cycles(hold_cycles);
            sent_dmrs = 1'b0;
          end
        end

        "G": begin
          idle_cycles(int'(stim[i].field));
        end

        "W", "R": begin
          wait_quiet();
          if (abort_source) break;
          acquire_port();
          port_access(stim[i].kind == "W", stim[i].field[11:0], stim[i].data[31:0], read_data, completed);
          release_port();
          if (!completed) begin
            fail($sformatf("register access %0d to %h not completed", i, stim[i].field[11:0]));
          end else if (stim[i].kind == "W") begin
            if (drop_context >= 0 && stim[i].field[11:0] == DROP_COUNT) drop_count_cleared = 1'b1;
          end else if (drop_context >= 0 && (stim[i].field[11:0] == STATUS || stim[i].field[11:0] == DROP_COUNT)) begin
            check_drop_read(stim[i].field[11:0], stim[i].data[31:0], read_data);
          end else if (read_data !== stim[i].data[31:0]) begin
            fail($sformatf("item %0d: read %h from %h, expected %h", i, read_data, stim[i].field[11:0],
                           stim[i].data[31:0]));
          end
          clk_edge();
          clk_drive_point();
        end

        "E": break;

        default: fail($sformatf("item %0d of unknown kind", i));
      endcase
    end
    s_axis_tvalid = 1'b0;
    aborted = abort_source;
  endtask

  // End of a case: every expected beat in order, then no more.
  task automatic finish_case();
    int missing;
    while (out_index < expected.size() && quiet_cycles < OUTPUT_WAIT) begin
      @(posedge clk);
    end
    idle_cycles(200);
    if (drop_context >= 0) begin
      while (out_index < expected.size() && int'(expected[out_index].user[4:0]) == drop_context) begin
        drop_skipped++;
        out_index++;
      end
    end
    missing = expected.size() - out_index;
    if (missing > 0) begin
      fail($sformatf("%0d output beats missing, the first is %s", missing, beat_text(expected[out_index])));
    end
    $display("case %s: %0d output beats received, %0d expected", case_name, outputs_received,
             expected.size() - drop_skipped);
  endtask

  task automatic start_case(input string name);
    load_case(name);
    current_item = 0;
    out_index = 0;
    outputs_received = 0;
    abort_source = 1'b0;
    pause_item = -1;
    pause_released = 1'b0;
  endtask

  task automatic run_case(input string name);
    bit aborted;
    start_case(name);
    run_stim(aborted);
    finish_case();
  endtask

  // RESETS
  task automatic initial_reset();
    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.01;
    checks_on = 1'b1;
    note_progress();
    repeat (40) @(posedge clk);
    @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    repeat (RELEASE_LIMIT + 2) @(posedge clk);
  endtask

  // Both edges fall between clock edges, since the reset is asynchronous to the bench.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    #0.01;
    if (s_axis_tready !== 1'b0) fail("s_axis_tready did not fall with rst_n");
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid did not fall with rst_n");
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_between_cases();
    core_reset_assert();
    repeat (12) @(posedge clk);
    core_reset_release();
    repeat (RELEASE_LIMIT + 2) @(posedge clk);
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.29);
    cfg_rst_n = 1'b0;
    #0.01;
    if (cfg_ack !== 1'b0) fail("cfg_ack did not fall with cfg_rst_n");
    access_is_read = 1'b0;
  endtask

  task automatic cfg_reset_release();
    repeat (3) @(posedge cfg_clk);
    #(cfg_period_ns * 0.61);
    cfg_rst_n = 1'b1;
  endtask

  // CORE RESET IN MID-TRAFFIC
  // The case is cut by rst_n once a share of its output has left. The first beat of the case is
  // offered through the reset and the first cycle after it, and must be dropped as the table is
  // clear. A write made before the reset must be cleared by it, one made during it must stay.
  task automatic cut_by_core_reset(input int trigger, input int low_cycles, input bit write_before,
                                   input logic [11:0] address, input logic [31:0] data, input int first_beat);
    bit aborted;
    bit accepted;
    bit done;
    logic [31:0] read_data;
    bit completed;

    out_index = 0;
    outputs_received = 0;
    abort_source = 1'b0;
    done = 1'b0;
    fork
      begin
        run_stim(aborted);
        done = 1'b1;
      end
      begin
        while (beats_accepted == 0) @(posedge clk);
        if (write_before) register_write(address, data);
        while (outputs_received < trigger && !done) @(posedge clk);
        if (!done) begin
          abort_source = 1'b1;
          $display("core reset of %0d cycles after %0d output beats", low_cycles, outputs_received);
          core_reset_assert();
        end
      end
    join
    if (!aborted) begin
      fail("the case ended before the core reset");
      return;
    end

    s_axis_tuser = stim[first_beat].field;
    s_axis_tdata = stim[first_beat].data;
    s_axis_tlast = stim[first_beat].last;
    s_axis_tvalid = 1'b1;
    fork
      if (!write_before) begin
        acquire_port();
        port_access(1'b1, address, data, read_data, completed);
        release_port();
        if (!completed) fail("write during core reset not completed");
      end
      begin
        repeat (low_cycles - 1) @(posedge clk);
        core_reset_release();
        do begin
          clk_edge();
          accepted = s_axis_tready === 1'b1;
          clk_drive_point();
        end while (!accepted);
        s_axis_tvalid = 1'b0;
      end
    join

    wait_quiet();
    if (write_before) begin
      check_read(address, 32'h0, "write made before core reset");
    end else begin
      check_read(address, data & ACC_MASK, "write made during core reset");
    end
    check_read({5'd0, stim[first_beat].field[4:0], 2'd2}, 32'h0, "CTX_CTRL after core reset");
    check_read(STATUS, 32'h1, "STATUS after a beat for a context cleared by reset");
    check_read(DROP_COUNT, 32'h1, "DROP_COUNT after a beat for a context cleared by reset");
    register_write(STATUS, 32'h7);
    register_write(DROP_COUNT, 32'h0);
    check_read(STATUS, 32'h0, "STATUS cleared");
    check_read(DROP_COUNT, 32'h0, "DROP_COUNT cleared");
  endtask

  // A reset of one cycle catches beats that outlive it in the pipeline, a long one a register
  // request that waits for its end. The case then runs once more in full.
  task automatic core_reset_test(input string name);
    int spare;
    int first_beat;
    logic [11:0] spare_base;

    start_case(name);
    spare = spare_context();
    first_beat = -1;
    foreach (stim[i]) begin
      if (first_beat < 0 && stim[i].kind == "B") first_beat = i;
    end
    if (spare < 0 || first_beat < 0 || expected.size() < 3) begin
      fail("the case has no spare context or too little output to cut");
      return;
    end
    spare_base = 12'(spare * 4);

    cut_by_core_reset(expected.size() / 3, 1, 1'b1, spare_base + 12'd1, 32'h0abc_0012, first_beat);
    cut_by_core_reset(expected.size() / 2, 20, 1'b0, spare_base, 32'h0123_0055, first_beat);

    $display("case %s runs again after the core resets", name);
    run_case(name);
  endtask

  // CORE RESET DURING A REGISTER ACCESS
  // The access is judged by whether cfg_ack rose before rst_n fell. If it did, the access is
  // complete: a read returns the state before the reset, and a write is cleared by the reset and
  // never performed again. Otherwise cfg_ack must rise only after rst_n rises, a read returns the
  // cleared state and a write takes effect. Every field that a trial touches resets to zero.
  localparam logic [31:0] REF_MASK = 32'h0fff_00ff;
  localparam real REQUEST_PHASE_WINDOW = 0.15;   // share of the core period

  realtime ack_rise = 0.0;
  int      trials_acknowledged = 0;
  int      trials_pending = 0;

  always @(posedge cfg_ack) begin
    ack_rise = $realtime;
  end

  // The request rises at the drive point after a cfg_clk edge that follows an idle one, chosen so
  // that the next edge, which samples it, falls at the given phase of the core clock.
  task automatic request_at_phase(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input real phase, output realtime sample_edge);
    int count;
    count = 0;
    @(posedge cfg_clk);
    while (cfg_ack !== 1'b0 || clk_phase($realtime + cfg_period_ns) < phase ||
           clk_phase($realtime + cfg_period_ns) >= phase + REQUEST_PHASE_WINDOW) begin
      @(posedge cfg_clk);
      if (++count > 1000) begin
        fail($sformatf("no idle cfg_clk edge before clk phase %0.2f", phase));
        finish_run();
      end
    end
    sample_edge = $realtime + cfg_period_ns;
    cfg_drive_point();
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    access_is_read = !write;
  endtask

  // Time from the sampling edge to the rise of cfg_ack, without a reset
  task automatic ack_latency(input real phase, output real latency);
    realtime sample_edge;
    int count;
    acquire_port();
    request_at_phase(1'b0, 12'h001, '0, phase, sample_edge);
    count = 0;
    do begin
      @(posedge cfg_clk);
      if (++count > ACK_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles at clk phase %0.2f", ACK_LIMIT, phase));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    latency = ack_rise - sample_edge;
    cfg_drive_point();
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) @(posedge cfg_clk);
    release_port();
  endtask

  // rst_n falls fall_delay after the edge that samples the request, or 0.1 ns after the edge at
  // which the master sees cfg_ack, and the master keeps cfg_req hold_cycles edges after that one.
  task automatic access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input logic [31:0] value, input real phase, input real fall_delay,
                                     input bit fall_on_ack, input int low_cycles, input int hold_cycles,
                                     output bit acknowledged);
    realtime request_time;
    realtime sample_edge;
    realtime fall_time;
    realtime rise_time;
    real offset;
    bit ack_seen;
    bit abandoned;
    int count;
    logic [31:0] read_data;
    string trial;

    acquire_port();
    request_at_phase(write, address, data, phase, sample_edge);
    request_time = $realtime;
    ack_seen = 1'b0;
    abandoned = 1'b0;
    acknowledged = 1'b0;
    read_data = 'x;

    fork
      // Master
      begin
        count = 0;
        do begin
          @(posedge cfg_clk);
          count++;
        end while (cfg_ack !== 1'b1 && count < 1000);
        if (cfg_ack === 1'b1) begin
          read_data = cfg_rdata;
          ack_seen = 1'b1;
          repeat (hold_cycles) @(posedge cfg_clk);
        end else begin
          abandoned = 1'b1;
        end
        cfg_drive_point();
        cfg_req = 1'b0;
        count = 0;
        while (cfg_ack !== 1'b0 && count < 200) begin
          @(posedge cfg_clk);
          count++;
        end
      end

      // Core reset
      begin
        if (fall_on_ack) begin
          wait (ack_seen || abandoned);
          #0.1;
        end else begin
          // Off the cfg_clk edges, where its order against cfg_ack would be a race.
          offset = fall_delay - cfg_period_ns * $floor(fall_delay / cfg_period_ns);
          if (offset < 0.005 || offset > cfg_period_ns - 0.005) fall_delay += 0.01;
          #(sample_edge + fall_delay - $realtime);
        end
        acknowledged = cfg_ack === 1'b1 || ack_rise > request_time;
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (low_cycles - 1) @(posedge clk);
        core_reset_release();
        rise_time = $realtime;
      end
    join
    release_port();

    trial = write ? "write to" : "read of";
    trial = {trial, $sformatf(" %h sampled at clk phase %0.2f, rst_n low for %0d cycles", address,
                              clk_phase(sample_edge), low_cycles)};
    trial = {trial, $sformatf(" from %0.2f ns after the sampling edge, cfg_req held %0d cycles", fall_time - sample_edge,
                              hold_cycles)};
    if (acknowledged) begin
      trial = {trial, ", cfg_ack before the reset"};
      trials_acknowledged++;
    end else begin
      trial = {trial, ", cfg_ack after it"};
      trials_pending++;
    end
    if (abandoned) begin
      fail({"no cfg_ack for the ", trial});
      return;
    end
    if (cfg_ack !== 1'b0) fail({"cfg_ack stays high after the ", trial});
    if (!acknowledged && ack_rise < rise_time) begin
      fail($sformatf("cfg_ack rose at %0.3f ns, inside the core reset from %0.3f to %0.3f ns (%s)", ack_rise,
                     fall_time, rise_time, trial));
    end
    if (!write && read_data !== (acknowledged ? value : 32'h0)) begin
      fail($sformatf("read %h, expected %h (%s)", read_data, acknowledged ? value : 32'h0, trial));
    end
    check_read(address, (write && !acknowledged) ? value : 32'h0, {"after the ", trial});
  endtask

  task automatic offer_beat(input logic [31:0] tuser);
    bit accepted;
    int count;
    clk_edge();
    clk_drive_point();
    s_axis_tuser = tuser;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    count = 0;
    do begin
      clk_edge();
      accepted = s_axis_tready === 1'b1;
      clk_drive_point();
      count++;
    end while (!accepted && count < 100);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (!accepted) fail("a beat before a STATUS read not accepted");
  endtask

  // A beat for the disabled context sets dropped, a write while it is enabled sets config, and a
  // beat once it is enabled with width 0 sets range.
  task automatic raise_status(input int context_index);
    logic [11:0] base;
    base = 12'(4 * context_index);
    register_write(base + 12'd2, 32'h0);
    offer_beat({23'd0, 4'd3, 5'(context_index)});
    register_write(base + 12'd2, ENABLE | 32'h0000_00b0);
    register_write(base, 32'h0001_0000);
    offer_beat({23'd0, 4'd3, 5'(context_index)});
    check_read(STATUS, 32'h7, "STATUS before a core reset");
  endtask

  // The reset falls one and a half cfg_clk periods before cfg_ack would rise, while the core's
  // acknowledge crosses to cfg_clk, and stays low long after the master could have dropped cfg_req.
  task automatic access_reset_test();
    real phases[3] = '{0.05, 0.4, 0.7};
    real latency;
    bit acknowledged;

    wait_quiet();
    core_reset_between_cases();
    foreach (phases[n]) begin
      ack_latency(phases[n], latency);
      $display("cfg_ack %0.2f ns after the sampling edge at clk phase %0.2f", latency, phases[n]);

      access_across_reset(1'b1, 12'h001, 32'h02a4_005a, 32'h02a4_005a, phases[n],
                          latency - 1.5 * cfg_period_ns, 1'b0, 40, 0, acknowledged);
      if (acknowledged) fail("cfg_ack rose before the reset meant to cut the CTX_REF write");

      raise_status(0);
      access_across_reset(1'b0, STATUS, '0, 32'h7, phases[n], latency - 1.5 * cfg_period_ns, 1'b0, 40, 0,
                          acknowledged);
      if (acknowledged) fail("cfg_ack rose before the reset meant to cut the STATUS read");
    end
  endtask

  // The reset falls at steps across the handshake. Up to one cycle after cfg_ack it cuts a write, a
  // read of the written field and a STATUS read, with the master dropping cfg_req at once. Later
  // steps cut writes whose master keeps cfg_req four cycles after cfg_ack.
  task automatic access_reset_sweep();
    real phases[5] = '{0.0, 0.2, 0.4, 0.6, 0.8};
    int lengths[4] = '{3, 5, 6, 40};
    int held_lengths[2] = '{3, 40};
    real latency;
    real delay;
    bit acknowledged;
    logic [31:0] value;
    int step;

    step = 0;
    trials_acknowledged = 0;
    trials_pending = 0;
    foreach (phases[p]) begin
      ack_latency(phases[p], latency);
      for (delay = -1.0; delay < latency + cfg_period_ns; delay += 1.1) begin
        foreach (lengths[n]) begin
          step++;
          value = {4'd0, 12'(12'h2a4 + step), 8'd0, 8'(8'h5a + step)};
          access_across_reset(1'b1, 12'h001, value, value, phases[p], delay, 1'b0, lengths[n], 0, acknowledged);
          register_write(12'h001, ~value);
          access_across_reset(1'b0, 12'h001, '0, ~value & REF_MASK, phases[p], delay, 1'b0, lengths[n], 0,
                              acknowledged);
          raise_status(0);
          access_across_reset(1'b0, STATUS, '0, 32'h7, phases[p], delay, 1'b0, lengths[n], 0, acknowledged);
        end
      end
      for (delay = latency; delay < latency + 6.0 * cfg_period_ns; delay += 1.3) begin
        foreach (held_lengths[n]) begin
          step++;
          value = {4'd0, 12'(12'h2a4 + step), 8'd0, 8'(8'h5a + step)};
          access_across_reset(1'b1, 12'h001, value, value, phases[p], delay, 1'b0, held_lengths[n], 4,
                              acknowledged);
        end
      end
    end
    $display("core reset sweep: %0d accesses, cfg_ack before the reset in %0d and after it in %0d",
             trials_acknowledged + trials_pending, trials_acknowledged, trials_pending);
    if (trials_acknowledged == 0 || trials_pending == 0) fail("the sweep missed one side of cfg_ack");
  endtask

  // DROP COUNTER SATURATION
  // Beats for a disabled context run DROP_COUNT into its limit, where it must stay.
  task automatic drop_count_test();
    int spare;
    int beats;
    bit accepted;
    logic [31:0] start_count;
    logic [31:0] start_status;

    spare = spare_context();
    if (spare < 0) begin
      fail("no spare context for the dropped beats");
      return;
    end
    register_read(DROP_COUNT, start_count);
    register_read(STATUS, start_status);
    beats = 65535 - int'(start_count) + 3;
    $display("%0d beats for disabled context %0d", beats, spare);

    clk_edge();
    clk_drive_point();
    for (int n = 0; n < beats; n++) begin
      s_axis_tuser = {23'd0, 4'd1, 5'(spare)};
      s_axis_tdata = {32'(n), 32'(~n)};
      s_axis_tlast = n == beats - 1;
      s_axis_tvalid = 1'b1;
      do begin
        clk_edge();
        accepted = s_axis_tready === 1'b1;
        clk_drive_point();
      end while (!accepted);
    end
    s_axis_tvalid = 1'b0;

    wait_quiet();
    check_read(DROP_COUNT, 32'hffff, "DROP_COUNT past its limit");
    check_read(STATUS, start_status | 32'h1, "STATUS after beats for a disabled context");
    register_write(DROP_COUNT, 32'h1234);
    check_read(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
  endtask

  // TABLE SWEEP
  // Every context is configured, enabled, written while enabled, and disabled by a write that
  // takes its new fields.
  task automatic table_sweep();
    int contexts;
    logic [11:0] base;
    logic [31:0] acc_value;
    logic [31:0] ref_value;
    logic [31:0] ctrl_value;
    logic [31:0] read_data;

    register_read(12'h800, read_data);
    contexts = int'(read_data[5:0]);
    if (contexts < 16 || contexts > 32) begin
      fail($sformatf("INFO reads %h, not 16 to 32 contexts", read_data));
      return;
    end
    register_write(STATUS, 32'h7);
    for (int c = 0; c < contexts; c++) begin
      automatic int dmrs1 = c % 12;
      base = 12'(4 * c);
      acc_value = {5'd0, 11'(1 + (c * 37) % 1024), 6'd0, 10'(c * 101 + 7)};
      ref_value = {4'd0, 12'((c * 98 + 40) % 3276) & 12'hffe, 8'd0, 8'(c * 13 + 5)};
      ctrl_value = ENABLE | {21'd0, 3'(c), 4'(dmrs1 + 1 + c % (13 - dmrs1)), 4'(dmrs1)};

      register_write(base + 12'd2, 32'h0);
      register_write(base, acc_value);
      register_write(base + 12'd1, ref_value);
      register_write(base + 12'd2, ctrl_value);
      check_read(base, acc_value, "CTX_ACC");
      check_read(base + 12'd1, ref_value, "CTX_REF");
      check_read(base + 12'd2, ctrl_value, "CTX_CTRL");

      register_write(base, acc_value ^ 32'h03ff_03ff);
      register_write(base + 12'd1, ref_value ^ 32'h0ffe_00ff);
      register_write(base + 12'd2, ctrl_value ^ 32'h0000_0777);
      check_read(base, acc_value, "CTX_ACC written while enabled");
      check_read(base + 12'd1, ref_value, "CTX_REF written while enabled");
      check_read(base + 12'd2, ctrl_value, "CTX_CTRL written with enable set while enabled");
      register_write(STATUS, 32'h3);
      check_read(STATUS, 32'h4, "STATUS after writes to an enabled context");
      register_write(STATUS, 32'h4);

      register_write(base + 12'd2, (ctrl_value ^ 32'h0000_0700) & ~ENABLE);
      check_read(base + 12'd2, (ctrl_value ^ 32'h0000_0700) & ~ENABLE, "CTX_CTRL written with enable clear");
      register_write(base + 12'd3, 32'hffff_ffff);
      check_read(base + 12'd3, 32'h0, "reserved word");
    end
    check_read(STATUS, 32'h0, "STATUS after the table sweep");
  endtask

  // REGISTER-PORT RESET IN MID-TRAFFIC
  // Three register-port resets land while the case streams: with the port idle, in mid-request
  // and while the acknowledge falls. Each is followed by a request in its first cycle.
  task automatic cfg_reset_test(input string name);
    bit aborted;
    bit done;
    int spare;
    logic [11:0] spare_base;
    logic [31:0] read_data;
    bit completed;
    longint start_beats;

    start_case(name);
    spare = spare_context();
    if (spare < 0) begin
      fail("no spare context for the register accesses");
      return;
    end
    spare_base = 12'(spare * 4);
    done = 1'b0;

    fork
      begin
        run_stim(aborted);
        done = 1'b1;
      end
      begin
        wait (beats_accepted > 0);
        acquire_port();
        start_beats = beats_accepted;

        // Port idle
        port_access(1'b1, spare_base, 32'h0011_0101, read_data, completed);
        if (!completed) fail("write before the register-port reset not completed");
        cfg_reset_assert();
        cfg_reset_release();
        relax_ack_limit = 1'b1;
        port_access(1'b0, spare_base, '0, read_data, completed, 1'b1);
        relax_ack_limit = 1'b0;
        if (!completed) fail("request in the first cycle after a register-port reset not completed");
        else if (read_data !== (32'h0011_0101 & ACC_MASK)) begin
          fail($sformatf("CTX_ACC read %h after a register-port reset, expected %h", read_data,
                         32'h0011_0101 & ACC_MASK));
        end

        // Request pending
        fork
          port_access(1'b1, spare_base, 32'h0022_0202, read_data, completed);
          begin
            repeat (2) @(posedge cfg_clk);
            cfg_reset_assert();
          end
        join
        if (completed) fail("a write completed although the register-port reset abandoned it");
        cfg_reset_release();
        relax_ack_limit = 1'b1;
        port_access(1'b0, spare_base, '0, read_data, completed, 1'b1);
        relax_ack_limit = 1'b0;
        if (!completed) fail("request after an abandoned handshake not completed");
        else if (read_data !== (32'h0011_0101 & ACC_MASK) && read_data !== (32'h0022_0202 & ACC_MASK)) begin
          fail($sformatf("CTX_ACC read %h after an abandoned write, expected the old or the new value", read_data));
        end

        // Acknowledge falling
        port_access(1'b1, spare_base + 12'd1, 32'h0c40_0033, read_data, completed);
        fork
          port_access(1'b0, spare_base + 12'd1, '0, read_data, completed);
          begin
            while (!(cfg_ack === 1'b1 && cfg_req === 1'b1)) @(posedge cfg_clk);
            @(negedge cfg_clk);
            cfg_rst_n = 1'b0;
            #0.01;
            if (cfg_ack !== 1'b0) fail("cfg_ack did not fall with cfg_rst_n");
            access_is_read = 1'b0;
          end
        join
        cfg_reset_release();
        relax_ack_limit = 1'b1;
        port_access(1'b0, spare_base + 12'd1, '0, read_data, completed, 1'b1);
        relax_ack_limit = 1'b0;
        if (!completed) fail("request after a reset during the acknowledge not completed");
        else if (read_data !== (32'h0c40_0033 & 32'h0fff_00ff)) begin
          fail($sformatf("CTX_REF read %h after a register-port reset, expected %h", read_data,
                         32'h0c40_0033 & 32'h0fff_00ff));
        end

        // Table and streams are unaffected.
        port_access(1'b1, spare_base, 32'h0033_0303, read_data, completed);
        port_access(1'b0, spare_base, '0, read_data, completed);
        if (read_data !== (32'h0033_0303 & ACC_MASK)) fail($sformatf("CTX_ACC read %h, expected %h", read_data, 32'h0033_0303 & ACC_MASK));
        release_port();
        if (done) begin
          fail("the case ended before the register-port resets");
        end else begin
          $display("register-port resets done during %0d accepted beats", beats_accepted - start_beats);
        end
      end
    join

    finish_case();
  endtask

  // TABLE WRITES WHILE A CONTEXT STREAMS
  // A context on its last repetition is written while it streams, which must be ignored and set
  // config. It is then disabled in its final symbol: the stream stops before the context's middle
  // beat until the write has completed, so exactly the beats from that one on must be dropped.
  task automatic context_write_test(input string name);
    bit aborted;
    int symbol;
    int last_symbol[32];
    int first_item[32];
    int symbol_items[32][$];
    int data_beats[32];
    int outputs[32];
    bit unusable[32];
    int chosen;
    int best;
    int kept;
    int dropped;
    logic [11:0] base;
    logic [31:0] acc_value;
    logic [31:0] ctrl_value;
    logic [31:0] read_data;
    bit completed;

    start_case(name);

    // Candidates: every beat of the final symbol is a data beat of the last repetition with an
    // output, and the case does not address the context once it streams.
    symbol = 0;
    foreach (last_symbol[c]) begin
      last_symbol[c] = -1;
      first_item[c] = -1;
      data_beats[c] = 0;
      outputs[c] = 0;
      unusable[c] = 1'b0;
    end
    foreach (stim[i]) begin
      if (stim[i].kind == "B") begin
        automatic int c = int'(stim[i].field[4:0]);
        if (first_item[c] < 0) first_item[c] = i;
        if (last_symbol[c] != symbol) begin
          last_symbol[c] = symbol;
          symbol_items[c].delete();
        end
        symbol_items[c].push_back(i);
        if (stim[i].field[23] && !stim[i].field[21]) data_beats[c]++;
        if (stim[i].last) symbol++;
      end else if ((stim[i].kind == "W" || stim[i].kind == "R") && stim[i].field < 32'h80) begin
        automatic int c = int'(stim[i].field[6:2]);
        if (first_item[c] >= 0) unusable[c] = 1'b1;
      end
    end
    foreach (expected[i]) outputs[expected[i].user[4:0]]++;
    chosen = -1;
    best = 3;
    for (int c = 0; c < 32; c++) begin
      if (first_item[c] < 0 || unusable[c] || outputs[c] != data_beats[c]) continue;
      for (int n = 0; n < symbol_items[c].size(); n++) begin
        if (!stim[symbol_items[c][n]].field[23] || stim[symbol_items[c][n]].field[21]) unusable[c] = 1'b1;
      end
      if (!unusable[c] && symbol_items[c][0] > first_item[c] && symbol_items[c].size() > best) begin
        chosen = c;
        best = symbol_items[c].size();
      end
    end
    if (chosen < 0) begin
      fail("the case has no context to disable in mid-symbol");
      return;
    end
    base = 12'(chosen * 4);
    kept = symbol_items[chosen].size() / 2;
    dropped = symbol_items[chosen].size() - kept;
    pause_item = symbol_items[chosen][kept];
    $display("context %0d is written while it streams and disabled before item %0d, %0d of %0d beats kept",
             chosen, pause_item, kept, symbol_items[chosen].size());

    fork
      run_stim(aborted);
      begin
        while (current_item < first_item[chosen]) @(posedge clk);
        acquire_port();

        // Ignored writes
        port_access(1'b0, base, '0, acc_value, completed);
        port_access(1'b1, base, acc_value ^ 32'h0001_0155, read_data, completed);
        port_access(1'b0, base, '0, read_data, completed);
        if (read_data !== acc_value) begin
          fail($sformatf("CTX_ACC of an enabled context changed from %h to %h", acc_value, read_data));
        end
        port_access(1'b0, STATUS, '0, read_data, completed);
        if (read_data[2] !== 1'b1) begin
          fail($sformatf("STATUS %h without config after a write to an enabled context", read_data));
        end
        port_access(1'b1, STATUS, 32'h4, read_data, completed);
        port_access(1'b0, base + 12'd2, '0, ctrl_value, completed);
        if (ctrl_value[31] !== 1'b1) begin
          fail($sformatf("CTX_CTRL %h of a streaming context without enable", ctrl_value));
        end
        port_access(1'b1, base + 12'd2, ctrl_value ^ 32'h0000_0700, read_data, completed);
        port_access(1'b0, base + 12'd2, '0, read_data, completed);
        if (read_data !== ctrl_value) begin
          fail($sformatf("CTX_CTRL of an enabled context changed from %h to %h", ctrl_value, read_data));
        end
        port_access(1'b0, STATUS, '0, read_data, completed);
        if (read_data[2] !== 1'b1) begin
          fail($sformatf("STATUS %h without config after a CTX_CTRL write with enable set", read_data));
        end
        port_access(1'b1, STATUS, 32'h4, read_data, completed);
        port_access(1'b0, STATUS, '0, read_data, completed);
        if (read_data[2] !== 1'b0) begin
          fail($sformatf("STATUS %h: config not cleared by writing 1", read_data));
        end
        release_port();

        // Disabling write in mid-symbol
        while (!source_paused) @(posedge clk);
        acquire_port();
        drop_context = chosen;
        port_access(1'b1, base + 12'd2, ctrl_value & ~ENABLE, read_data, completed);
        pause_released = 1'b1;
        port_access(1'b0, base + 12'd2, '0, read_data, completed);
        if (read_data !== (ctrl_value & ~ENABLE)) begin
          fail($sformatf("CTX_CTRL read %h after disabling, expected %h", read_data, ctrl_value & ~ENABLE));
        end
        release_port();
      end
    join

    finish_case();
    if (drop_count_cleared) begin
      fail("the case clears DROP_COUNT after the disabling write");
    end else if (drop_count_seen < 0 || !status_checked) begin
      fail("the case reads no DROP_COUNT or STATUS after the disabling write");
    end else begin
      if (drop_skipped != dropped) begin
        fail($sformatf("%0d output beats of context %0d missing, expected %0d", drop_skipped, chosen, dropped));
      end
      if (drop_count_seen != dropped) begin
        fail($sformatf("DROP_COUNT grew by %0d, expected %0d", drop_count_seen, dropped));
      end
      if (status_read !== (status_case | 32'h1)) begin
        fail($sformatf("STATUS read %h, expected %h", status_read, status_case | 32'h1));
      end
      $display("context %0d: %0d beats dropped after the disabling write", chosen, drop_skipped);
    end
  endtask

  // PILOT ERRORS AGAINST REGISTER ACCESSES
  // A pilot error is offered at a chosen core clock edge, counted from the first edge after the
  // cfg_clk edge that samples the access's request. That edge is picked in the same place of the
  // core clock every time, so the access is performed the same number of core cycles after it and
  // the same beat meets it in every trial, for a read as for a write.
  localparam real SAMPLE_PHASE_LOW = 0.15;   // sampling edge, share of the core period after an edge
  localparam real SAMPLE_PHASE_HIGH = 0.45;
  localparam int  BURST_FIRST = -8;          // burst of pilot errors, edges around the sampling edge
  localparam int  BURST_BEATS = 96;

  realtime sample_time = 0.0;
  bit      sample_chosen = 1'b0;

  function automatic real clk_phase(input realtime when);
    real cycles_after;
    cycles_after = (when - clk_rise) / clk_period_seen;
    return cycles_after - $floor(cycles_after);
  endfunction

  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] tuser, input int first_edge, input int beats,
                              output logic [31:0] read_data);
    bit completed;
    int ahead;
    int edge_index;
    bit accepted;

    sample_chosen = 1'b0;
    fork
      begin
        acquire_port();
        while (cfg_ack !== 1'b0) @(posedge cfg_clk);
        do begin
          @(posedge cfg_clk);
        end while (clk_phase($realtime + 2.0 * cfg_period_ns) < SAMPLE_PHASE_LOW ||
                   clk_phase($realtime + 2.0 * cfg_period_ns) > SAMPLE_PHASE_HIGH);
        sample_time = $realtime + 2.0 * cfg_period_ns;
        sample_chosen = 1'b1;
        @(posedge cfg_clk);
        cfg_drive_point();
        port_access(write, address, data, read_data, completed, 1'b1);
        release_port();
        if (!completed) fail($sformatf("timed access to %h not completed", address));
      end
      begin
        wait (sample_chosen);
        clk_edge();
        ahead = int'($floor((sample_time - $realtime) / clk_period_seen)) + 1;
        edge_index = -ahead;
        clk_drive_point();
        if (first_edge <= edge_index) begin
          fail($sformatf("beat edge %0d is too early for the timed access", first_edge));
        end
        while (edge_index < first_edge + beats - 1) begin
          s_axis_tvalid = edge_index + 1 >= first_edge;
          s_axis_tuser = tuser;
          s_axis_tdata = {32'(edge_index), 32'h0fa0_0bb8};
          s_axis_tlast = edge_index + 1 == first_edge + beats - 1;
          clk_edge();
          edge_index++;
          accepted = s_axis_tready === 1'b1;
          clk_drive_point();
          if (s_axis_tvalid && !accepted) begin
            fail($sformatf("pilot error not accepted at its edge %0d", edge_index));
          end
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    join
    wait_quiet();
  endtask

  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] tuser,
                             input int first_edge, input int beats);
    logic [31:0] read_data;
    timed_access(1'b1, address, data, tuser, first_edge, beats, read_data);
  endtask

  // The spare context is enabled with dmrs1 0 and dmrs2 11, so its DMRS beats in symbol 5 are
  // pilot errors.
  task automatic pilot_context(output logic [31:0] tuser);
    int spare;
    tuser = '0;
    spare = spare_context();
    if (spare < 0) begin
      fail("no spare context for the pilot errors");
      return;
    end
    register_write(12'(4 * spare + 2), 32'h0);
    register_write(12'(4 * spare), 32'h0008_0000);
    register_write(12'(4 * spare + 1), 32'h0);
    register_write(12'(4 * spare + 2), ENABLE | 32'h0000_00b0);
    tuser = {10'd0, 1'b1, 12'd0, 4'd5, 5'(spare)};
  endtask

  task automatic pilot_burst(input logic [31:0] tuser, input int beats);
    bit accepted;
    clk_edge();
    clk_drive_point();
    for (int n = 0; n < beats; n++) begin
      s_axis_tuser = tuser;
      s_axis_tdata = {32'(n), 32'h0fa0_0bb8};
      s_axis_tlast = n == beats - 1;
      s_axis_tvalid = 1'b1;
      do begin
        clk_edge();
        accepted = s_axis_tready === 1'b1;
        clk_drive_point();
      end while (!accepted);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    wait_quiet();
  endtask

  // A DROP_COUNT read inside a burst of pilot errors returns the drops before its own core cycle,
  // which gives the edge of the beat whose drop falls in that cycle. A write whose request is
  // sampled at the same point of the core clock is performed in the same cycle, so that edge is
  // found without either same-cycle rule of a write. Single errors at it and one edge earlier then
  // give both outcomes of STATUS and of DROP_COUNT.
  task automatic pilot_write_test();
    logic [31:0] tuser;
    logic [31:0] read_data;
    int meeting_edge;

    pilot_context(tuser);
    if (tuser == '0) return;
    register_write(STATUS, 32'hf);
    register_write(DROP_COUNT, 32'h0);

    // Meeting edge
    timed_access(1'b0, DROP_COUNT, '0, tuser, BURST_FIRST, BURST_BEATS, read_data);
    if (read_data < 1 || read_data >= BURST_BEATS) begin
      fail($sformatf("DROP_COUNT read %0d inside a burst of %0d pilot errors", read_data, BURST_BEATS));
      return;
    end
    meeting_edge = BURST_FIRST + int'(read_data);
    $display("an access meets the pilot error accepted at edge %0d of its sampling edge", meeting_edge);
    check_read(DROP_COUNT, 32'(BURST_BEATS), "DROP_COUNT after a burst of pilot errors");
    check_read(STATUS, 32'h8, "STATUS after a burst of pilot errors");

    // DROP_COUNT write inside a burst
    timed_write(DROP_COUNT, 32'h0, tuser, BURST_FIRST, BURST_BEATS);
    check_read(DROP_COUNT, 32'(BURST_FIRST + BURST_BEATS - meeting_edge),
               "DROP_COUNT written inside a burst of pilot errors");

    // STATUS clear
    register_write(DROP_COUNT, 32'h0);
    timed_write(STATUS, 32'h8, tuser, meeting_edge, 1);
    check_read(STATUS, 32'h8, "STATUS cleared in the cycle of a pilot error");
    check_read(DROP_COUNT, 32'h1, "DROP_COUNT after a pilot error and a STATUS clear");
    timed_write(STATUS, 32'h8, tuser, meeting_edge - 1, 1);
    check_read(STATUS, 32'h0, "STATUS cleared a cycle after a pilot error");
    check_read(DROP_COUNT, 32'h2, "DROP_COUNT after a second pilot error");

    // DROP_COUNT write
    timed_write(DROP_COUNT, 32'h1234, tuser, meeting_edge, 1);
    check_read(DROP_COUNT, 32'h1, "DROP_COUNT written in the cycle of a pilot error");
    timed_write(DROP_COUNT, 32'h1234, tuser, meeting_edge - 1, 1);
    check_read(DROP_COUNT, 32'h0, "DROP_COUNT written a cycle after a pilot error");
    check_read(STATUS, 32'h8, "STATUS after the DROP_COUNT writes");
  endtask

  // DROP COUNTER SATURATION BY PILOT ERRORS
  task automatic pilot_saturation_test();
    logic [31:0] tuser;

    pilot_context(tuser);
    if (tuser == '0) return;
    register_write(STATUS, 32'hf);
    register_write(DROP_COUNT, 32'h0);

    pilot_burst(tuser, 65534);
    check_read(DROP_COUNT, 32'hfffe, "DROP_COUNT one below its limit");
    pilot_burst(tuser, 3);
    check_read(DROP_COUNT, 32'hffff, "DROP_COUNT past its limit on pilot errors");
    check_read(STATUS, 32'h8, "STATUS after pilot errors past the counter limit");

    register_write(DROP_COUNT, 32'h0);
    pilot_burst(tuser, 1);
    check_read(DROP_COUNT, 32'h1, "DROP_COUNT after a write at its limit and one pilot error");
  endtask

  // STATUS AFTER RESETS
  // STATUS holds pilot, range and config when each reset ends, and is read by a request raised in
  // the first cycle after it.
  task automatic status_reset_test();
    int spare;
    logic [31:0] read_data;
    bit completed;

    spare = spare_context();
    if (spare < 0) begin
      fail("no spare context for the errors before the resets");
      return;
    end
    register_write(STATUS, 32'hf);
    register_write(DROP_COUNT, 32'h0);
    register_write(12'(4 * spare), 32'h0);

    // a pilot error, then one out of range
    clk_edge();
    clk_drive_point();
    for (int n = 0; n < 2; n++) begin
      s_axis_tuser = {10'd0, 1'b1, 12'(16 * n), 4'd5, 5'(spare)};
      s_axis_tlast = n == 1;
      s_axis_tvalid = 1'b1;
      clk_edge();
      if (s_axis_tready !== 1'b1) fail("beat before the resets not accepted");
      clk_drive_point();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    wait_quiet();
    check_read(STATUS, 32'he, "STATUS with pilot, range and config set");
    check_read(DROP_COUNT, 32'h2, "DROP_COUNT before the resets");

    cfg_reset_assert();
    cfg_reset_release();
    acquire_port();
    relax_ack_limit = 1'b1;
    port_access(1'b0, STATUS, '0, read_data, completed, 1'b1);
    relax_ack_limit = 1'b0;
    release_port();
    if (!completed) fail("STATUS read in the first cycle after a register-port reset not completed");
    else if (read_data !== 32'he) begin
      fail($sformatf("STATUS read %h in the first cycle after a register-port reset, expected 0000000e", read_data));
    end

    wait_quiet();
    core_reset_assert();
    repeat (12) @(posedge clk);
    acquire_port();
    core_reset_release();
    port_access(1'b0, STATUS, '0, read_data, completed, 1'b1);
    release_port();
    if (!completed) fail("STATUS read in the first cycle after a core reset not completed");
    else if (read_data !== 32'h0) begin
      fail($sformatf("STATUS read %h in the first cycle after a core reset, expected 00000000", read_data));
    end
    check_read(DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");
  endtask

  // PILOT ERRORS ACROSS A CORE RESET
  // The case's own table writes give the beats that the model takes as pilot errors.
  function automatic void find_pilot_errors(ref int items[$]);
    bit          enabled[32];
    logic [3:0]  dmrs1[32];
    logic [3:0]  dmrs2[32];
    logic [11:0] first_sc[32];
    logic [10:0] width[32];
    logic [31:0] data;
    logic [11:0] subcarrier;
    logic [3:0]  symbol;
    int          c;

    foreach (enabled[n]) begin
      enabled[n] = 1'b0;
      dmrs1[n] = '0;
      dmrs2[n] = '0;
      first_sc[n] = '0;
      width[n] = '0;
    end
    items.delete();
    foreach (stim[i]) begin
      if (stim[i].kind == "W" && stim[i].field < 32'h80) begin
        c = int'(stim[i].field[6:2]);
        data = stim[i].data[31:0];
        if (enabled[c] && !(stim[i].field[1:0] == 2'd2 && !data[31])) continue;
        case (stim[i].field[1:0])
          2'd0: width[c] = data[26:16];
          2'd1: first_sc[c] = data[27:16];
          2'd2: begin
            dmrs1[c] = data[3:0];
            dmrs2[c] = data[7:4];
            enabled[c] = data[31];
          end
          default: ;
        endcase
      end else if (stim[i].kind == "B" && stim[i].field[21]) begin
        c = int'(stim[i].field[4:0]);
        subcarrier = stim[i].field[20:9];
        symbol = stim[i].field[8:5];
        if (enabled[c] && subcarrier >= first_sc[c] && 11'((subcarrier - first_sc[c]) >> 1) < width[c] &&
            symbol != dmrs1[c] && symbol != dmrs2[c]) begin
          items.push_back(i);
        end
      end
    end
  endfunction

  // The case is cut by rst_n after the fourth of a row of back-to-back pilot errors with more
  // beats behind it, so the reset lands while pilot errors are in the pipeline and, for a drop
  // latency of up to four cycles, after earlier ones have set STATUS bit 3. STATUS is read by a
  // request raised in the first cycle after the reset, and the case then runs again in full.
  task automatic pilot_reset_test();
    int pilot_items[$];
    int cut;
    int sent;
    bit aborted;
    logic [31:0] read_data;
    bit completed;

    start_case("pilot");
    find_pilot_errors(pilot_items);
    cut = -1;
    for (int k = 3; k < pilot_items.size() && cut < 0; k++) begin
      if (pilot_items[k] - pilot_items[k - 3] == 3 && !stim[pilot_items[k]].last &&
          stim[pilot_items[k] + 1].kind == "B") begin
        cut = pilot_items[k];
        sent = k + 1;
      end
    end
    if (cut < 0) begin
      fail("the case has no row of pilot errors to cut");
      return;
    end

    fork
      run_stim(aborted);
      begin
        while (current_item <= cut) @(posedge clk);
        abort_source = 1'b1;
        $display("core reset after the pilot error of item %0d, %0d of %0d pilot errors and %0d output beats",
                 cut, sent, pilot_items.size(), outputs_received);
        core_reset_assert();
      end
    join
    if (!aborted) begin
      fail("the case ended before the core reset");
      return;
    end

    repeat (8) @(posedge clk);
    acquire_port();
    core_reset_release();
    port_access(1'b0, STATUS, '0, read_data, completed, 1'b1);
    release_port();
    if (!completed) fail("STATUS read in the first cycle after a core reset in traffic not completed");
    else if (read_data !== 32'h0) begin
      fail($sformatf("STATUS read %h in the first cycle after a core reset cut pilot errors, expected 00000000",
                     read_data));
    end
    check_read(DROP_COUNT, 32'h0, "DROP_COUNT after a core reset cut pilot errors");

    $display("case pilot runs again after the core reset");
    run_case("pilot");
  endtask

  // RUNS
  initial begin
    string names[$];
    bit aborted;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_directory));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s, clk period %0.4f ns", test_name, period_ns);

    initial_reset();

    case (test_name)
      "workload":     run_case("workload");
      "backpressure": begin
        backpressure = 1'b1;
        start_case("workload");
        reverse_dmrs_beats();
        run_stim(aborted);
        finish_case();
      end
      "bubbles": begin
        // The next symbol waits on s_axis_tready alone, not on the combiner's hold.
        if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 0;
        run_case("dr3_bubbles");
      end
      "core_reset": begin
        core_reset_test("dr1_frame");
        access_reset_test();
        access_reset_sweep();
      end
      "cfg_reset":    cfg_reset_test("dr2_flags");
      "regport": begin
        run_case("regport");
        table_sweep();
      end
      "errors": begin
        run_case("errors");
        drop_count_test();
      end
      "review":       names = '{"dr1_frame", "dr2_flags", "dr5_tlast", "overlap"};
      "wrap_carrier": names = '{"wrap", "carrier"};
      "saturation":   names = '{"saturation", "distances"};
      "ctx_write":    context_write_test("dr3_bubbles");
      "pilot": begin
        run_case("pilot");
        pilot_write_test();
        pilot_saturation_test();
        status_reset_test();
        pilot_reset_test();
      end
      default: begin
        if ($value$plusargs("case=%s", case_name)) begin
          run_case(case_name);
        end else begin
          fail({"unknown run ", test_name});
        end
      end
    endcase
    foreach (names[n]) begin
      if (n > 0) core_reset_between_cases();
      run_case(names[n]);
    end

    // FIGURES
    if (test_name == "workload") begin
      real re_per_cycle;
      re_per_cycle = valid_cycles > 0 ? 2.0 * real'(beats_accepted) / real'(valid_cycles) : 0.0;
      $display("FIGURE re_per_cycle %0.3f", re_per_cycle);
      if (re_per_cycle < RE_PER_CYCLE_MIN) begin
        fail($sformatf("%0.3f REs per cycle with s_axis_tvalid high, below %0.2f", re_per_cycle, RE_PER_CYCLE_MIN));
      end
    end
    if (holds_measured > 0) begin
      $display("FIGURE estimate_latency_cycles %0d", hold_max);
      $display("%0d of %0d estimate holds had no input stall before them and took exactly %0d cycles", holds_exact,
               holds_measured, HOLD_UNSTALLED);
      if (holds_exact == 0) fail("no estimate hold without input stalls to check");
    end
    if (backpressure_hold_max >= 0) begin
      $display("estimate hold up to %0d cycles with the output stalled, not held to %0d", backpressure_hold_max, HOLD_LIMIT);
    end
    $display("%0d beats accepted in %0d cycles with s_axis_tvalid high, %0d of them stalled; %0d output stall cycles",
             beats_accepted, valid_cycles, input_stalls, output_stalls);
    $display("FIGURE cycles %0d", cycles);
    finish_run();
  end

endmodule
