diff -ruN a/rtl/bwf.v b/rtl/bwf.v
--- a/rtl/bwf.v
+++ b/rtl/bwf.v
@@ -146,6 +146,9 @@
   wire         live_valid;
   wire         swap_done;
   wire [31:0]  lane0_word;
+  wire         lane0_clip;
+  wire         lane1_clip;
+  wire [1:0]   saturations;
   wire [31:0]  lane1_word;
   wire         datapath_busy;
   wire         select_frame_start;
@@ -204,7 +207,9 @@
     .sample_data(sample_data),
     .weights(weights),
     .lane0_word(lane0_word),
-    .lane1_word(lane1_word)
+    .lane1_word(lane1_word),
+    .lane0_clip(lane0_clip),
+    .lane1_clip(lane1_clip)
   );
 
   // Output select and TX lanes
@@ -217,6 +222,8 @@
     .sample_valid(sample_valid),
     .lane0_word(lane0_word),
     .lane1_word(lane1_word),
+    .lane0_clip(lane0_clip),
+    .lane1_clip(lane1_clip),
     .pilot_on(pilot_on),
     .pilot_lane0(pilot_lane0),
     .pilot_lane1(pilot_lane1),
@@ -228,7 +235,8 @@
     .tx_fclk0(tx_fclk0),
     .tx_fclk1(tx_fclk1),
     .datapath_busy(datapath_busy),
-    .select_frame_start(select_frame_start)
+    .select_frame_start(select_frame_start),
+    .saturations(saturations)
   );
 
   // Codebook and refold
@@ -393,7 +401,8 @@
     .cal_abort(cal_abort),
     .cal_floor_event(cal_floor_event),
     .underflow(underflow),
-    .rx_error(rx_error)
+    .rx_error(rx_error),
+    .saturations(saturations)
   );
 
 endmodule
diff -ruN a/rtl/bwf_apb.v b/rtl/bwf_apb.v
--- a/rtl/bwf_apb.v
+++ b/rtl/bwf_apb.v
@@ -73,7 +73,8 @@
   input  wire         cal_abort,
   input  wire         cal_floor_event,
   input  wire         underflow,
-  input  wire         rx_error
+  input  wire         rx_error,
+  input  wire [1:0]   saturations
 );
 
   localparam [2:0] APB_SETTLE   = 3'd0;
@@ -212,7 +213,7 @@
   reg        access_write;
   reg        access_fault;
   reg        access_performs;
-  reg [17:0] access_select;
+  reg [18:0] access_select;
   reg [5:0]  access_index;
   reg [31:0] access_data;
 
@@ -239,7 +240,7 @@
   // Decode the address
   wire [5:0] index = request_address[7:2];
   wire       page_zero = request_address[15:8] == 8'd0;
