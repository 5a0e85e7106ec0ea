diff --git a/design.json b/design.json
index 4585191..938c79c 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=review",
       "+test=wrap_carrier",
       "+test=saturation",
-      "+test=ctx_write"
+      "+test=ctx_write",
+      "+test=pilot"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6af7473..bef35e9 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -766,6 +766,97 @@ def case_overlap(contexts):
     return case
 
 
+def interleave(first, second):
+    beats = []
+    for index in range(max(len(first), len(second))):
+        beats.extend(first[index:index + 1] + second[index:index + 1])
+    return beats
+
+
+# The beat carries the context's channel as DMRS in its own symbol, so a combiner that took it as dmrs2
+# would move the drift.
+def third_dmrs_beat(user, repetition, symbol, pair):
+    rotation = cmath.exp(1j * (user.phases[repetition] + user.drifts[repetition] * (symbol - user.dmrs1)))
+    lanes = [quantize(user.channel[pair][lane] * rotation) for lane in range(2)]
+    tuser = make_tuser(user.context, symbol, user.first_sc + 2 * pair, True, repetition == 0,
+                       repetition == user.repetitions - 1)
+    return tuser, pack_lanes(lanes)
+
+
+def case_pilot(contexts):
+    case = Case("pilot", contexts)
+    rng = random.Random(1013)
+    case.write(ADDRESS_STATUS, 15)
+
+    # Context 1 sends a third DMRS symbol in its first three repetitions: in symbol 12, where it never
+    # sends data, and in symbol 4 of its second repetition instead of that symbol's data.
+    steady = User(rng, 1, 120, 6, 0, 9, 4, gain=1, offset=offset_per_symbol(220), offset_spread=offset_per_symbol(15),
+                  symbols=[symbol for symbol in range(SYMBOLS) if symbol != 12])
+    other = User(rng, 2, 200, 5, 2, 11, 3, gain=2, offset=offset_per_symbol(-260),
+                 offset_spread=offset_per_symbol(15))
+    third = {0: 12, 1: 4, 2: 12}
+    case.configure_user(steady, 0, 0)
+    case.configure_user(other, 73, 6)
+
+    # disabled context with DMRS in symbols 0 and 11
+    disabled = 5
+    case.write(4 * disabled + 2, 0)
+    case.write(4 * disabled + 0, 0x00040200)
+    case.write(4 * disabled + 1, 0x01900030)
+    case.write(4 * disabled + 2, 0x000000B0)
+
+    for slot in range(steady.repetitions):
+        case.note(f"slot {slot}")
+        for symbol in range(SYMBOLS):
+            if third.get(slot) == symbol:
+                steady_beats = [third_dmrs_beat(steady, slot, symbol, pair) for pair in range(steady.width)]
+            else:
+                steady_beats = pair_by_pair([steady], {steady: slot}, symbol)
+            other_beats = pair_by_pair([other], {other: slot}, symbol) if slot < other.repetitions else []
+
+            # Context 2 sends nothing below its dmrs1, so this beat is the only DMRS beat of the symbol.
+            if (slot, symbol) == (1, 1):
+                case.note("lone pilot error on the tlast beat")
+                case.symbol(steady_beats + [third_dmrs_beat(other, slot, symbol, 0)])
+                case.read(ADDRESS_STATUS)
+                case.read(ADDRESS_DROP_COUNT)
+                case.write(ADDRESS_STATUS, 8)
+                case.read(ADDRESS_STATUS)
+                continue
+
+            if (slot, symbol) in ((1, 6), (2, 6)):
+                case.write(ADDRESS_STATUS, 15)
+                case.write(ADDRESS_DROP_COUNT, 0)
+            beats = interleave(other_beats, steady_beats)
+            if (slot, symbol) == (1, 6):
+                case.note("pilot error for a disabled context")
+                beats.insert(5, (make_tuser(disabled, symbol, 402, True), 0x0BB80FA00BB80FA0))
+            if (slot, symbol) == (2, 6):
+                case.note("pilot error out of range")
+                beats.insert(5, (make_tuser(steady.context, symbol, steady.first_sc + 2 * steady.width, True),
+                                 0x0BB80FA00BB80FA0))
+            if (slot, symbol) == (2, 12):
+                case.note("third DMRS symbol after dmrs2 ends the symbol")
+                beats = other_beats + steady_beats
+            case.symbol(beats)
+
+            if symbol == third.get(slot) or (slot, symbol) in ((1, 6), (2, 6)):
+                case.read(ADDRESS_STATUS)
+                case.read(ADDRESS_DROP_COUNT)
+            if (slot, symbol) == (0, 12):
+                case.write(ADDRESS_STATUS, 8)
+                case.write(ADDRESS_DROP_COUNT, 0)
+
+    # pilot bit cleared on its own
+    case.write(ADDRESS_STATUS, 0xFFFFFFF7)
+    case.read(ADDRESS_STATUS)
+    case.write(ADDRESS_STATUS, 2)
+    case.read(ADDRESS_STATUS)
+    case.write(ADDRESS_STATUS, 8)
+    case.finish()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "regport": case_regport,
@@ -779,6 +870,7 @@ CASES = {
     "saturation": case_saturation,
     "distances": case_distances,
     "overlap": case_overlap,
+    "pilot": case_pilot,
 }
 
 
diff --git a/model/rcb_model.py b/model/rcb_model.py
index ca78f2c..aa0a620 100644
--- a/model/rcb_model.py
+++ b/model/rcb_model.py
@@ -127,6 +127,7 @@ ADDRESS_DROP_COUNT = 0x802
 STATUS_DROPPED = 1
 STATUS_RANGE = 2
 STATUS_CONFIG = 4
+STATUS_PILOT = 8
 
 
 class UndefinedState(RuntimeError):
@@ -226,7 +227,7 @@ class RcbModel:
                 return
             entry.write(word, data)
         elif address == ADDRESS_STATUS:
-            self.status &= ~data & 7
+            self.status &= ~data & 15
         elif address == ADDRESS_DROP_COUNT:
             self.drop_count = 0
 
@@ -255,6 +256,8 @@ class RcbModel:
             pair = (subcarrier - entry.first_sc) >> 1
             if subcarrier < entry.first_sc or pair >= entry.width:
                 self.drop(STATUS_RANGE)
+            elif dmrs and symbol not in (entry.dmrs1, entry.dmrs2):
+                self.drop(STATUS_PILOT)
             elif dmrs:
                 self.dmrs_beat(context, entry, symbol, pair, tdata, first)
             else:
@@ -269,7 +272,6 @@ class RcbModel:
     def dmrs_beat(self, context, entry, symbol, pair, tdata, first):
         word = (entry.ref_base + pair) % 256
 
-        # A DMRS beat in any symbol other than dmrs1 is handled as dmrs2.
         is_dmrs1 = symbol == entry.dmrs1
         self.seen[context] = True
         self.seen_first[context] = first
diff --git a/model/test_model.py b/model/test_model.py
index c604145..fc75002 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,8 +9,8 @@ import pytest
 import bank_analysis
 import gen_cases
 import rcb_model
-from rcb_model import (ADDRESS_DROP_COUNT, ADDRESS_STATUS, RcbModel, SINE_TABLE, angle, cmul, make_tuser,
-                       pack_lanes, phasor, rnd, sat, wrap)
+from rcb_model import (ADDRESS_DROP_COUNT, ADDRESS_STATUS, RcbModel, SINE_TABLE, STATUS_DROPPED, STATUS_PILOT,
+                       STATUS_RANGE, angle, cmul, make_tuser, pack_lanes, phasor, rnd, sat, wrap)
 
 CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 DEGREE = 65536 / 360
