diff -ruN a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -37,6 +37,7 @@
   output logic                  clear_held,
   output logic [1:0]            vector,
   output logic [1:0]            batch,
+  output logic                  pause,
   output logic [6:0]            cols,
   output logic [LANES*16-1:0]   row_scales,
   output logic [63:0]           vector_scales
@@ -70,7 +71,7 @@
   logic [31:0] ctrl_value;
   logic [31:0] cols_value;
 
-  assign ctrl_value = {26'b0, batch, vector, 1'b0, start_pending};
+  assign ctrl_value = {23'b0, pause, 2'b0, batch, vector, 1'b0, start_pending};
   assign cols_value = {25'b0, cols};
 
   // Read decode
@@ -207,6 +208,7 @@
       start_pending <= 1'b0;
       vector <= 2'd0;
       batch <= 2'd0;
+      pause <= 1'b0;
       cols <= 7'd64;
     end else begin
       if (start_ack)
@@ -215,6 +217,8 @@
       if (write_take && write_ctrl && !start_refusal) begin
         vector <= ctrl_fields[1:0];
         batch <= ctrl_fields[3:2];
+        if (s_axi_wstrb[1])
+          pause <= s_axi_wdata[8];
         if (start_request)
           start_pending <= 1'b1;
       end
diff -ruN a/rtl/gemv_datapath.sv b/rtl/gemv_datapath.sv
--- a/rtl/gemv_datapath.sv
+++ b/rtl/gemv_datapath.sv
@@ -22,7 +22,9 @@
   output logic [1:0]          pass_vector,
   output logic [LANES*21-1:0] holding_sum,
   output logic [LANES*21-1:0] holding_carry,
-  input  logic                holding_release
+  input  logic                holding_release,
+  input  logic                pause,
+  output logic                halted
 );
 
   // Fetch
@@ -63,6 +65,8 @@
     .word_last       (word_last),
     .word_data       (act_data),
     .holding_release (holding_release),
+    .pause           (pause),
+    .halted          (halted),
     .retire_count    (retire_count),
     .read_valid      (read_valid),
     .read_bank       (read_bank),
diff -ruN a/rtl/gemv_engine.sv b/rtl/gemv_engine.sv
--- a/rtl/gemv_engine.sv
+++ b/rtl/gemv_engine.sv
@@ -95,6 +95,8 @@
   logic                 clear_held;
   logic [1:0]           vector;
   logic [1:0]           batch;
+  logic                 pause;
+  logic                 halted;
   logic [6:0]           cols;
   logic [LANES*16-1:0]  row_scales;
   logic [63:0]          vector_scales;
@@ -128,6 +130,7 @@
     .clear_held    (clear_held),
     .vector        (vector),
     .batch         (batch),
+    .pause         (pause),
     .cols          (cols),
     .row_scales    (row_scales),
     .vector_scales (vector_scales)
@@ -165,6 +168,7 @@
     .vector_scales     (vector_scales),
     .start_ack         (start_ack),
     .status            (status),
+    .halted            (halted),
     .weight_idle       (weight_idle),
     .act_idle          (act_idle),
     .tile_clear        (tile_clear),
@@ -277,7 +281,9 @@
     .pass_vector     (pass_vector),
     .holding_sum     (holding_sum),
     .holding_carry   (holding_carry),
-    .holding_release (holding_release)
+    .holding_release (holding_release),
+    .pause           (pause),
+    .halted          (halted)
   );
 
   // Scaler and results
diff -ruN a/rtl/job_control.sv b/rtl/job_control.sv
--- a/rtl/job_control.sv
+++ b/rtl/job_control.sv
@@ -21,6 +21,7 @@
   input  logic [63:0]           vector_scales,
   output logic                  start_ack,
   output logic [12:0]           status,
+  input  logic                  halted,
   input  logic                  weight_idle,
   input  logic                  act_idle,
   input  logic                  tile_clear,