-  wire       mapped = page_zero & ((index <= 6'd9) | ((index >= 6'd16) & (index <= 6'd41)) | ((index >= 6'd48) & (index <= 6'd55)));
+  wire       mapped = page_zero & ((index <= 6'd9) | ((index >= 6'd16) & (index <= 6'd42)) | ((index >= 6'd48) & (index <= 6'd55)));
 
   // The access is decoded from the held request, and the decode is captured with the access, so
   // that the strobes of the execute cycle come from registers and not from a decode of the captured
@@ -268,8 +269,10 @@
   localparam SELECT_RX_ERRORS  = 15;
   localparam SELECT_CORRECTION = 16;
   localparam SELECT_COMMAND    = 17;
+  localparam SELECT_SATURATIONS = 18;
 
-  wire [17:0] request_select = {18{request_performs}} & {
+  wire [18:0] request_select = {19{request_performs}} & {
+    index == 6'd42,
     index == 6'd5,
     index[5:3] == 3'b110,
     index == 6'd41,
@@ -294,7 +297,7 @@
   wire [2:0] command_code = access_data[2:0];
   wire command_waits = command_code >= 3'd2;
   wire write_strobe = execute & access_performs;
-  wire [17:0] write_select = {18{execute}} & access_select;
+  wire [18:0] write_select = {19{execute}} & access_select;
 
   // Run the core access state machine
   always @(posedge core_clk) begin
@@ -366,7 +369,7 @@
   // Configuration registers
   wire config_clock;
   reg  [1:0]  control;
-  reg  [6:0]  irq_enable;
+  reg  [7:0]  irq_enable;
   reg  [7:0]  row_register;
   reg  [8:0]  pilot_register;
   reg  [7:0]  mask_register;
@@ -385,7 +388,7 @@
   always @(posedge config_clock) begin
     if (core_reset) begin
       control <= 2'd0;
-      irq_enable <= 7'd0;
+      irq_enable <= 8'd0;
       row_register <= 8'd0;
       pilot_register <= 9'd0;
       mask_register <= 8'd0;
@@ -398,7 +401,7 @@
         control <= access_data[1:0];
       end
       if (access_select[SELECT_IRQ_ENABLE]) begin
-        irq_enable <= access_data[6:0];
+        irq_enable <= access_data[7:0];
       end
       if (access_select[SELECT_ROW]) begin
         row_register <= access_data[7:0];
@@ -454,13 +457,14 @@
   assign correction_index = access_index[2:0];
 
   // Interrupt status, set by events and cleared by writing one
-  reg  [6:0] irq_status;
-  wire [6:0] irq_events = {rx_error, underflow, cal_floor_event, cal_abort, cal_update, swap_done, refold_done};
-  wire [6:0] irq_clear = write_select[SELECT_IRQ_STATUS] ? access_data[6:0] : 7'd0;
+  reg  [7:0] irq_status;
+  wire       saturation = |saturations;
+  wire [7:0] irq_events = {saturation, rx_error, underflow, cal_floor_event, cal_abort, cal_update, swap_done, refold_done};
+  wire [7:0] irq_clear = write_select[SELECT_IRQ_STATUS] ? access_data[7:0] : 8'd0;
 
   always @(posedge core_clk) begin
     if (core_reset) begin
-      irq_status <= 7'd0;
+      irq_status <= 8'd0;
       irq_level <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
@@ -501,6 +505,23 @@
     end
   end
 
+  // Clipped TX samples, up to two a cycle, saturating at 0xFFFF, cleared by any write
+  // A write that clears the count keeps the samples of its own cycle.
+  reg  [15:0] saturation_count;
+  wire [1:0]  saturation_step = {1'b0, saturations[0]} + {1'b0, saturations[1]};
+  wire [16:0] saturation_sum = {1'b0, saturation_count} + {15'd0, saturation_step};
+  wire        saturation_clear = write_select[SELECT_SATURATIONS];
+
+  always @(posedge core_clk) begin
+    if (core_reset) begin
+      saturation_count <= 16'd0;
+    end else if (saturation_clear) begin
+      saturation_count <= {14'd0, saturation_step};
+    end else begin
+      saturation_count <= saturation_sum[16] ? 16'hffff : saturation_sum[15:0];
+    end
+  end
+
   // Select the read data
   wire [31:0] status_word = {8'd0, calibrated, 5'd0, cal_next, 1'b0, rx_running, cal_busy, refold_queued, swap_pending, refold_busy, live_valid, live_bank};
   wire [31:0] correction_word = corrections[32 * access_index[2:0] +: 32];
@@ -511,8 +532,8 @@
       6'd0: register_word = {24'h425701, COLUMNS[7:0]};
       6'd1: register_word = {30'd0, control};
       6'd2: register_word = status_word;
-      6'd3: register_word = {25'd0, irq_status};
-      6'd4: register_word = {25'd0, irq_enable};
+      6'd3: register_word = {24'd0, irq_status};
+      6'd4: register_word = {24'd0, irq_enable};
       6'd6: register_word = {24'd0, row_register};
       6'd7: register_word = {23'd0, pilot_register};
       6'd8: register_word = pilot_stage[31:0];
@@ -527,6 +548,7 @@
       6'd39: register_word = {16'd0, abort_count};
       6'd40: register_word = {16'd0, underflow_count};
       6'd41: register_word = {16'd0, rx_error_count};
