diff -ruN a/tb/bwf_tb.sv b/tb/bwf_tb.sv
--- a/tb/bwf_tb.sv
+++ b/tb/bwf_tb.sv
@@ -99,6 +99,7 @@
   localparam logic [15:0] A_CAL_ABORTS = 16'h09C;
   localparam logic [15:0] A_UNDERFLOWS = 16'h0A0;
   localparam logic [15:0] A_RX_ERRORS = 16'h0A4;
+  localparam logic [15:0] A_SATURATIONS = 16'h0A8;
   localparam logic [15:0] A_CORR = 16'h0C0;
 
   localparam int CMD_REFOLD = 1;
@@ -114,6 +115,7 @@
   localparam int IRQ_CAL_FLOOR = 4;
   localparam int IRQ_UNDERFLOW = 5;
   localparam int IRQ_RX_FIFO_ERROR = 6;
+  localparam int IRQ_SATURATION = 7;
 
   localparam logic [31:0] ONE = 32'h4000_0000;
   localparam longint UNIT = 16384;
@@ -240,6 +242,20 @@
     return pack16(sat((yi + 1024) >>> 11, 16), sat((yq + 1024) >>> 11, 16));
   endfunction
 
+  // Clip flags of a matrix result, I in bit 1 and Q in bit 0
+  function automatic logic [1:0] matrix_clip(input logic [31:0] x0, input logic [31:0] x1,
+                                             input logic [23:0] w0, input logic [23:0] w1);
+
+    longint yi, yq;
+    yi = hi_part(x0, 16) * hi_part(w0, 12) - lo_part(x0, 16) * lo_part(w0, 12) + hi_part(x1, 16) * hi_part(w1, 12)
+         - lo_part(x1, 16) * lo_part(w1, 12);
+    yq = hi_part(x0, 16) * lo_part(w0, 12) + lo_part(x0, 16) * hi_part(w0, 12) + hi_part(x1, 16) * lo_part(w1, 12)
+         + lo_part(x1, 16) * hi_part(w1, 12);
+    yi = (yi + 1024) >>> 11;
+    yq = (yq + 1024) >>> 11;
+    return {sat(yi, 16) != yi, sat(yq, 16) != yq};
+  endfunction
+
   function automatic int weight_index(input int layer, input int subcarrier);
 
     return 8 * (subcarrier >> 2) + 4 * layer + (subcarrier & 3);
@@ -254,6 +270,26 @@
     return words;
   endfunction
 
+  // Clipped parts of each subcarrier: I flags in 15:8, Q flags in 7:0
+  function automatic logic [15:0] sample_clip_parts(input logic [63:0] tdata, input logic [383:0] row);
+
+    logic [1:0] clip;
+    logic [15:0] flags;
+    for (int k = 0; k < 8; k++) begin
+      clip = matrix_clip(tdata[31:0], tdata[63:32], row[24 * weight_index(0, k) +: 24], row[24 * weight_index(1, k) +: 24]);
+      flags[8 + k] = clip[1];
+      flags[k] = clip[0];
+    end
+    return flags;
+  endfunction
+
+  function automatic logic [7:0] sample_clips(input logic [63:0] tdata, input logic [383:0] row);
+
+    logic [15:0] flags;
+    flags = sample_clip_parts(tdata, row);
+    return flags[15:8] | flags[7:0];
+  endfunction
+
   function automatic logic [23:0] fold_weight(input logic [23:0] w, input logic [31:0] c);
 
     longint wi, wq, ci, cq, pi, pq;
@@ -503,7 +539,7 @@
   logic [63:0]  pilot_stage = 64'd0;
   bit           ctrl_stream = 1'b0;
   bit           ctrl_cal = 1'b0;
-  logic [6:0]   irq_enable = 7'd0;
+  logic [7:0]   irq_enable = 8'd0;
   logic [7:0]   cal_mask = 8'd0;
   int           cal_lag = 0;
   int           cal_norm = 0;
@@ -533,10 +569,11 @@
   longint       st_last_swap [NS];
   longint       st_last_swap_max [NS];
   longint       st_swaps [NS];
-  logic [6:0]   st_irq [NS];
+  logic [7:0]   st_irq [NS];
   logic [383:0] st_bank [NS][2][256];
   bit           st_known [NS][2][256];
   logic [255:0] st_sample [NS][32];
+  logic [7:0]   st_clip [NS][32];
 
   // Time and observation
   longint cycle = 0;
@@ -547,6 +584,13 @@
   bit          hist_tready [HIST];
   longint      last_frame_start = -1;
 
+  // Saturation count: clipped samples launched at each edge, and the count's bounds
+  logic [1:0]  saturation_step [HIST];
+  longint      saturation_min = 0;
+  longint      saturation_max = 0;
+  longint      saturation_seen = 0;
+  bit          saturation_irq_unsure = 1'b0;
+
   // Expected words by launch at_edge
   longint expect_accept [64];
   int     expect_slot [64];
@@ -648,6 +692,7 @@
     st_bank[to] = st_bank[from];
     st_known[to] = st_known[from];
     st_sample[to] = st_sample[from];
+    st_clip[to] = st_clip[from];
   endtask
 
   function automatic int state_free();
@@ -755,7 +800,7 @@
     st_queued[0] = 1'b0;
     st_last_swap[0] = cycle;
     st_last_swap_max[0] = cycle;