@@ -156,7 +157,7 @@
   assign status = {
     result_held | held_set,
     errors | error_set,
-    1'b0,
+    halted,
     vector_loaded,
     1'b0,
     tile_loaded,
diff -ruN a/rtl/revision_id.sv b/rtl/revision_id.sv
--- a/rtl/revision_id.sv
+++ b/rtl/revision_id.sv
@@ -3,15 +3,15 @@
 // change flips the bit by moving one connection (specification, section Spare
 // cells and revisions). The cells are instantiated here so that synthesis
 // cannot fold the constant, and the flow marks them dont_touch and places
-// each bit's ties beside its gate. Bit 0's gate takes its tie-high and
-// the others their tie-low, so this revision reads 0x01.
+// each bit's ties beside its gate. Bit 4's gate takes its tie-high and
+// the others their tie-low, so this revision reads 0x10.
 module revision_id (
   input  logic       read_info,
   output logic [7:0] revision
 );
 
   for (genvar b = 0; b < 8; b++) begin : revision_bit
-    localparam bit TiedHigh = b == 0;
+    localparam bit TiedHigh = b == 4;
 
     /* verilator lint_off UNUSEDSIGNAL */
     logic high;
diff -ruN a/rtl/skip_selector.sv b/rtl/skip_selector.sv
--- a/rtl/skip_selector.sv
+++ b/rtl/skip_selector.sv
@@ -5,6 +5,8 @@
 // last, word index, pending bits) shift through the queue and take part in the
 // one-cycle choice. The word data stays in five slots written in arrival order,
 // and the issued groups are read out of them in the cycle after the choice.
+// While paused, the selector finishes the 64-column block that it has started
+// and then stops at the block's end, before any later group or end token.
 module skip_selector (
   input  logic             clk,
   input  logic             rst,
@@ -13,6 +15,8 @@
   input  logic             word_last,
   input  logic [255:0]     word_data,
   input  logic             holding_release,
+  input  logic             pause,
+  output logic             halted,
   output logic [1:0]       retire_count,
   output logic [1:0]       read_valid,
   output logic [1:0][2:0]  read_bank,
@@ -36,13 +40,25 @@
 
   logic             reserved;
 
+  // Pause. A block is open from its first issued group until its odd word
+  // retires. While paused, only words of the open block stay in the window,
+  // and with no block open the window is empty.
+  logic       pause_seen;
+  logic       block_open;
+  logic [2:0] stall;
+
+  assign stall[0] = pause_seen & ~block_open;
+  assign stall[1] = pause_seen & (~block_open | entry_index[0][0]);
+  assign stall[2] = pause_seen;
+  assign halted = pause_seen & ~block_open;
+
   // Window words of the current pass
   logic [2:0]  in_pass;
   logic [11:0] eligible;
 
-  assign in_pass[0] = entry_valid[0];
-  assign in_pass[1] = entry_valid[1] & ~entry_last[0];
-  assign in_pass[2] = entry_valid[2] & ~entry_last[0] & ~entry_last[1];
+  assign in_pass[0] = entry_valid[0] & ~stall[0];
+  assign in_pass[1] = entry_valid[1] & ~entry_last[0] & ~stall[1];
+  assign in_pass[2] = entry_valid[2] & ~entry_last[0] & ~entry_last[1] & ~stall[2];
 
   always_comb begin
     for (int k = 0; k < 3; k++) begin
@@ -222,6 +238,27 @@
     end
   end
 
+  // Open block. It stays open if a group issues after the last odd word that
+  // retires in this cycle, or if nothing issues and no odd word retires.
+  logic [2:0] word_picked;
+  logic [2:0] word_closes;
+  logic       picked_after_close;
+
+  assign word_picked = {|picked[11:8], |picked[7:4], |picked[3:0]};
+  assign word_closes = retire & {entry_index[2][0], entry_index[1][0], entry_index[0][0]};
+
+  assign picked_after_close = (word_picked[2] & ~word_closes[2]) | (word_picked[1] & ~word_closes[1] & ~word_closes[2]) | (word_picked[0] & ~(|word_closes));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pause_seen <= 1'b0;
+      block_open <= 1'b0;
+    end else begin
+      pause_seen <= pause;
+      block_open <= ~token & (picked_after_close | (block_open & ~(|word_picked) & ~(|word_closes)));
+    end
+  end
+
   // Holding reservation
   always_ff @(posedge clk) begin
     if (rst) begin