+      6'd42: register_word = {16'd0, saturation_count};
       default: begin
         if (access_index[5:4] == 2'b01) begin
           register_word = {8'd0, stage_read_data};
diff -ruN a/rtl/bwf_matrix.v b/rtl/bwf_matrix.v
--- a/rtl/bwf_matrix.v
+++ b/rtl/bwf_matrix.v
@@ -11,7 +11,9 @@
   input  wire [63:0]  sample_data,
   input  wire [383:0] weights,
   output wire [31:0]  lane0_word,
-  output wire [31:0]  lane1_word
+  output wire [31:0]  lane1_word,
+  output wire         lane0_clip,
+  output wire         lane1_clip
 );
 
   // Layer constants of the Baugh-Wooley rows of two columns, with the rounding term
@@ -102,6 +104,23 @@
   endfunction
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Tell whether the layer sum is clipped: the same test as in layer_sum, taken apart so that the
+  // flag can be registered beside the word without adding to the word's own path
+  /* verilator lint_off UNUSEDSIGNAL */
+  function layer_clips;
+    input [59:0] vectors;
+    reg   [26:0] low;
+    reg   [3:0]  high0;
+    reg   [3:0]  high1;
+    begin
+      low = {1'b0, vectors[55:30]} + {1'b0, vectors[25:0]};
+      high0 = vectors[59:56] + vectors[29:26];
+      high1 = vectors[59:56] + vectors[29:26] + 4'd1;
+      layer_clips = low[26] ? ((high1 != 4'b0000) && (high1 != 4'b1111)) : ((high0 != 4'b0000) && (high0 != 4'b1111));
+    end
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
   // Stop the datapath clock once the stream is off and drained
   wire matrix_clk;
 
@@ -337,15 +356,21 @@
       wire [31:0] pair_word = {layer_sum(pair_i_q), layer_sum(pair_q_q)};
       wire [31:0] single_word = {layer_sum(single_i_q), layer_sum(single_q_q)};
 
-      // Keep each subcarrier until its word is selected
+      wire pair_clip = layer_clips(pair_i_q) | layer_clips(pair_q_q);
+      wire single_clip = layer_clips(single_i_q) | layer_clips(single_q_q);
+
+      // Keep each subcarrier until its word is selected, with its clip flag
       reg [31:0] result_q [0:7];
+      reg [7:0]  result_clip_q;
 
       for (c = 0; c < 8; c = c + 1) begin : results
         always @(posedge matrix_clk) begin
           if (pair_write_q[c]) begin
             result_q[c] <= pair_word;
+            result_clip_q[c] <= pair_clip;
           end else if (single_write_q[c]) begin
             result_q[c] <= single_word;
+            result_clip_q[c] <= single_clip;
           end
         end
       end
@@ -365,6 +390,8 @@
 
       assign lane0_word = lane0;
       assign lane1_word = lane1;
+      assign lane0_clip = |(result_clip_q[3:0] & lane0_select_q);
+      assign lane1_clip = |(result_clip_q[7:4] & lane1_select_q);
 
     end else begin : four
 
@@ -449,8 +476,19 @@
         lane1_q <= {layer_sum(lane1_i_q), layer_sum(lane1_q_q)};
       end
 
+      // Flag each word whose I or Q part was clipped, in a register of its own beside the word
+      reg lane0_clip_q;
+      reg lane1_clip_q;
+
+      always @(posedge matrix_clk) begin
+        lane0_clip_q <= layer_clips(lane0_i_q) | layer_clips(lane0_q_q);
+        lane1_clip_q <= layer_clips(lane1_i_q) | layer_clips(lane1_q_q);
+      end
+
       assign lane0_word = lane0_q;
       assign lane1_word = lane1_q;
+      assign lane0_clip = lane0_clip_q;
+      assign lane1_clip = lane1_clip_q;
 
     end
   endgenerate
diff -ruN a/rtl/bwf_tx.v b/rtl/bwf_tx.v
--- a/rtl/bwf_tx.v
+++ b/rtl/bwf_tx.v
@@ -8,6 +8,8 @@
   input  wire        sample_valid,
   input  wire [31:0] lane0_word,
   input  wire [31:0] lane1_word,
+  input  wire        lane0_clip,
+  input  wire        lane1_clip,
   input  wire        pilot_on,
   input  wire [31:0] pilot_lane0,
   input  wire [31:0] pilot_lane1,
@@ -19,7 +21,8 @@
   output wire        tx_fclk0,
   output wire        tx_fclk1,
   output wire        datapath_busy,
-  output wire        select_frame_start
+  output wire        select_frame_start,
+  output wire [1:0]  saturations
 );
 
   localparam DEPTH = (COLUMNS == 3) ? 9 : 7;
@@ -65,6 +68,20 @@
     end
   end
 
+  // Flag the data words that the select takes and whose sample was clipped
+  // Zero words, pilot words and words during a reset carry no flag.
+  reg [1:0] clip_q;
+
+  always @(posedge clk) begin
+    if (reset || pilot_on) begin
+      clip_q <= 2'b00;
+    end else begin
+      clip_q <= {lane1_clip & word_valid, lane0_clip & word_valid};
+    end
+  end
+
+  assign saturations = clip_q;
+
   // Launch the lanes
   // Each group keeps its own frame register, beside its lanes
   reg [31:0] tx0_data_q;