@@ -206,6 +206,82 @@ def test_register_rules():
     assert model.read(ADDRESS_DROP_COUNT) == 0
 
 
+# PILOT CHECK
+
+def test_pilot_error_is_dropped_and_counted_once():
+    model = single_pair_model(0, 11, 1)
+    send(model, 0, rotated(12000, 0), True, False, True)
+    send(model, 11, rotated(12000, 40), True, False, True)
+    state = model.tracking[0]
+    send(model, 5, rotated(12000, 90), True, False, True)
+    assert model.read(ADDRESS_STATUS) == STATUS_PILOT
+    assert model.read(ADDRESS_DROP_COUNT) == 1
+    assert model.tracking[0] == state
+    assert not model.seen[0] and model.correlation[0] == [0, 0]
+
+    # data beats are not checked
+    assert len(send(model, 5, rotated(3000, 10), True, True, False)) == 1
+    assert model.read(ADDRESS_DROP_COUNT) == 1
+
+    model.write(ADDRESS_STATUS, 0xFFFFFFF7)
+    assert model.read(ADDRESS_STATUS) == STATUS_PILOT
+    model.write(ADDRESS_STATUS, STATUS_PILOT)
+    assert model.read(ADDRESS_STATUS) == 0
+
+
+def test_pilot_error_sets_only_the_older_bit():
+    model = single_pair_model(0, 11, 1)
+    model.write(4 * 1 + 2, 0x000000B0)
+    model.beat(make_tuser(1, 5, 0, True), 0, True)
+    assert model.read(ADDRESS_STATUS) == STATUS_DROPPED
+    assert model.read(ADDRESS_DROP_COUNT) == 1
+
+    model.write(ADDRESS_STATUS, 15)
+    model.write(ADDRESS_DROP_COUNT, 0)
+    model.beat(make_tuser(0, 5, 2, True), 0, True)
+    assert model.read(ADDRESS_STATUS) == STATUS_RANGE
+    assert model.read(ADDRESS_DROP_COUNT) == 1
+
+
+@pytest.mark.parametrize("third", [4, 13])
+def test_third_dmrs_symbol_leaves_the_drift_alone(third):
+    plain = single_pair_model(0, 11, 1)
+    checked = single_pair_model(0, 11, 1)
+    for model in (plain, checked):
+        send(model, 0, rotated(12000, 0), True, False, True)
+        send(model, 11, rotated(12000, 150), True, False, True)
+        send(model, 0, rotated(12000, 30), False, False, True)
+
+    order = [(third, 100), (11, 190)] if third < 11 else [(11, 190), (third, 100)]
+    for symbol, degrees in order:
+        send(checked, symbol, rotated(12000, degrees), False, False, True)
+    send(plain, 11, rotated(12000, 190), False, False, True)
+
+    assert checked.tracking[0] == plain.tracking[0]
+    assert vars(checked.ramp[0]) == vars(plain.ramp[0])
+    assert checked.read(ADDRESS_STATUS) == STATUS_PILOT
+
+
+def test_pilot_case_has_each_kind_of_error(monkeypatch):
+    drops = []
+    monkeypatch.setattr(RcbModel, "drop", lambda model, status_bit: drops.append(status_bit))
+    contexts, commands, _, _ = gen_cases.parse_case(*case_paths("pilot"))
+    model = RcbModel(contexts)
+    kinds = set()
+    for command in commands:
+        if command[0] == "W":
+            model.write(command[1], command[2])
+        elif command[0] == "B":
+            drops.clear()
+            model.beat(*command[1:])
+            tuser = command[1]
+            entry = model.table[tuser & 0x1F]
+            if tuser >> 21 & 1 and (tuser >> 5 & 0xF) not in (entry.dmrs1, entry.dmrs2):
+                kinds.add((tuple(drops), bool(tuser >> 22 & 1)))
+    assert kinds == {((STATUS_PILOT,), True), ((STATUS_PILOT,), False), ((STATUS_DROPPED,), False),
+                     ((STATUS_RANGE,), False)}
+
+
 # CASES
 
 def test_first_repetition_is_the_frame():
diff --git a/tb/tabora_rcb_tb.sv b/tb/tabora_rcb_tb.sv
index 3bb7cda..4103ae1 100644
--- a/tb/tabora_rcb_tb.sv
+++ b/tb/tabora_rcb_tb.sv
@@ -197,6 +197,14 @@ module tabora_rcb_tb;
     end
   end
 
+  realtime clk_rise = 0.0;
+  realtime clk_period_seen = 0.0;
+
+  always @(posedge clk) begin
+    clk_period_seen = $realtime - clk_rise;
+    clk_rise = $realtime;
+  end
+
   // The register clock starts at an odd offset, so that its edges sweep across the core clock.
   initial begin
     #1.37;
@@ -1271,6 +1279,189 @@ module tabora_rcb_tb;
     end
   endtask
 
