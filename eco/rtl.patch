--- a/rtl/tsd.sv
+++ b/rtl/tsd.sv
@@ -74,6 +74,7 @@
   logic         enable;
   logic         stop_new;
   logic         scale_bank;
+  logic [15:0]  size_bias;
   logic [1:0]   bank_held;
   logic [1:0]   record_bank_held;
   logic [1:0]   port_bank_held;
@@ -656,6 +657,7 @@
     .qp        (decide_qp),
     .lambda    (decide_lambda),
     .allow_8x8 (decide_allow_8x8),
+    .size_bias (size_bias),
     .tag       (decide_tag),
     .d0        (decide_d0),
     .d4        (decide_d4),
@@ -806,6 +808,7 @@
     .enable              (enable),
     .stop_new            (stop_new),
     .scale_bank          (scale_bank),
+    .size_bias           (size_bias),
     .idle                (idle),
     .gen4                (gen4),
     .gen8                (gen8),
--- a/rtl/tsd_decide.sv
+++ b/rtl/tsd_decide.sv
@@ -7,6 +7,7 @@
   input  logic [5:0]  qp,
   input  logic [15:0] lambda,
   input  logic        allow_8x8,
+  input  logic [15:0] size_bias,      // two's complement, added to the 8x8 total
   input  logic [7:0]  tag,
   input  logic [87:0] d0,
   input  logic [87:0] d4,
@@ -213,9 +214,13 @@
   end
 
   // RESULT
-  logic choose_8x8;
+  // The bias is read from the register unit in the cycle of the choice. The sum keeps its sign and
+  // cannot wrap, so a biased total below zero chooses 8x8 whenever it is allowed.
+  logic signed [30:0] biased_total8;
+  logic               choose_8x8;
 
-  assign choose_8x8 = allow_8x8 && total8 < total4;
+  assign biased_total8 = $signed({2'b00, total8}) + $signed({{15{size_bias[15]}}, size_bias});
+  assign choose_8x8    = allow_8x8 && biased_total8 < $signed({2'b00, total4});
 
   always_ff @(posedge clk) begin
     if (finish) begin
--- a/rtl/tsd_regs.sv
+++ b/rtl/tsd_regs.sv
@@ -17,6 +17,7 @@
   output logic         enable,
   output logic         stop_new,
   output logic         scale_bank,
+  output logic [15:0]  size_bias,
   input  logic         idle,
   input  logic [7:0]   gen4,
   input  logic [7:0]   gen8,
@@ -97,6 +98,7 @@
   logic is_status;
   logic is_scale_bank;
   logic is_id;
+  logic is_size_bias;
   logic is_fwd_stage;
   logic is_inv_stage;
   logic is_commit;
@@ -106,6 +108,7 @@
   assign is_status     = held_word == 10'h001;
   assign is_scale_bank = held_word == 10'h002;
   assign is_id         = held_word == 10'h003;
+  assign is_size_bias  = held_word == 10'h004;
   assign is_fwd_stage  = held_word[9:3] == 7'h08;
   assign is_inv_stage  = held_word[9:3] == 7'h09;
   assign is_commit     = held_word == 10'h050;
@@ -152,6 +155,7 @@
     if (cfg_rst) begin
       enable     <= 1'b0;
       scale_bank <= 1'b0;
+      size_bias  <= '0;
     end else if (start_access && held_write) begin
       if (is_control) begin
         enable <= held_data[0];
@@ -159,6 +163,9 @@
       if (is_scale_bank) begin
         scale_bank <= held_data[0];
       end
+      if (is_size_bias) begin
+        size_bias <= held_data[15:0];
+      end
     end
   end
 
@@ -226,6 +233,9 @@
     if (is_id) begin
       read_value = {24'h545344, 4'd0, lanes};
     end
+    if (is_size_bias) begin
+      read_value = {16'd0, size_bias};
+    end
     if (is_fwd_stage) begin
       read_value = fwd_stage[held_word[2:0]];
     end