-    st_irq[0] = 7'd0;
+    st_irq[0] = 8'd0;
     beam_pending = 8'd0;
     accepted_since_strobe = 1'b0;
     for (int k = 0; k < 8; k++) begin
@@ -768,7 +813,7 @@
     pilot_stage = 64'd0;
     ctrl_stream = 1'b0;
     ctrl_cal = 1'b0;
-    irq_enable = 7'd0;
+    irq_enable = 8'd0;
     cal_mask = 8'd0;
     cal_lag = 0;
     cal_norm = 0;
@@ -786,6 +831,9 @@
     cal_result_update = 1'b0;
     last_accept = -1000;
     for (int i = 0; i < 64; i++) expect_accept[i] = -1;
+    saturation_min = 0;
+    saturation_max = 0;
+    saturation_irq_unsure = 1'b0;
   endtask
 
   // Stimulus of the core-clock inputs
@@ -1097,6 +1145,7 @@
       st_alive[s] = 1'b0;
       if (debug) $display("bench: debug: edge %0d drops state %0d (last swap %0d)", launch, s, st_last_swap[s]);
     end
+    if (any) saturation_word(launch, accept_edge, p);
     if (p == 3) begin
       if (latency_seen < 0) latency_seen = int'(launch - accept_edge);
       else if (latency_seen != int'(launch - accept_edge))
@@ -1104,6 +1153,37 @@
     end
   endtask
 
+  // Count the clipped samples of a data word
+  task automatic saturation_word(input longint launch, input longint accept_edge, input int p);
+    int first, clips;
+    logic [7:0] flags;
+    first = -1;
+    for (int s = 0; s < NS; s++)
+      if (st_alive[s]) begin
+        if (first < 0) first = s;
+        else if (st_clip[s][accept_edge % 32][p] != st_clip[first][accept_edge % 32][p] ||
+                 st_clip[s][accept_edge % 32][4 + p] != st_clip[first][accept_edge % 32][4 + p])
+          fail($sformatf("bench: states that agree on the words at edge %0d disagree on their clipping", launch));
+      end
+    flags = st_clip[first][accept_edge % 32];
+    clips = int'(flags[p]) + int'(flags[4 + p]);
+    saturation_step[launch % HIST] = 2'(clips);
+    if (clips > 0) begin
+      saturation_min = (saturation_min + clips > 65535) ? 65535 : saturation_min + clips;
+      saturation_max = (saturation_max + clips > 65535) ? 65535 : saturation_max + clips;
+      saturation_seen += clips;
+      saturation_irq_unsure = 1'b0;
+      irq_event(IRQ_SATURATION);
+    end
+  endtask
+
+  function automatic longint saturation_sum(input longint from_edge, input longint to_edge);
+    longint total;
+    total = 0;
+    for (longint e = from_edge; e <= to_edge; e++) if (e >= 0) total += saturation_step[e % HIST];
+    return total;
+  endfunction
+
   task automatic check_other_word(input longint launch, input logic [31:0] lane0, input logic [31:0] lane1);
     longint start, n;
     int p;
@@ -1194,6 +1274,7 @@
 
     cycle++;
     launch = cycle - 1;
+    saturation_step[launch % HIST] = 2'd0;
     lane0 = tx0_data;
     lane1 = tx1_data;
     frame0 = tx0_frame;
@@ -1360,6 +1441,7 @@
               st_copy_pending[s] = 1'b0;
             end
             st_sample[s][cycle % 32] = st_act_valid[s] ? sample_words(tdata, st_act_row[s]) : 256'd0;
+            st_clip[s][cycle % 32] = st_act_valid[s] ? sample_clips(tdata, st_act_row[s]) : 8'd0;
           end
         for (int p = 0; p < 4; p++) begin
           expect_accept[(cycle + 6 + p) % 64] = cycle;
@@ -1539,9 +1621,11 @@
       ctrl_cal = value[1];
       if (stream_pending) stream_settle = cycle + 8;
     end else if (word == A_IRQ_STATUS) begin
-      for (int s = 0; s < NS; s++) st_irq[s] = st_irq[s] & ~value[6:0];
+      for (int s = 0; s < NS; s++) st_irq[s] = st_irq[s] & ~value[7:0];
+      // A clip launched while the write was under way may have set SATURATION again
+      if (value[IRQ_SATURATION] && saturation_sum(earliest, cycle - 1) > 0) saturation_irq_unsure = 1'b1;
     end else if (word == A_IRQ_ENABLE) begin
-      irq_enable = value[6:0];
+      irq_enable = value[7:0];
     end else if (word == A_COMMAND) begin
       case (value[2:0])
         CMD_REFOLD: refold_request(earliest, latest + REFOLD_START_SLACK);
@@ -1589,6 +1673,10 @@
     end else if (word == A_UNDERFLOWS) begin
       underflow_min = 0;
       underflow_max = 0;
+    end else if (word == A_SATURATIONS) begin
+      // The clear keeps the samples launched from its own edge on, somewhere in the access
+      saturation_min = saturation_sum(latest, cycle - 1);
+      saturation_max = saturation_sum(earliest, cycle - 1);
     end else if (word >= A_CORR && word < A_CORR + 16'h20) begin
       corr[(word - A_CORR) >> 2] = value;
     end
@@ -1730,22 +1818,44 @@
   endtask
 
   // Interrupt status against the model
-  logic [6:0] irq_unsure = 7'd0;
+  logic [7:0] irq_unsure = 8'd0;
+
+  function automatic logic [7:0] irq_all();
+    logic [7:0] all;
+    all = 8'hFF;
+    for (int s = 0; s < NS; s++) if (st_alive[s]) all &= st_irq[s];
+    return all;
+  endfunction
 
   task automatic check_irq_status(input string what);
-    logic [6:0] all, any;
+    logic [7:0] all, any, unsure, after;
     logic [31:0] data;
-    all = 7'h7F;
-    any = 7'h00;
+    all = 8'hFF;
+    any = 8'h00;
     for (int s = 0; s < NS; s++)
       if (st_alive[s]) begin
         all &= st_irq[s];
         any |= st_irq[s];
       end
     if (underflow_min != underflow_max) any[IRQ_UNDERFLOW] = 1'b1;
+    unsure = irq_unsure;
+    if (saturation_irq_unsure) unsure[IRQ_SATURATION] = 1'b1;
     reg_read(A_IRQ_STATUS, data);
-    if ((data[6:0] & ~(any ^ all) & ~irq_unsure) != (all & ~(any ^ all) & ~irq_unsure) || data[31:7] != 0)
-      fail($sformatf("%s: IRQ_STATUS %s, expected %02x (unsure %02x)", what, hex32(data), all, (any ^ all) | irq_unsure));
+
+    // A clip launched during the read sets SATURATION in either order
+    after = irq_all();
+    if (after[IRQ_SATURATION] != all[IRQ_SATURATION]) unsure[IRQ_SATURATION] = 1'b1;
+    if ((data[7:0] & ~(any ^ all) & ~unsure) != (all & ~(any ^ all) & ~unsure) || data[31:8] != 0)
+      fail($sformatf("%s: IRQ_STATUS %s, expected %02x (unsure %02x)", what, hex32(data), all, (any ^ all) | unsure));
+  endtask
+
+  task automatic check_saturations(input string what);
+    logic [31:0] data;
+    longint low;
+    low = saturation_min;
+    reg_read(A_SATURATIONS, data);
+    if (longint'(data) < low || longint'(data) > saturation_max || data[31:16] != 0)
+      fail($sformatf("%s: SATURATIONS %0d, expected %0d to %0d", what, data, low, saturation_max));
   endtask
 
   task automatic check_underflows(input string what);
@@ -2696,7 +2806,7 @@
       if (address == A_STATUS) reg_check(address, 32'h0000_0700, 32'hFFFF_FFBF, {"reset value ", what});
       else if (address != A_COMMAND) reg_check(address, 32'd0, 32'hFFFF_FFFF, {"reset value ", what});
     for (int n = 0; n < 16; n++) reg_check(A_STAGE + 16'(4 * n), 32'd0, 32'hFFFF_FFFF, {"STAGE reset value ", what});
-    for (logic [15:0] address = A_CAL_MASK; address <= A_RX_ERRORS; address += 4)
+    for (logic [15:0] address = A_CAL_MASK; address <= A_SATURATIONS; address += 4)
       reg_check(address, 32'd0, 32'hFFFF_FFFF, {"calibration reset value ", what});
     for (int k = 0; k < 8; k++) reg_check(A_CORR + 16'(4 * k), ONE, 32'hFFFF_FFFF, {"CORR reset value ", what});
     $display("bench: reset values checked %s", what);
@@ -2707,13 +2817,13 @@
     logic [383:0] row;
     logic [63:0] pilot;
     bit error, done;
-    logic [15:0] unmapped [10] = '{16'h028, 16'h02C, 16'h038, 16'h03C, 16'h0A8, 16'h0BC, 16'h0E0, 16'h100, 16'h1000, 16'hFFFC};
+    logic [15:0] unmapped [10] = '{16'h028, 16'h02C, 16'h038, 16'h03C, 16'h0AC, 16'h0BC, 16'h0E0, 16'h100, 16'h1000, 16'hFFFC};
     power_on();
     check_reset_values("after power-on");
     reg_check(A_ID + 16'd3, 32'h4257_0104, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
 
     // Read-write fields
-    check_rw(A_IRQ_ENABLE, 32'h7F, "IRQ_ENABLE");
+    check_rw(A_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE");
     check_rw(A_ROW, 32'hFF, "ROW");
     check_rw(A_PILOT_ADDR, 32'h1FF, "PILOT_ADDR");
     check_rw(A_PILOT_LO, 32'hFFFF_FFFF, "PILOT_LO");
@@ -2836,9 +2946,19 @@
     wait_cycles(40);
     check_irq_status("registers");
 
+    // Saturation count and its status bit after the stream
+    if (saturation_seen == 0) fail("bench: no clipped sample in the stream");
+    check_saturations_exact(saturation_min, "SATURATIONS after the stream");
+    $display("bench: %0d clipped samples seen on the lanes", saturation_seen);
+    reg_write(A_SATURATIONS, 32'h0000_0001);
+    reg_check(A_SATURATIONS, 32'd0, 32'hFFFF_FFFF, "SATURATIONS after a write");
+    reg_write(A_IRQ_STATUS, 32'h80);
+    check_irq_status("after clearing SATURATION");
+    reg_check(A_IRQ_STATUS, 32'd0, 32'h80, "IRQ_STATUS.SATURATION after a clear");
+
     // Check that a core reset restores every register
     reg_write(A_CTRL, 32'd2);
-    reg_write(A_IRQ_ENABLE, 32'h5A);
+    reg_write(A_IRQ_ENABLE, 32'hDA);
     reg_write(A_ROW, 32'hA5);
     reg_write(A_PILOT_ADDR, 32'h15A);
     reg_write(A_PILOT_LO, $urandom | 32'h1);
@@ -2858,6 +2978,487 @@
     check_reset_values("after a core reset");
   endtask
 
+  // Saturation cases of the model
+  logic [383:0] saturation_rows [5];
+  logic [335:0] saturation_cases [86];
+  logic [95:0]  saturation_records [1239];
+
+  localparam string SATURATION_CASES = "build/saturation/tests/cases";
+
+  task automatic read_saturation_cases();
+    logic [15:0] parts;
+    logic [255:0] words;
+    $readmemh({SATURATION_CASES, "/saturation_rows.hex"}, saturation_rows);
+    $readmemh({SATURATION_CASES, "/saturation.hex"}, saturation_cases);
+    $readmemh({SATURATION_CASES, "/saturation_workload.hex"}, saturation_records);
+    if ($isunknown(saturation_rows[4]) || $isunknown(saturation_cases[85]) || $isunknown(saturation_records[1238]))
+      fail($sformatf("saturation cases missing or short in %s", SATURATION_CASES));
+
+    // Check the bench's clipping and words against the model's
+    for (int i = 0; i < 86; i++) begin
+      parts = sample_clip_parts(saturation_cases[i][335:272], saturation_rows[0]);
+      words = sample_words(saturation_cases[i][335:272], saturation_rows[0]);
+      if (parts !== saturation_cases[i][271:256] || words !== saturation_cases[i][255:0])
+        fail($sformatf("saturation case %0d: bench clips %04x, model %04x", i, parts, saturation_cases[i][271:256]));
+    end
+    $display("bench: clipping agrees with the model's saturation cases");
+  endtask
+
+  function automatic logic [63:0] saturation_data(input int index);
+    return saturation_cases[index][335:272];
+  endfunction
+
+  function automatic int saturation_clipped(input int index);
+    logic [7:0] flags;
+    flags = saturation_cases[index][271:264] | saturation_cases[index][263:256];
+    return $countones(flags);
+  endfunction
+
+  // Case numbers: ten per subcarrier, then the word patterns
+  localparam int CASE_PATTERN_A = 80;
+  localparam int CASE_PATTERN_B = 81;
+  localparam int CASE_SIX = 82;
+  localparam int CASE_ALL = 83;
+  localparam int CASE_PAIR = 84;
+  localparam int CASE_SINGLE = 85;
+
+  function automatic int case_minimal_clip(input int k);
+    return 10 * k;
+  endfunction
+
+  // Samples of the script
+  task automatic send_sample(input logic [63:0] data);
+    script_data.push_back(data);
+    script_beam.push_back(8'd0);
+  endtask
+
+  task automatic wait_sent(input string what);
+    longint stop;
+    stop = cycle + 40000 + 8 * longint'(script_data.size());
+    while (script_data.size() > 0 || next_tvalid || s_axis_tvalid) begin
+      if (cycle > stop) fail($sformatf("%s: samples not accepted", what));
+      @(edge_done);
+    end
+    wait_cycles(12);
+  endtask
+
+  // Send one sample, then a strobe before the next frame so that the gap is no underflow
+  task automatic send_one(input logic [63:0] data, input string what);
+    longint count, stop;
+    count = accepted_count;
+    stop = cycle + 400;
+    send_sample(data);
+    while (accepted_count == count) begin
+      if (cycle > stop) fail($sformatf("%s: sample not accepted", what));
+      @(edge_done);
+    end
+    strobe_schedule.push_back(cycle + 2);
+    wait_cycles(12);
+  endtask
+
+  task automatic check_saturations_exact(input longint expected, input string what);
+    if (saturation_min != expected || saturation_max != expected)
+      fail($sformatf("%s: bench model holds %0d to %0d clipped samples, expected %0d", what, saturation_min, saturation_max, expected));
+    reg_check(A_SATURATIONS, 32'(expected), 32'hFFFF_FFFF, what);
+  endtask
+
+  // Write timing
+  // A write takes effect a fixed number of core edges after the first core edge that follows a fixed APB edge of its
+  // access. CTRL.STREAM_EN shows at TREADY in slot 0 only, so writes at spread phases and slots find both numbers.
+  // TREADY is taken as registered from STREAM_EN: the first slot 0 to show a write starts at the edge after the write's.
+  longint write_delay = 0;
+  int     write_apb_edges = -1;
+
+  function automatic longint apb_edge_ps(input longint n);
+    return apb_offset_ps + n * 10000;
+  endfunction
+
+  function automatic longint core_edges_by(input longint t_ps);
+    if (t_ps < core_low_ps) return 0;
+    return (t_ps - core_low_ps) / period_ps + 1;
+  endfunction
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  // Keep APB edges 60 ps or more from any core edge
+  function automatic longint next_apb_edge(input longint after_ps);
+    longint n, d;
+    bit clear;
+    n = (after_ps - apb_offset_ps) / 10000 + 1;
+    forever begin
+      d = (apb_edge_ps(n) + 1000 - core_low_ps) % period_ps;
+      clear = d >= 60 && d <= period_ps - 60;
+      for (int k = 0; k <= 4; k++) begin
+        d = (apb_edge_ps(n + k) - core_low_ps) % period_ps;
+        if (d < 60 || d > period_ps - 60) clear = 1'b0;
+      end
+      if (clear) return n;
+      n++;
+    end
+  endfunction
+
+  function automatic longint write_effect(input longint n);
+    return core_edges_by(apb_edge_ps(n + write_apb_edges)) + write_delay;
+  endfunction
+
+  task automatic write_at(input longint n, input logic [15:0] address, input logic [31:0] value);
+    if (now_ps() > apb_edge_ps(n) - 1000) fail($sformatf("bench: APB edge %0d already passed", n));
+    if (now_ps() < apb_edge_ps(n - 1) + 2000) #(real'(apb_edge_ps(n - 1) + 2000 - now_ps()) * 0.001);
+    reg_write(address, value);
+    if (apb_start_edge != core_edges_by(apb_edge_ps(n) + 1000))
+      fail($sformatf("bench: write to %04x started at core edge %0d, not at APB edge %0d", address, apb_start_edge, n));
+  endtask
+
+  task automatic calibrate_write_timing();
+    longint low [5], high [5], n, reference, found;
+    bit enable;
+    for (int k = 0; k < 5; k++) begin
+      low[k] = -1000;
+      high[k] = 1000;
+    end
+    reg_write(A_CTRL, 32'd0);
+    wait_cycles(40);
+    for (int i = 0; i < 24; i++) begin
+      enable = (i % 2 == 0);
+
+      // Spread the phase of the APB edge over the core period
+      n = next_apb_edge(now_ps() + 3000);
+      for (int t = 0; t < 40 && (apb_edge_ps(n) - core_low_ps) % period_ps * 12 / period_ps != (i * 5) % 12; t++)
+        n = next_apb_edge(apb_edge_ps(n));
+      write_at(n, A_CTRL, {31'd0, enable});
+
+      // First slot 0 whose TREADY shows the new value
+      found = -1;
+      for (longint e = apb_start_edge + 1; found < 0; e++) begin
+        wait_until(e);
+        if (e > apb_start_edge + 200) fail("bench: TREADY did not follow CTRL.STREAM_EN");
+        if (is_accept_edge(e) && hist_tready[e % HIST] == enable) found = e;
+      end
+
+      // The write took effect at one of the four edges before the one that started this slot 0
+      for (int k = 0; k < 5; k++) begin
+        reference = core_edges_by(apb_edge_ps(n + k));
+        if (found - 5 - reference > low[k]) low[k] = found - 5 - reference;
+        if (found - 2 - reference < high[k]) high[k] = found - 2 - reference;
+      end
+      wait_cycles(8);
+    end
+    for (int k = 0; k < 5; k++) begin
+      if (debug) $display("bench: debug: APB edge +%0d: write delay %0d to %0d core edges", k, low[k], high[k]);
+      if (low[k] == high[k] && write_apb_edges < 0) begin
+        write_apb_edges = k;
+        write_delay = low[k];
+      end else if (low[k] == high[k]) begin
+        fail($sformatf("bench: write timing fits both %0d and %0d APB edges", write_apb_edges, k));
+      end
+    end
+    if (write_apb_edges < 0) fail("bench: no single write delay fits the CTRL writes");
+    $display("bench: a write takes effect %0d core edges after the APB edge %0d after PSEL", write_delay, write_apb_edges);
+  endtask
+
+  // Clear the count with a stream of clipped words running, at an edge that launches 0, 1 or 2 of them
+  // Patterns A and B alternate, so the slot of the clear and the pattern of its frame choose the case.
+  task automatic saturation_clear_collisions();
+    longint n, effect, expected, frame, first;
+    int seen [3];
+    int step;
+    string what;
+    for (int i = 0; i < 3; i++) seen[i] = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      n = next_apb_edge(now_ps() + 60000);
+      while (((write_effect(n) - 8 - grid) % 4 + 4) % 4 != trial % 4) n = next_apb_edge(apb_edge_ps(n));
+      effect = write_effect(n);
+      frame = effect - 6 - trial % 4;
+      first = frame - 4 * (12 + trial / 4);
+      if (!is_accept_edge(frame) || first - 3 <= cycle) fail("bench: clear collision not placed");
+      fork
+        write_at(n, A_SATURATIONS, $urandom);
+        begin
+          wait_until(first - 3);
+          for (int j = 0; j < 24; j++) send_sample(saturation_data(j % 2 ? CASE_PATTERN_B : CASE_PATTERN_A));
+        end
+      join
+      wait_sent("clear collision");
+      expected = saturation_sum(effect, cycle - 1);
+      step = int'(saturation_step[effect % HIST]);
+      what = $sformatf("count cleared at edge %0d, which launches %0d clipped samples (%0d, %0d before it, %0d after it)",
+                       effect, step, saturation_step[(effect - 2) % HIST], saturation_step[(effect - 1) % HIST],
+                       saturation_step[(effect + 1) % HIST]);
+      if (saturation_sum(effect - 8, effect - 1) == 0 || saturation_sum(effect + 1, effect + 8) == 0)
+        fail($sformatf("bench: %s: no clipped words around the clear", what));
+      if (expected < saturation_min || expected > saturation_max)
+        fail($sformatf("bench: %s: %0d outside the access window's %0d to %0d", what, expected, saturation_min, saturation_max));
+      saturation_min = expected;
+      saturation_max = expected;
+      check_saturations_exact(expected, what);
+      $display("bench: %s: %0d", what, expected);
+      seen[step]++;
+    end
+    if (seen[0] != 4 || seen[1] != 2 || seen[2] != 2)
+      fail($sformatf("bench: clears met 0, 1 and 2 clipped samples %0d, %0d and %0d times", seen[0], seen[1], seen[2]));
+  endtask
+
+  // Clear SATURATION at the edge before, at and after the edge that launches a clipped sample
+  task automatic saturation_irq_collisions();
+    longint n, effect, target, accept_edge;
+    int p;
+    logic [31:0] data;
+    bit expected;
+    for (int trial = 0; trial < 6; trial++) begin
+      n = next_apb_edge(now_ps() + 30000);
+      effect = write_effect(n);
+      target = effect + (trial % 3) - 1;
+
+      // The sample whose only clipped word leaves at the target edge
+      accept_edge = target - 6;
+      while (!is_accept_edge(accept_edge)) accept_edge--;
+      p = int'(target - 6 - accept_edge);
+      if (accept_edge - 3 <= cycle) fail("bench: no time to place the sample before the IRQ clear");
+      fork
+        write_at(n, A_IRQ_STATUS, 32'h80);
+        begin
+          wait_until(accept_edge - 3);
+          send_sample(saturation_data(case_minimal_clip(p)));
+        end
+      join
+      wait_until(target + 4);
+      wait_sent("IRQ collision");
+      if (accept_edge_ring[accept_edge % 32] != accept_edge || saturation_step[target % HIST] != 2'd1 ||
+          saturation_sum(target - 16, target - 1) != 0 || saturation_sum(target + 1, cycle - 1) != 0)
+        fail($sformatf("bench: IRQ collision %0d: the clipped word did not leave alone at edge %0d", trial, target));
+
+      // The event wins at its own edge
+      expected = target >= effect;
+      reg_read(A_IRQ_STATUS, data);
+      if (data[IRQ_SATURATION] != expected)
+        fail($sformatf("SATURATION cleared at edge %0d with a clipped sample launched at edge %0d: read %0d, expected %0d",
+                       effect, target, data[IRQ_SATURATION], expected));
+      for (int s = 0; s < NS; s++) st_irq[s][IRQ_SATURATION] = expected;
+      saturation_irq_unsure = 1'b0;
+      $display("bench: SATURATION cleared at edge %0d, clipped sample at edge %0d: bit %0d", effect, target, expected);
+      if (!expected) begin
+        send_one(saturation_data(CASE_SINGLE), "IRQ collision");
+        reg_check(A_IRQ_STATUS, 32'h80, 32'h80, "SATURATION set by a clipped sample");
+      end
+    end
+  endtask
+
+  // Status bit, enable and interrupt pin
+  task automatic check_irq_pin(input bit expected, input string what);
+    repeat (8) @(posedge apb_clk);
+    if (apb_irq !== expected) fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, expected));
+  endtask
+
+  task automatic saturation_interrupt();
+    reg_write(A_IRQ_STATUS, 32'hFF);
+    reg_check(A_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS cleared on a quiet stream");
+    reg_write(A_IRQ_ENABLE, 32'h80);
+    check_irq_pin(1'b0, "SATURATION enabled and clear");
+    send_one(saturation_data(case_minimal_clip(0) + 1), "interrupt");
+    check_irq_status("full scale without a clip");
+    check_irq_pin(1'b0, "full scale without a clip");
+    send_one(saturation_data(case_minimal_clip(0)), "interrupt");
+    check_irq_status("SATURATION set");
+    reg_check(A_IRQ_STATUS, 32'h80, 32'hFFFF_FFFF, "IRQ_STATUS after one clipped sample");
+    check_irq_pin(1'b1, "SATURATION set and enabled");
+    reg_write(A_IRQ_ENABLE, 32'h7F);
+    check_irq_pin(1'b0, "SATURATION set, every other bit enabled");
+    reg_write(A_IRQ_ENABLE, 32'h80);
+    check_irq_pin(1'b1, "SATURATION enabled again");
+    reg_write(A_IRQ_STATUS, 32'h7F);
+    reg_check(A_IRQ_STATUS, 32'h80, 32'hFFFF_FFFF, "IRQ_STATUS after clearing the other bits");
+    check_irq_pin(1'b1, "other bits cleared");
+    reg_write(A_IRQ_STATUS, 32'h80);
+    check_irq_status("SATURATION cleared");
+    reg_check(A_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing SATURATION");
+    check_irq_pin(1'b0, "SATURATION cleared");
+    send_one(saturation_data(CASE_PATTERN_B), "interrupt");
+    check_irq_pin(1'b1, "SATURATION set again");
+    reg_write(A_IRQ_ENABLE, 32'd0);
+    check_irq_pin(1'b0, "SATURATION set, nothing enabled");
+    $display("bench: SATURATION status, enable and apb_irq checked");
+  endtask
+
+  task automatic test_saturation();
+    longint total, expected, stop;
+    logic [31:0] data;
+    bit error;
+    int clipped_pilots;
+    longint pi, pq, ci, cq;
+    read_saturation_cases();
+    power_on();
+    write_row(0, saturation_rows[0]);
+    write_row(1, saturation_rows[0]);
+
+    // Samples accepted before any folded table is live give zero words
+    stream_mode = 2;
+    reg_write(A_CTRL, 32'd1);
+    for (int j = 0; j < 16; j++) send_sample(saturation_data(CASE_ALL));
+    wait_sent("before the first refold");
+    check_saturations_exact(0, "SATURATIONS after samples with no live table");
+    check_irq_status("no live table");
+    reg_write(A_CTRL, 32'd0);
+    refold_now("first refold");
+    reg_write(A_CTRL, 32'd1);
+
+    // Each case alone: clipped I, Q or both on every subcarrier, and full scale without a clip
+    total = 0;
+    for (int i = 0; i < 86; i++) begin
+      send_one(saturation_data(i), "saturation case");
+      total += saturation_clipped(i);
+      check_saturations_exact(total, $sformatf("SATURATIONS after saturation case %0d", i));
+    end
+    check_irq_status("saturation cases");
+    $display("bench: %0d saturation cases, %0d clipped samples counted", 86, total);
+
+    // A frame with no sample holds the last clipped data on TDATA with TVALID low
+    wait_cycles(400);
+    check_saturations_exact(total, "SATURATIONS after idle frames");
+    reg_write(A_SATURATIONS, 32'hFFFF_FFFF);
+    check_saturations_exact(0, "SATURATIONS after a write of ones");
+
+    saturation_interrupt();
+
+    // Write timing, then clears that meet clipped words
+    stream_mode = 0;
+    calibrate_write_timing();
+    stream_mode = 2;
+    reg_write(A_CTRL, 32'd1);
+    saturation_clear_collisions();
+    saturation_irq_collisions();
+
+    // Count up to 0xFFFE, then two clips at one edge, then more
+    reg_write(A_SATURATIONS, 32'd0);
+    for (int j = 0; j < 8191; j++) send_sample(saturation_data(CASE_ALL));
+    send_sample(saturation_data(CASE_SIX));
+    wait_sent("count to 0xFFFE");
+    check_saturations_exact(65534, "SATURATIONS near the limit");
+    send_one(saturation_data(CASE_PAIR), "limit");
+    check_saturations_exact(65535, "SATURATIONS from 0xFFFE with two clips at one edge");
+    send_one(saturation_data(CASE_ALL), "limit");
+    check_saturations_exact(65535, "SATURATIONS at the limit after eight clips");
+    send_one(saturation_data(CASE_SINGLE), "limit");
+    check_saturations_exact(65535, "SATURATIONS at the limit after one clip");
+    reg_write(A_SATURATIONS, 32'h0001_0000);
+    check_saturations_exact(0, "SATURATIONS cleared from the limit");
+    send_one(saturation_data(CASE_PAIR), "after the limit");
+    check_saturations_exact(2, "SATURATIONS after the limit was cleared");
+    $display("bench: count saturates at 0xFFFF");
+
+    // Core reset in mid-count: the count clears, lanes in reset and before the refold carry no count
+    for (int j = 0; j < 400; j++) send_sample(saturation_data(j % 2 ? CASE_PAIR : CASE_ALL));
+    wait_cycles(600);
+    if (saturation_min < 100) fail("bench: too few clipped samples before the core reset");
+    core_rst_n = 1'b0;
+    #(CORE_RESET_NS);
+    core_rst_n = 1'b1;
+    model_core_reset_pending();
+    script_data.delete();
+    script_beam.delete();
+    apb_read_retry(A_SATURATIONS, data, error);
+    if (data != 0) fail($sformatf("SATURATIONS %s after a core reset in mid-count", hex32(data)));
+    check_irq_status("after a core reset in mid-count");
+    reg_write(A_CTRL, 32'd1);
+    for (int j = 0; j < 40; j++) send_sample(saturation_data(CASE_ALL));
+    wait_sent("after the core reset");
+    check_saturations_exact(0, "SATURATIONS after a core reset, before the refold");
+    reg_write(A_CTRL, 32'd0);
+    refold_now("refold after the core reset");
+    reg_write(A_CTRL, 32'd1);
+    send_one(saturation_data(CASE_ALL), "after the core reset");
+    check_saturations_exact(8, "SATURATIONS after the refold");
+    $display("bench: core reset clears the count");
+
+    // Pilot words do not count, even where the pilot product clips
+    fill_pilot(32);
+    setup_calibration(8'h04);
+    reg_write(A_CORR + 16'd8, pack16(32767, 32767));
+    clipped_pilots = 0;
+    ci = 32767;
+    cq = 32767;
+    for (int n = 0; n < 128; n++) begin
+      pi = hi_part(chirp_sample[n], 8);
+      pq = lo_part(chirp_sample[n], 8);
+      if (pi * ci - pq * cq + 32 >= 32768 * 64 || pi * ci - pq * cq + 32 < -32768 * 64 ||
+          pi * cq + pq * ci + 32 >= 32768 * 64 || pi * cq + pq * ci + 32 < -32768 * 64) clipped_pilots++;
+    end
+    if (clipped_pilots == 0) fail("bench: no pilot word of the burst clips");
+    reg_write(A_CTRL, 32'd3);
+    for (int j = 0; j < 60; j++) send_sample(saturation_data(CASE_ALL));
+    wait_cycles(100);
+    guard_rise_at = cycle + 20;
+    guard_fall_at = cycle + 20 + 360;
+    stop = cycle + 400;
+    while (cal_state < 2) begin
+      if (cycle > stop) fail("bench: no pilot after the guard");
+      @(edge_done);
+    end
+    wait_until(guard_fall_at + 4);
+    wait_burst_idle(200, "pilot burst");
+    if (bursts_aborted != 1) fail("bench: the short guard did not abort the burst");
+    wait_sent("after the burst");
+    expected = saturation_min;
+    check_saturations_exact(expected, "SATURATIONS after a burst with clipped pilot words");
+    $display("bench: burst on subcarrier 2 with %0d of its first 128 pilot words clipped; %0d data samples counted",
+             clipped_pilots, expected);
+    reg_write(A_CTRL, 32'd1);
+    wait_cycles(40);
+    check_irq_status("saturation");
+  endtask
+
+  // Model's workload: segments of samples under one beam, a strobe after each, and the count at each stop
+  task automatic test_saturation_workload();
+    logic [95:0] record;
+    logic [31:0] data;
+    longint count_target, checkpoints, samples;
+    read_saturation_cases();
+    power_on();
+    for (int b = 0; b < 4; b++) write_row(b, saturation_rows[1 + b]);
+    checkpoints = 0;
+    samples = 0;
+    for (int i = 0; i < 1239; i++) begin
+      record = saturation_records[i];
+      case (record[95:88])
+        8'd4: reg_write(A_CORR + 16'(4 * record[87:80]), record[31:0]);
+        8'd1: begin
+          if (checkpoints == 0 && samples == 0) begin
+            refold_now("workload refold");
+            stream_mode = 2;
+            reg_write(A_CTRL, 32'd1);
+          end
+          script_data.push_back(record[63:0]);
+          script_beam.push_back(record[87:80]);
+          samples++;
+        end
+        8'd2: begin
+          count_target = accepted_count + script_data.size() + (next_tvalid ? 1 : 0);
+          while (accepted_count < count_target) @(edge_done);
+          strobe_schedule.push_back(cycle + 2);
+          wait_cycles(3);
+        end
+        8'd3: begin
+          wait_sent("workload");
+          check_saturations_exact(longint'(record[79:64]), $sformatf("SATURATIONS at workload stop %0d", checkpoints));
+          reg_read(A_IRQ_STATUS, data);
+          if (data[IRQ_SATURATION] != (record[79:64] != 0))
+            fail($sformatf("workload stop %0d: SATURATION %0d after %0d clipped samples", checkpoints, data[IRQ_SATURATION], record[79:64]));
+          reg_write(A_IRQ_STATUS, 32'h80);
+          reg_write(A_SATURATIONS, $urandom);
+          check_saturations_exact(0, "SATURATIONS after a clear");
+          $display("bench: workload stop %0d: %0d clipped samples", checkpoints, record[79:64]);
+          checkpoints++;
+        end
+        default: fail($sformatf("bench: workload record %0d of kind %0d", i, record[95:88]));
+      endcase
+    end
+    if (checkpoints != 12) fail("bench: workload has fewer stops than generated");
+    check_underflows("saturation workload");
+    check_irq_status("saturation workload");
+    $display("bench: workload of %0d samples, %0d clipped samples counted", samples, saturation_seen);
+  endtask
+
   // Main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2880,6 +3481,7 @@
       hist_lane0[i] = 32'd0;
       hist_lane1[i] = 32'd0;
       hist_tready[i] = 1'b0;
+      saturation_step[i] = 2'd0;
     end
     for (int r = 0; r < 256; r++) codebook_known[r] = 1'b0;
     for (int w = 0; w < 512; w++) pilot_known[w] = 1'b0;
@@ -2895,7 +3497,7 @@
       st_swaps[s] = 0;
       st_last_swap[s] = 0;
       st_last_swap_max[s] = 0;
-      st_irq[s] = 7'd0;
+      st_irq[s] = 8'd0;
       for (int b = 0; b < 2; b++) for (int r = 0; r < 256; r++) st_known[s][b][r] = 1'b0;
     end
     for (int n = 0; n < 16; n++) stage[n] = 24'd0;
@@ -2917,6 +3519,8 @@
       "apb_reset": begin watchdog_us = 600; end
       "core_reset": begin watchdog_us = 300; end
       "registers": begin watchdog_us = 120; end
+      "saturation": begin watchdog_us = 200; end
+      "saturation_workload": begin watchdog_us = 100; end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     fork
@@ -2936,6 +3540,8 @@
       "apb_reset": test_apb_reset();
       "core_reset": test_core_reset();
       "registers": test_registers();
+      "saturation": test_saturation();
+      "saturation_workload": test_saturation_workload();
       default: ;
     endcase
 