+  // PILOT ERRORS AGAINST REGISTER WRITES
+  // A pilot error is offered at a chosen core clock edge, counted from the first edge after the
+  // cfg_clk edge that samples the write's request. That edge is picked in the same place of the
+  // core clock every time, so the write is performed the same number of core cycles after it and
+  // the same beat meets it in every trial.
+  localparam real SAMPLE_PHASE_LOW = 0.15;   // sampling edge, share of the core period after an edge
+  localparam real SAMPLE_PHASE_HIGH = 0.45;
+  localparam int  BURST_FIRST = -8;          // calibration burst, edges around the sampling edge
+  localparam int  BURST_BEATS = 96;
+
+  realtime sample_time = 0.0;
+  bit      sample_chosen = 1'b0;
+
+  function automatic real clk_phase(input realtime when);
+    real cycles_after;
+    cycles_after = (when - clk_rise) / clk_period_seen;
+    return cycles_after - $floor(cycles_after);
+  endfunction
+
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] tuser,
+                             input int first_edge, input int beats);
+    logic [31:0] read_data;
+    bit completed;
+    int ahead;
+    int edge_index;
+    bit accepted;
+
+    sample_chosen = 1'b0;
+    fork
+      begin
+        acquire_port();
+        while (cfg_ack !== 1'b0) @(posedge cfg_clk);
+        do begin
+          @(posedge cfg_clk);
+        end while (clk_phase($realtime + 2.0 * cfg_period_ns) < SAMPLE_PHASE_LOW ||
+                   clk_phase($realtime + 2.0 * cfg_period_ns) > SAMPLE_PHASE_HIGH);
+        sample_time = $realtime + 2.0 * cfg_period_ns;
+        sample_chosen = 1'b1;
+        @(posedge cfg_clk);
+        cfg_drive_point();
+        port_access(1'b1, address, data, read_data, completed, 1'b1);
+        release_port();
+        if (!completed) fail($sformatf("timed write of %h to %h not completed", data, address));
+      end
+      begin
+        wait (sample_chosen);
+        clk_edge();
+        ahead = int'($floor((sample_time - $realtime) / clk_period_seen)) + 1;
+        edge_index = -ahead;
+        clk_drive_point();
+        if (first_edge <= edge_index) begin
+          fail($sformatf("beat edge %0d is too early for the timed write", first_edge));
+        end
+        while (edge_index < first_edge + beats - 1) begin
+          s_axis_tvalid = edge_index + 1 >= first_edge;
+          s_axis_tuser = tuser;
+          s_axis_tdata = {32'(edge_index), 32'h0fa0_0bb8};
+          s_axis_tlast = edge_index + 1 == first_edge + beats - 1;
+          clk_edge();
+          edge_index++;
+          accepted = s_axis_tready === 1'b1;
+          clk_drive_point();
+          if (s_axis_tvalid && !accepted) begin
+            fail($sformatf("pilot error not accepted at its edge %0d", edge_index));
+          end
+        end
+        s_axis_tvalid = 1'b0;
+        s_axis_tlast = 1'b0;
+      end
+    join
+    wait_quiet();
+  endtask
+
+  // A DROP_COUNT write inside a burst of pilot errors keeps the count of the beats from its own
+  // cycle on, which gives the edge of the beat that meets a write. Single errors at that edge and
+  // one edge earlier then give both outcomes of STATUS and of DROP_COUNT.
+  task automatic pilot_write_test();
+    int spare;
+    logic [31:0] tuser;
+    logic [31:0] read_data;
+    int meeting_edge;
+
+    spare = spare_context();
+    if (spare < 0) begin
+      fail("no spare context for the pilot errors");
+      return;
+    end
+    register_write(12'(4 * spare + 2), 32'h0);
+    register_write(12'(4 * spare), 32'h0008_0000);
+    register_write(12'(4 * spare + 1), 32'h0);
+    register_write(12'(4 * spare + 2), ENABLE | 32'h0000_00b0);
+    tuser = {10'd0, 1'b1, 12'd0, 4'd5, 5'(spare)};
+    register_write(STATUS, 32'hf);
+    register_write(DROP_COUNT, 32'h0);
+
+    // Calibration
+    timed_write(DROP_COUNT, 32'h0, tuser, BURST_FIRST, BURST_BEATS);
+    register_read(DROP_COUNT, read_data);
+    if (read_data < 1 || read_data >= BURST_BEATS) begin
+      fail($sformatf("DROP_COUNT %0d after a write inside a burst of %0d pilot errors", read_data, BURST_BEATS));
+      return;
+    end
+    meeting_edge = BURST_FIRST + BURST_BEATS - int'(read_data);
+    $display("a write meets the pilot error accepted at edge %0d of its sampling edge", meeting_edge);
+    check_read(STATUS, 32'h8, "STATUS after the burst of pilot errors");
+
+    // STATUS clear
+    register_write(DROP_COUNT, 32'h0);
+    timed_write(STATUS, 32'h8, tuser, meeting_edge, 1);
+    check_read(STATUS, 32'h8, "STATUS cleared in the cycle of a pilot error");
+    check_read(DROP_COUNT, 32'h1, "DROP_COUNT after a pilot error and a STATUS clear");
+    timed_write(STATUS, 32'h8, tuser, meeting_edge - 1, 1);
+    check_read(STATUS, 32'h0, "STATUS cleared a cycle after a pilot error");
+    check_read(DROP_COUNT, 32'h2, "DROP_COUNT after a second pilot error");
+
+    // DROP_COUNT write
+    timed_write(DROP_COUNT, 32'h1234, tuser, meeting_edge, 1);
+    check_read(DROP_COUNT, 32'h1, "DROP_COUNT written in the cycle of a pilot error");
+    timed_write(DROP_COUNT, 32'h1234, tuser, meeting_edge - 1, 1);
+    check_read(DROP_COUNT, 32'h0, "DROP_COUNT written a cycle after a pilot error");
+    check_read(STATUS, 32'h8, "STATUS after the DROP_COUNT writes");
+  endtask
+
+  // STATUS AFTER RESETS
+  // STATUS holds pilot, range and config when each reset ends, and is read by a request raised in
+  // the first cycle after it.
+  task automatic status_reset_test();
+    int spare;
+    logic [31:0] read_data;
+    bit completed;
+
+    spare = spare_context();
+    if (spare < 0) begin
+      fail("no spare context for the errors before the resets");
+      return;
+    end
+    register_write(STATUS, 32'hf);
+    register_write(DROP_COUNT, 32'h0);
+    register_write(12'(4 * spare), 32'h0);
+
+    // a pilot error, then one out of range
+    clk_edge();
+    clk_drive_point();
+    for (int n = 0; n < 2; n++) begin
+      s_axis_tuser = {10'd0, 1'b1, 12'(16 * n), 4'd5, 5'(spare)};
+      s_axis_tlast = n == 1;
+      s_axis_tvalid = 1'b1;
+      clk_edge();
+      if (s_axis_tready !== 1'b1) fail("beat before the resets not accepted");
+      clk_drive_point();
+    end
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+    wait_quiet();
+    check_read(STATUS, 32'he, "STATUS with pilot, range and config set");
+    check_read(DROP_COUNT, 32'h2, "DROP_COUNT before the resets");
+
+    cfg_reset_assert();
+    cfg_reset_release();
+    acquire_port();
+    relax_ack_limit = 1'b1;
+    port_access(1'b0, STATUS, '0, read_data, completed, 1'b1);
+    relax_ack_limit = 1'b0;
+    release_port();
+    if (!completed) fail("STATUS read in the first cycle after a register-port reset not completed");
+    else if (read_data !== 32'he) begin
+      fail($sformatf("STATUS read %h in the first cycle after a register-port reset, expected 0000000e", read_data));
+    end
+
+    wait_quiet();
+    core_reset_assert();
+    repeat (12) @(posedge clk);
+    acquire_port();
+    core_reset_release();
+    port_access(1'b0, STATUS, '0, read_data, completed, 1'b1);
+    release_port();
+    if (!completed) fail("STATUS read in the first cycle after a core reset not completed");
+    else if (read_data !== 32'h0) begin
+      fail($sformatf("STATUS read %h in the first cycle after a core reset, expected 00000000", read_data));
+    end
+    check_read(DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");
+  endtask
+
   // RUNS
   initial begin
     string names[$];
@@ -1311,6 +1502,11 @@ module tabora_rcb_tb;
       "wrap_carrier": names = '{"wrap", "carrier"};
       "saturation":   names = '{"saturation", "distances"};
       "ctx_write":    context_write_test("dr3_bubbles");
+      "pilot": begin
+        run_case("pilot");
+        pilot_write_test();
+        status_reset_test();
+      end
       default: begin
         if ($value$plusargs("case=%s", case_name)) begin
           run_case(case_name);
diff --git a/tests/cases/pilot.expect b/tests/cases/pilot.expect
new file mode 100644
index 0000000..05b6a6a
--- /dev/null
+++ b/tests/cases/pilot.expect
@@ -0,0 +1,119 @@
+# generated by model/gen_cases.py, do not edit
+# contexts 32
+O 00019062 ffffde02ffff9cd3ffff1785ffff54e6 0
+O 00019462 0001561cfffec65a0000d503fffffc90 0
+O 00019862 ffffd739ffffc1bfffff93a0000168ad 0
+O 00019c62 0001333bfffe9451ffff1b1effff99e5 0
+O 0001a062 ffff5a26ffff6455ffffaaf20000e2e5 1
+O 00019082 00001a6e000064fdffff1fd5ffff473c 0
+O 00019482 fffed990fffe986dfffff6600000d467 0
+O 00019882 ffffdbb1ffffbff3fffe9e11ffff80f8 0
+O 00019c82 fffea553fffeb822ffff8c040000dd04 0
+O 0001a082 00009d3f0000a3990000de2e000062d5 1
+O 000190a2 ffff998c00001665ffff2b23ffff3b18 0
+O 000194a2 000177affffeef140000d46c00001650 0
+O 000198a2 00004316ffffdf0e00015b080000943d 0
+O 00019ca2 fffeb7cdfffea59a00007f35ffff28e2 0
+O 0001a0a2 0000935d0000ae5e0000d77b00006eff 1
+O 000190c2 00006853fffff05cffff2f260000c9c7 0
+O 000194c2 fffe7a250000f9ea0000229dffff2cdf 0
+O 000198c2 ffffe381ffffbbe9fffeae8affff5813 0
+O 00019cc2 fffe936e000132acffff73490000ceb9 0
+O 0001a0c2 ffff7522ffff4b0bffff82c40000cfd2 1
+O 000190e2 fffff6efffff98a40000dca8ffff4339 0
+O 000194e2 ffff1bc6fffe6bd9ffff2fb2ffffd12b 0
+O 000198e2 000019bf000046460000bb79fffeb87d 0
+O 00019ce2 00017d68fffee3dfffff391effff6a4a 0
+O 0001a0e2 0000bd88ffff8071ffff360cffff77e2 1
+O 00019102 000068aefffffac00000e733ffff4ede 0
+O 00019502 0000cc780001a0480000cd0500003ae3 0
+O 00019902 000015b200004648fffec458ffff33eb 0
+O 00019d02 000107b200018b950000a1bfffff4344 0
+O 0001a102 0000c4eaffff8b0700009348ffff3e19 1
+O 00019122 0000023affff96590000a33b0000efc1 0
+O 00019522 ffff4a3ffffe563c0000c90800004402 0
+O 00019922 000011f50000494200012eef0000de53 0
+O 00019d22 0000efb100019ad1ffff53de0000b40b 0
+O 0001a122 0000c96fffff974300009d6fffff468d 1
+O 00019142 fffff7c1000068cf0000954a0000f987 0
+O 00019542 0001b3e5ffff638bffffaec80000c5c7 0
+O 00019942 ffffb73300000bd30001228e0000ee38 0
+O 00019d42 0000d8020001a90effff5669ffff4ba9 0
+O 0001a142 0000cec9ffffa236ffff502affff585c 1
+O 00019182 0000664700001354ffff8647fffef890 0
+O 00019582 00006bce0001c2a10000b91b000064b8 0
+O 00019982 ffffb6fb000005e2000106f200010f79 0
+O 00019d82 0000a8090001bd52ffff3915000094d4 0
+O 0001a182 000046130000d873ffff64a1ffff4530 1
+O 000191a2 ffffe5a70000659200010ea9ffff9527 0
+O 000195a2 ffffaf10fffe37620000b47a00006fd4 0
+O 000199a2 00004aba000000990000f77900011c65 0
+O 00019da2 ffff7020fffe39be0000d021ffff7716 0
+O 0001a1a2 000039a90000dcaaffff6e4dffff3ceb 1
+O 0000f021 fffe9e310000c1ae00007bc8000196c7 0
+O 0000f421 00000ef4ffffc5f800017db300003d47 0
+O 0000f821 ffff6bfdffff812700000400000055a5 0
+O 0000fc21 0000bdddffff8cb200006095ffffef7e 0
+O 00010021 0000742100005d1300007c760000a850 0
+O 00010421 fffea22a0000d50fffff496f00007c63 1
+O 0000f041 ffff2d82fffea7c50001905bffff716e 0
+O 0000f441 000039b000000a90fffe7fd0ffffd54e 0
+O 0000f841 ffff6629ffff899e0000082800005425 0
+O 0000fc41 ffff467400007fd8ffffeb42ffffa137 0
+O 00010041 ffffa7ac00007913ffff5b3d0000863b 0
+O 00010441 ffff1947fffead5dffff4e6600008670 1
+O 0000f061 ffff1b4ffffeb4fb00018a9effff5bec 0
+O 0000f461 00003a7a000007fc0000184afffe7e7e 0
+O 0000f861 ffff60c7ffff91e200000ab100005510 0
+O 0000fc61 ffff7986ffff4cad00001a1700005d3e 0
+O 00010061 ffffac8300007c06ffff71b6ffff65da 0
+O 00010461 ffff099dfffeba72ffff578700008f62 1
+O 0000f081 0000b7ad0000f0a700011f35ffff7720 0
+O 0000f481 ffffd3defffffb34fffede10ffffff85 0
+O 0000f881 ffffb46100007a7300003da2fffff2cb 0
+O 0000fc81 ffff802700006b51ffffe80dffffb90f 0
+O 00010081 000038c1ffffa1d300006d63ffff9085 0
+O 00010481 0000eb2effff3bcd00007117000078a8 1
+O 0000f0a1 fffefd9dfffecbc2ffff362bfffe8909 0
+O 0000f4a1 0000047dffffc4ec0001824cfffff04a 0
+O 0000f8a1 00005d6affff57bfffffadd8000013e6 0
+O 0000fca1 ffff68a0ffff5b08ffffa506000024a8 0
+O 000100a1 ffff7cbcffffbb7700009b8c00008ce7 0
+O 000104a1 000115bb00012cb2ffff676300009f53 1
+O 0000f0c1 0001256bfffeee010000db0800016d11 0
+O 0000f4c1 0000001dffffc534fffe7d660000228a 0
+O 0000f8c1 ffffa9900000ae73000017cf00005182 0
+O 0000fcc1 0000a0d400009c6d00005a23ffffd779 0
+O 000100c1 ffff799dffffc14dffff5db7ffff7b4f 0
+O 000104c1 fffee1a80001237b0000a709000092a2 1
+O 0000f0e1 fffee72d0001216bfffe9f7d0000ec42 0
+O 0000f4e1 0000023200003a03fffe808a00003750 0
+O 0000f8e1 0000aff400004e0900004db2ffffe36f 0
+O 0000fce1 ffff6b710000a73f00002c390000570a 0
+O 000100e1 00003765ffff75a2ffff5659ffff82ff 0
+O 000104e1 fffef295000132be00008953ffff5245 1
+O 0000f101 00010874fffed0b0000100d1000155c9 0
+O 0000f501 ffffc6d10000067efffe83fe000048fa 0
+O 0000f901 ffffbb280000b339ffffe07bffffb1f5 0
+O 0000fd01 ffff72e80000aeaaffffa93a00003443 0
+O 00010101 00008ab60000312300007379ffff525d 0
+O 00010501 0000ffd3fffec20affff81c80000b440 1
+O 0000f141 000146c10000e9cafffedec0fffec8ad 0
+O 0000f541 00000a8f000038d0000171c6ffff902c 0
+O 0000f941 0000bb5600002ffeffffb76200002619 0
+O 0000fd41 0000bc6200007706ffffc775ffffaf75 0
+O 00010141 000090f6000022c40000b87d000061fb 0
+O 00010541 fffeaa60ffff213000006e9fffff3e62 1
+O 0000f161 0000db59fffeae39fffecf0afffed419 0
+O 0000f561 ffffc5f200000e84fffe9595000082cd 0
+O 0000f961 ffffd8530000bdf100004770ffffd499 0
+O 0000fd61 ffff3f3effff909500003e3c00004df9 0
+O 00010161 ffffe6b00000921affffa93a0000bd5c 0
+O 00010561 000161870000cdc70000c5b3000063fa 1
+O 0000f1a1 0000b711fffe9babfffef4d3000149b5 0
+O 0000f5a1 00003765ffffeba600015dd2ffff5aef 0
+O 0000f9a1 000015a5ffff3effffffbb5e000030d2 0
+O 0000fda1 ffffa3a50000cd01ffffb97200004534 0
+O 000101a1 fffff4ab000094b20000c79e0000440d 0
+O 000105a1 0000a85efffe8dd0ffffaf3b0000cf80 1
+C 0074
diff --git a/tests/cases/pilot.stim b/tests/cases/pilot.stim
new file mode 100644
index 0000000..701d628
--- /dev/null
+++ b/tests/cases/pilot.stim
@@ -0,0 +1,560 @@
+# generated by model/gen_cases.py, do not edit
+# contexts 32
+W 801 00000007
+W 802 00000000
+W 801 0000000f
+W 006 00000000
+W 004 00060000
+W 005 00780000
+W 006 80000190
+W 00a 00000000
+W 008 00050049
+W 009 00c80006
+W 00a 800002b2
+W 016 00000000
+W 014 00040200
+W 015 01900030
+W 016 000000b0
+# slot 0
+B 0060f001 e859f7aef22e16a5 0
+B 0060f401 fe46fcb4ebdc0d4b 0
+B 0060f801 0bfbffaffc3403d7 0
+B 0060fc01 03ebf295fb58fc4f 0
+B 00610001 f6b2008e0cba0249 0
+B 00610401 f8cd1883fcbe0d5a 1
+B 0040f021 e9fb0c1007e41955 0
+B 0040f421 0104fc8417e303c8 0
+B 0040f821 f69cf805005c057f 0
+B 0040fc21 0bb3f8fa0600ff16 0
+B 00410021 075405d007c70a6e 0
+B 00410421 ea550d5df4a507d4 1
+B 00619042 fc8e080217affade 0
+B 0040f041 f2daea501911f6e3 0
+B 00619442 006d269af4300d87 0
+B 0040f441 037800a1e806fd3f 0
+B 00619842 f9e2ff1eef92e53d 0
+B 0040f841 f659f88200870510 0
+B 00619c42 05822779ed290854 0
+B 0040fc41 f4330809fec5fa39 0
+B 0061a042 133efe28094a11f1 0
+B 00410041 fa7e07b0f57e0891 0
+B 00410441 f152eaedf4e7085e 1
+B 00419062 fd2df787ec91f1ce 0
+B 0040f061 f1a7eb6418e6f5d6 0
+B 00419462 1c90e5cb11b6ffb0 0
+B 0040f461 03c00058019be7b9 0
+B 00419862 fca0fae4f6e51def 0
+B 0040f861 f60bf91100cc0540 0
+B 00419c62 1990e1d4ecf4f783 0
+B 0040fc61 f76cf4cd01ae05cb 0
+B 0041a062 f224f2f2f8fc12d4 0
+B 00410061 fabd07ccf736f663 0
+B 00410461 f0a1eba0f58c08dd 1
+B 00419082 023708a6ed41f0ae 0
+B 0040f081 0f30143317e5f4aa 0
+B 00419482 e765e22aff6211bb 0
+B 0040f481 fc4bff9ce7c70004 0
+B 00419882 fd10fabee275f595 0
+B 0040f881 f98c0a210517fee6 0
+B 00419c82 e2dde487f642127a 0
+B 0040fc81 f54c08f9fe10fa1a 0
+B 0041a082 0cf40d731274083f 0
+B 00410081 04cbf843092af6f2 0
+B 00410481 13a7efc2094909ed 1
+B 004190a2 f78901e2ee32efba 0
+B 0040f0a1 efdbecd2f365e88d 0
+B 004194a2 1f1ee93f1192020c 0
+B 0040f4a1 0043fc341841fef3 0
+B 004198a2 05a5fd641cff0c46 0
+B 0040f8a1 05dcf585fb110141 0
+B 00419ca2 e468e3580a87ee32 0
+B 0040fca1 f694f58dfa71023e 0
+B 0041a0a2 0c810e5d11e00927 0
+B 004100a1 f7c3fbc009dc08bb 0
+B 004104a1 116812def6b509f3 1
+B 004190c2 08b0fe94eea910ce 0
+B 0040f0c1 1257eefc0da116c8 0
+B 004194c2 dfb914f502b1ee80 0
+B 0040f4c1 0013fc18e7e0021d 0
+B 004198c2 fd94fa6be3c2f210 0
+B 0040f8c1 faa70ad901ac0507 0
+B 00419cc2 e1c419c2f460115e 0
+B 0040fcc1 0a2009eb05abfd81 0
+B 0041a0c2 f456f103f5a51164 0
+B 004100c1 f794fc2ef5a3f7b9 0
+B 004104c1 ee0f122f0a90092f 1
+B 004190e2 ff46f7a1126df000 0
+B 0040f0e1 ee7e1221ea000eb0 0
+B 004194e2 ecbbde62eeb9fc31 0
+B 0040f4e1 0006037ae7f0036f 0
+B 004198e2 022c05de0f69e486 0
+B 0040f8e1 0b0604d704e4fe16 0
+B 00419ce2 1fc8e807ef53f37d 0
+B 0040fce1 f6b00a7e02bc0564 0
+B 0041a0e2 0fd3f539ef0df4ad 0
+B 004100e1 035ef74ef572f7f9 0
+B 004104e1 ef3a13090862f510 1
+B 00419102 08b0ff7c1313f0f8 0
+B 0040f101 1060ed1d0fe01568 0
+B 00419502 117f227a112f04d2 0
+B 0040f501 fc7a0054e8680490 0
+B 00419902 01c805e6e58aef40 0
+B 0040f901 fbe00b37fe04fb24 0
+B 00419d02 163820ac0d49f050 0
+B 0040fd01 f70e0acbfa760331 0
+B 0041a102 1052f6160c09efc4 0
+B 00410101 087e032f071ef543 0
+B 00410501 100bec03f7fe0b42 1
+B 00419122 ffd5f7130dad13ee 0
+B 0060f121 e70802e3fd9c1a8c 0
+B 00419522 f07ddc9311030552 0
+B 0060f521 fcd3fda1f39b1487 0
+B 00419922 017506031971123e 0
+B 0060f921 0abffa74fe5c0506 0
+B 00419d22 14542202f1e90f66 0
+B 0060fd21 fdb4f22cf9fafe9c 0
+B 0041a122 10a7f6fb0d09f07a 0
+B 00610121 f7b604920c8bfcda 0
+B 00610521 0421193402d60d7b 1
+B 00419142 ff4008bb0c931496 0
+B 0040f141 14370e85edccec9f 0
+B 00419542 244ef285f98b1086 0
+B 0040f541 008103841711f90f 0
+B 00419942 fa0700d81867138e 0
+B 0040f941 0ba702e7fb760261 0
+B 00419d42 126a2322f1c0f11c 0
+B 0040fd41 0bd1076cfc6efaf8 0
+B 0041a142 1131f7e7f111f230 0
+B 00410141 08ee024a0b5e060f 0
+B 00410541 ea93f20706dff409 1
+B 00619162 f946056f17310711 0
+B 0040f161 0de5eae5ecdced32 0
+B 00619562 edf22263ef5d0654 0
+B 0040f561 fc6400e5e9480836 0
+B 00619962 faebfc45fe57e0c6 0
+B 0040f961 fd7e0c1a046afd5b 0
+B 00619d62 f23c250ceb11fe75 0
+B 0040fd61 f3faf8f103ce0507 0
+B 0061a162 11ae0788ff96143a 0
+B 00410161 fea7093ffaa90bea 0
+B 00410561 16210cd10c750630 1
+B 00419182 08b201c7f59fea51 0
+B 0060f181 e7bc068701861a92 0
+B 00419582 097725620f660832 0
+B 0060f581 fcc5fe44f6b0164d 0
+B 00419982 f9fe009b162d165d 0
+B 0060f981 09cdf8ecfefb052f 0
+B 00419d82 0e6324f1ef770caa 0
+B 0060fd81 fbb4f2aef9dbff9f 0
+B 0041a182 060211d3f2d6f09b 0
+B 00610181 f8a205a30c11fae2 0
+B 00610581 07c2184a04f50cef 1
+R 801 00000008
+R 802 00000006
+W 801 00000008
+W 802 00000000
+B 004191a2 fe0608991673f6c9 0
+B 0040f1a1 0b60e9c1ef6b1481 0
+B 004195a2 f8c3da020f3a0919 0
+B 0040f5a1 0381fe8d15d6f5a3 0
+B 004199a2 0643000714d71760 0
+B 0040f9a1 0150f3f7fbcb0333 0
+B 00419da2 f376da5b1130f45f 0
+B 0040fda1 fa410ceefb810467 0
+B 0041a1a2 05171268f372f008 0
+B 004101a1 ff3a096b0c850417 0
+B 004105a1 0a6be8ccfaf00ce5 1
+# slot 1
+B 0020f001 e8c909eb054d1a21 0
+B 0020f401 fc6ffec1f9ea178a 0
+B 0020f801 08caf7adffc00555 0
+B 0020fc01 f99ef377fa120047 0
+B 00210001 f95f06ca0b8bf934 0
+B 00210401 0b13172006af0bf4 1
+# lone pilot error on the tlast beat
+B 0000f021 f7b017fc16d90db8 0
+B 0000f421 fe3efcae1446f2c0 0
+B 0000f821 f3e3007903c903d7 0
+B 0000fc21 03cdf29803b9fb35 0
+B 00010021 0937ff880cc2026a 0
+B 00010421 f8e71899fcdb0d71 0
+B 00219022 fb2a07451836ff3a 1
+R 801 00000008
+R 802 00000001
+W 801 00000008
+R 801 00000000
+B 00219042 fb1a0705183700b8 0
+B 0000f041 e7b2f8e40cb5e8ac 0
+B 00219442 f7672589f1760a41 0
+B 0000f441 033cfdebec6c0e09 0
+B 00219842 fa3dfdd2f66be235 0
+B 0000f841 f41500e003f60383 0
+B 00219c42 fc1d2791eb7803be 0
+B 0000fc41 fc810ddafaf9fc6a 0
+B 0021a042 12aa02c004bb13e0 0
+B 00010041 010f0949fdd70d17 0
+B 00010441 e705f9dbfd8a0de0 1
+B 00019062 ff11f760f09bed74 0
+B 0000f061 e797fa590b69e7e5 0
+B 00019462 21e6ed81116403fe 0
+B 0000f461 0303fe1bf126ecfe 0
+B 00019862 fe04fa3ceff91afe 0
+B 0000f861 f3ee017e042a036e 0
+B 00019c62 2043e8acef7df30f 0
+B 0000fc61 f227fd0d052b0346 0
+B 0001a062 f5daf01af47e10b4 0
+B 00010061 0155092cf2c3feb4 0
+B 00010461 e6c2fb31fe250d96 1
+B 00019082 003408baf1baec5d 0
+B 0020f081 eb310e170a1d189e 0
+B 00019482 ef75dcf4fae110e4 0
+B 0020f481 fc61ff6afe79181e 0
+B 00019882 fe52fa06e61fee6e 0
+B 0020f881 06f5f61c00ba053c 0
+B 00019c82 eabfdeacf2370f66 0
+B 0020fc81 f798f4d0fa1201a5 0
+B 0001a082 094d10910fef0c6b 0
+B 00210081 fae007bc09bcf73a 0
+B 00210481 0f42146d08e80a9c 1
+R 801 00000008
+R 802 00000007
+B 000190a2 f740ff95f2eceba8 0
+B 0000f0a1 e718fc6de705f6e0 0
+B 000194a2 23e9f1a710b1060f 0
+B 0000f4a1 fdbbfcfc1173ef27 0
+B 000198a2 0616feb618ef131d 0
+B 0000f8a1 fd5ef45efcf5043f 0
+B 00019ca2 eca8dd020edef12c 0
+B 0000fca1 f20afeabfd160577 0
+B 0001a0a2 083111240f420d81 0
+B 000100a1 f722025b0d37001d 0
+B 000104a1 195f0264ff750da8 1
+W 801 0000000f
+W 802 00000000
+# pilot error for a disabled context
+B 000190c2 08bd00edeaf70bde 0
+B 0000f0c1 0264e703197407e9 0
+B 000194c2 db320c09073aefa0 0
+B 0000f4c1 fd8efd48ef5c119f 0
+B 000198c2 ff07f9d9e843eba6 0
+B 002324c5 0bb80fa00bb80fa0 0
+B 0000f8c1 03300bcf049502ac 0
+B 00019cc2 dc321123f0330d93 0
+B 0000fcc1 0dfa00c502acfa70 0
+B 0001a0c2 f8bbee8ef1790e17 0
+B 000100c1 f708027cf2f40066 0
+B 000104c1 fed219900e0dffc0 1
+R 801 00000001
+R 802 00000001
+B 000190e2 0165f74015a1f591 0
+B 0000f0e1 fecd1918f95919ba 0
+B 000194e2 f653dac0f02bf7da 0
+B 0000f4e1 02ab0292f05d1298 0
+B 000198e2 00a106621616e9b1 0
+B 0000f8e1 0b6cfc6e025ffb93 0
+B 00019ce2 24d5f141f319efcb 0
+B 0000fce1 fff60de805af0243 0
+B 0001a0e2 11e5f9c2f297f0d3 0
+B 000100e1 fce7f72ff2e30159 0
+B 000104e1 fff91980ff50f214 1
+B 00019102 088201e91693f6bf 0
+B 0000f101 ffc9e6be1a440549 0
+B 00019502 076925c70f410925 0
+B 0000f501 fda402aaf117131d 0
+B 00019902 0046062bead1e8b6 0
+B 0000f901 03f20b13fb4efd8f 0
+B 00019d02 0cb82596113af419 0
+B 0000fd01 009f0e08fe1b060b 0
+B 0001a102 1271fad61021f395 0
+B 00010101 0891fca3fe55f2ed 0
+B 00010501 fec7e6a8018e0db1 1
+B 00019122 02b0f7d007f616cc 0
+B 0020f121 ef1212980f9f1573 0
+B 00019522 fabfd9dc0e8f09d8 0
+B 0020f521 fc6d005e04031815 0
+B 00019922 ffcb0659137118b1 0
+B 0020f921 045cf4d401ef050d 0
+B 00019d22 0a1d2633ee150a75 0
+B 0020fd21 f513f6edfab80315 0
+B 0001a122 1293fc1410bef479 0
+B 00210121 fcf9089e0769f54b 0
+B 00210521 1398104c0b26083e 1
+B 00019142 fd1708320686174a 0
+B 0000f141 18ddfd96e59ffd3a 0
+B 00019542 266ffd31f5120e1f 0
+B 0000f541 02b602350cbdeb9d 0
+B 00019942 f9dbff4912071980 0
+B 0000f941 0ab6fabafe1b04e3 0
+B 00019d42 07e52701f634edd4 0
+B 0000fd41 0dccfdfdf9f2fe90 0
+B 0001a142 12a3fce6f5a4eea5 0
+B 00010141 0821fba30ce4fd0d 0
+B 00010541 e6de0357fd34f24d 1
+B 00219162 f7b1032d14270d2b 0
+B 0000f161 fc60e722e542fe6c 0
+B 00219562 e4c21b8eee480146 0
+B 0000f561 fdf4030ef4201517 0
+B 00219962 fc6bfb13074de14a 0
+B 0000f961 05de0aa9019dfae0 0
+B 00219d62 e82c1f95ecaaf870 0
+B 0000fd61 f25102af05ea0131 0
+B 0021a162 0e910c4bfa001333 0
+B 00010161 04c507f603a40ca6 0
+B 00010561 194bfb410d82fcd9 1
+B 00019182 079803cefc79e7df 0
+B 00019582 fe2b26860c9e0c8d 0
+B 00019982 fa0efec60eb91baf 0
+B 00019d82 033c27b1ecb40754 0
+B 0001a182 00851307f7c3ed42 1
+B 000191a2 fb81078c1811fdd2 0
+B 0000f1a1 fa33e78400c91a94 0
+B 000195a2 0445d97c0bc60d54 0
+B 0000f5a1 01c8fce209ceea08 0
+B 000199a2 05f702020d121caa 0
+B 0000f9a1 f928f600fe9c0517 0
+B 00019da2 ff42d84313ddf9db 0
+B 0000fda1 03bc0d5fff62062b 0
+B 0001a1a2 ff5712e7f929ece3 0
+B 000101a1 0571077b0c60fb2b 0
+B 000105a1 f8d0e7b204ae0d16 1
+# slot 2
+B 0020f001 ea49f397ee6f13d1 0
+B 0020f401 feeefc72e9ac0960 0
+B 0020f801 0bd601b5fbb40317 0
+B 0020fc01 0648f360fbccfb53 0
+B 00210001 f6b8fedb0c2404e6 0
+B 00210401 f44f16b6fa560c7b 1
+B 0000f021 e81907d302d81a75 0
+B 0000f421 0179fc8616920824 0
+B 0000f821 f871f691ff550551 0
+B 0000fc21 0d06fb2f062afffc 0
+B 00010021 0603071b05a90bcf 0
+B 00010421 e7f008f7f35f057c 1
+B 00a19042 085b02adf8ebe8ca 0
+B 0000f041 f732e8bf1a34fc09 0
+B 00a19442 265afc570e830aa8 0
+B 0000f441 03500168e8d1f922 0
+B 00a19842 ff860632e6bb12a2 0
+B 0000f841 f7bdf6eaff8a0565 0
+B 00a19c42 266ef6fb0a371226 0
+B 0000fc41 f36705e9ffcdf9fd 0
+B 00a1a042 fc75ed721133f51a 0
+B 00010041 f91a0667f46e065c 0
+B 00010441 f5e8e8a3f383060c 1
+B 00819062 f81b036df3881481 0
+B 0000f061 f5cee8d81a0cfa55 0
+B 00819462 e36ae5fafe27ee64 0
+B 0000f461 03a000ed05eee8cf 0
+B 00819862 fb0103fa1edf0625 0
+B 0000f861 f79cf767ffa2052f 0
+B 00819c62 df74e952f95113ba 0
+B 0000fc61 f9dcf38f009505ee 0
+B 0081a062 f4720f0b137c0559 0
+B 00010061 f95c069ef913f4d6 0
+B 00010461 f4a8e927f3e906df 1
+B 00819082 07f5fd2ef27d1403 0
+B 0000f081 0b33168d19c0f96a 0
+B 00819482 e44a1b1b11c1ff4b 0
+B 0000f481 fc92fed5e846fb71 0
+B 00819882 faf0038af82d1e6c 0
+B 0000f881 f7ed08fe0574fff8 0
+B 00819c82 e76e1f36134d07e3 0
+B 0000fc81 f3ec06b8ff0bf9e5 0
+B 0081a082 0c5df17d068becb2 0
+B 00010081 0624f90a0accf877 0
+B 00010481 163bf39d07950bcb 1
+B 008190a2 02c30859f1461332 0
+B 0000f0a1 f3e4e9dcf817e691 0
+B 008194a2 e66ae2bb0017ee0b 0
+B 0000f4a1 00e7fc6f17cf037b 0
+B 008198a2 fc9dfabf09a4e212 0
+B 0000f8a1 07b5f6ccfa9b0056 0
+B 00819ca2 e5df1daeed25f736 0
+B 0000fca1 f892f428f9ec0127 0
+B 0081a0a2 0d6ef281078ced53 0
+B 000100a1 f8d3fa2607b20a6d 0
+B 000104a1 0d5f15d7f4cc0808 1
+W 801 0000000f
+W 802 00000000
+# pilot error out of range
+B 008190c2 fdf8f774127f0fc7 0
+B 0000f0c1 1555f2bf091e1904 0
+B 008194c2 17b51e6eee2afea6 0
+B 0000f4c1 009dfc62e7c8fd87 0
+B 008198c2 fa8402c3f47c1d4b 0
+B 002108c1 0bb80fa00bb80fa0 0
+B 0000f8c1 f89d09d200560559 0
+B 00819cc2 1c301bf4124509f2 0
+B 0000fcc1 08150b600623fe7a 0
+B 0081a0c2 f2010d0f123808b4 0
+B 000100c1 f892fa84f7b5f602 0
+B 000104c1 eaf40e82084d0b02 1
+R 801 00000002
+R 802 00000001
+B 008190e2 f7750185eea4ef27 0
+B 0000f0e1 eb360e68e7a90a3d 0
+B 008194e2 e02b1638fdb211bc 0
+B 0000f4e1 ff6303a3e7e5fece 0
+B 008198e2 0575fd68e35af2fe 0
+B 0000f8e1 09df07010552ff2f 0
+B 00819ce2 e588e2c4f52a119c 0
+B 0000fce1 f4d9088301d205ed 0
+B 0081a0e2 f3f5f146f64511c4 0
+B 000100e1 0528f842f6f9f64b 0
+B 000104e1 ebba0fc80a7bf71a 1
+B 00819102 feabf750ef9fee42 0
+B 0000f101 1404f0a30b93182c 0
+B 00819502 2127ebd30342ee99 0
+B 0000f501 fc76ffe7e7c3ffe7 0
+B 00819902 0593fda2f17c1b9a 0
+B 0000f901 f9780a52ff24fac2 0
+B 00819d02 1ed6e705ef25f411 0
+B 0000fd01 f5630925fa11024e 0
+B 0081a102 f4ccf0a0eebcf548 0
+B 00010101 082604980917f6c1 0
+B 00010501 139eef9af6440981 1
+B 00819122 f72000a41299f081 0
+B 0020f121 e6ddfe0bf8771986 0
+B 00819522 de21127d043eeed8 0
+B 0020f521 fd90fd4cefec11e1 0
+B 00819922 05effdcd0fe9e51e 0
+B 0020f921 0bd3fc9cfd290493 0
+B 00819d22 2044e8b010420cc9 0
+B 0020fd21 009df216fa61fda7 0
+B 0081a122 f5c7f028ef60f479 0
+B 00210121 f72802c30cfaff75 0
+B 00210521 ff1b197500520db0 1
+B 00819142 08d4ffc013acf18f 0
+B 0000f141 116e127df226e959 0
+B 00819542 ef7cdd2911120549 0
+B 0000f541 000903a8181cfd8a 0
+B 00819942 01d005f8118ee5e5 0
+B 0000f941 0afd0543fb150175 0
+B 00819d42 2195eab0f2470f6c 0
+B 0000fd41 0a140988fd9bfa70 0
+B 0081a142 f6caef85f37c0fdb 0
+B 00010141 089303e70a0c0837 0
+B 00010541 edb8ee43094cf57b 1
+B 00a19162 05ff066404e6e842 0
+B 0000f161 11afee13f128e9f6 0
+B 00a19562 23660f43079b101d 0
+B 0000f561 fc60004be84303b0 0
+B 00a19962 fc960531e0da0445 0
+B 0000f961 fb450aea04e7fe5e 0
+B 00a19d62 26540ad0fff514bd 0
+B 0000fd61 f57bf6c502d8059f 0
+B 00a1a162 062bedd21450fe93 0
+B 00010161 fcac0896f86a0a47 0
+B 00010561 131510b40aec0877 1
+# third DMRS symbol after dmrs2 ends the symbol
+B 00819182 00a0f75ceb280c32 0
+B 00819582 24b2f39806ceefec 0
+B 00819982 0107062014a6e801 0
+B 00819d82 2394eeba0dcf0f5b 0
+B 0081a182 117bf86cf1cb0e1e 0
+B 0020f181 e6ec019efc421a5a 0
+B 0020f581 fd2dfdaaf2791407 0
+B 0020f981 0b01fafefdfa04e2 0
+B 0020fd81 fe69f218fa0dfe6b 0
+B 00210181 f7aa04130cd6fd5d 0
+B 00210581 02d2195702500da8 1
+R 801 0000000a
+R 802 00000007
+B 008191a2 087f018af50cea45 0
+B 0000f1a1 0f83ec98eb7510c1 0
+B 008195a2 dad50a3007caf03e 0
+B 0000f5a1 03aeffb1178cfa58 0
+B 008199a2 ff3bf9e615a9e92f 0
+B 0000f9a1 03a3f47cfb15022e 0
+B 00819da2 db620f70f31eefbb 0
+B 0000fda1 f7bc0b8bfaa40362 0
+B 0081a1a2 11dff977f0ee0d95 0
+B 000101a1 fd6b08e60b5606ad 0
+B 000105a1 0ef8eb88f8710bca 1
+# slot 3
+B 00a0f001 ffd2e6d6e5ecfab7 0
+B 00a0f401 0267fd32ecb5f103 0
+B 00a0f801 04770b62fb3ffd93 0
+B 00a0fc01 0e20ff4b018efa1f 0
+B 00a10001 fc95f78001970d00 0
+B 00a10401 e67f013ef2450158 1
+B 0080f021 ed3cef2eeaa30fb3 0
+B 0080f421 03d0ffb3045017de 0
+B 0080f821 048df4aefb2601d1 0
+B 0080fc21 0ae308ea02fe056d 0
+B 00810021 fd0a08d7f87a0ae7 0
+B 00810421 ec36efa6f4e4f7b4 1
+B 0080f041 0ff0ec5110ca1486 0
+B 0080f441 00a103a4fa93e860 0
+B 0080f841 03c1f484fb1b0222 0
+B 0080fc41 f4caf7d9053cfcc0 0
+B 00810041 f72afd3ff4c5f93e 0
+B 00810441 0f34eb6bf476f863 1
+B 0080f061 0ed7ebbc11ce13cd 0
+B 0080f461 007303b11731f921 0
+B 0080f861 0300f449faf5024a 0
+B 0080fc61 07a8f465faf00368 0
+B 00810061 f6f4fdb905e5f46e 0
+B 00810461 0df1ead5f3dbf910 1
+B 0080f081 f23e152912be12c2 0
+B 0080f481 ff11fc5ef83ae92f 0
+B 0080f881 f464fd7202b50452 0
+B 0080fc81 f405f8de050cfc2d 0
+B 00810081 08ea01dc0bd0056e 0
+B 00810481 15fc0d2cf9860c1c 1
+B 0080f0a1 0ca5ea5311c2ec2d 0
+B 0080f4a1 0372ff2008dd1660 0
+B 0080f8a1 0c0401f9fd13fb71 0
+B 0080fca1 068bf3bcfbc0fb8a 0
+B 008100a1 0155f6c7faf10c1e 0
+B 008104a1 f43716b4f338fa0f 1
+B 0080f0c1 16750b4fef18148e 0
+B 0080f4c1 0349fee3f5c4ea05 0
+B 0080f8c1 f407fe89fb9d02ef 0
+B 0080fcc1 fa410cbc04470440 0
+B 008100c1 00b4f6bb0464f3a5 0
+B 008104c1 e8e9f546fae70cc1 1
+B 0080f0e1 e908f59bea93f01f 0
+B 0080f4e1 fc9d015cf4bfeaa8 0
+B 0080f8e1 ff350bfe032c03eb 0
+B 0080fce1 f30afaccfbc50453 0
+B 008100e1 094b004303c5f392 0
+B 008104e1 e840f6ac0d29047b 1
+B 0080f101 1765092af1751655 0
+B 0080f501 fe7cfc90f39ceb2a 0
+B 0080f901 f3eaffc103befc63 0
+B 0080fd01 f2bafb57fb30fc08 0
+B 00810101 0014092c0cbd031b 0
+B 00810501 180d085df2adfc57 1
+B 00a0f121 f4dee98be67806b3 0
+B 00a0f521 0114fc41e845fb41 0
+B 00a0f921 09120832faabffeb 0
+B 00a0fd21 0c49f91aff27fa24 0
+B 00a10121 f929f9f1076b0ae8 0
+B 00a10521 e9c10c57f4350769 1
+B 0080f141 f92018370c3de867 0
+B 0080f541 fcd201fd0e5e1380 0
+B 0080f941 012d0c2afc50fc9d 0
+B 0080fd41 fd0b0da10390fafb 0
+B 00810141 01090959fe380d06 0
+B 00810541 05cee7190dbe024d 1
+B 0080f161 187d05940b2ce7b4 0
+B 0080f561 fdf8fca2f0c0ed89 0
+B 0080f961 f40b01cf04270329 0
+B 0080fd61 0267f26efcf5058a 0
+B 00810161 f6dd0166f2f4fefa 0
+B 00810561 fb421929fe600db3 1
+B 0080f1a1 18f90323e6c9f76c 0
+B 0080f5a1 027d02bc11481109 0
+B 0080f9a1 0bf1fd3ffbcdfd11 0
+B 0080fda1 f20aff10fa9dfda0 0
+B 008101a1 f71102ab00460d1e 0
+B 008105a1 1973021bf217ffa7 1
+W 801 fffffff7
+R 801 00000008
+W 801 00000002
+R 801 00000008
+W 801 00000008
+R 801 00000000
+R 802 00000007
+E
