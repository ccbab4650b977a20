--- a/design.json
+++ b/design.json
@@ -71,6 +71,7 @@
       "+test=register_reset +case=random +seed=7 +reg_phase_ns=2.6",
       "+test=extremes +case=extremes +seed=8",
       "+test=thresholds +case=thresholds +seed=9",
+      "+test=bias +case=thresholds +seed=11",
       "+test=test_mode +case=random +seed=10"
     ]
   },
--- a/tb/tsd_tb.sv
+++ b/tb/tsd_tb.sv
@@ -9,6 +9,7 @@
   localparam int MAX_IMAGES = 4;
   localparam int MAX_SERIAL = 512;
   localparam int MAX_JOBS = 512;
+  localparam int MAX_BIASES = 5;
   localparam int LEV_RECORD = 66;
   localparam int REC_RECORD = 32;
   localparam int MAX_FAILURES = 16;
@@ -18,6 +19,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_SCALE_BANK = 12'h008;
   localparam logic [11:0] ADDR_ID = 12'h00c;
+  localparam logic [11:0] ADDR_TSIZE_BIAS = 12'h010;
   localparam logic [11:0] ADDR_FWD_STAGE = 12'h100;
   localparam logic [11:0] ADDR_SCALE_COMMIT = 12'h140;
   localparam logic [11:0] ADDR_SNAP4 = 12'h400;
@@ -106,6 +108,7 @@
 
   string test_name = "workload";
   string case_name = "";
+  string case_root = "tests/cases";        // folder of the case sets, from the project's root
   int    seed = 1;
   int    lanes = 0;               // 0 takes any of 2, 4 and 8 from ID
   real   clk_period_ns = 0.943;
@@ -164,23 +167,27 @@
 
   // VECTORS
 
-  logic [31:0]  meta_vec [0:3];
+  logic [31:0]  meta_vec [0:4];
+  logic [31:0]  bias_vec [0:MAX_BIASES-1];      // TSIZE_BIAS bits 15:0, 0 first
   logic [255:0] fwd_vec [0:MAX_IMAGES*64-1];
   logic [255:0] inv_vec [0:MAX_IMAGES*64-1];
   logic [27:0]  snap_vec [0:MAX_SETS*20-1];
   logic [159:0] mb_vec [0:MAX_MB*32-1];
   logic [7:0]   cfg_vec [0:MAX_MB-1];
-  logic [63:0]  lev_vec [0:MAX_MB*MAX_SETS*MAX_SETS*LEV_RECORD-1];
-  logic [63:0]  rec_vec [0:MAX_MB*MAX_SETS*MAX_SETS*REC_RECORD-1];
+  logic [63:0]  lev_vec [0:MAX_BIASES*MAX_MB*MAX_SETS*MAX_SETS*LEV_RECORD-1];
+  logic [63:0]  rec_vec [0:MAX_BIASES*MAX_MB*MAX_SETS*MAX_SETS*REC_RECORD-1];
 
   int mb_count = 0;
   int set_count = 0;
   int image_count = 0;
+  int bias_count = 0;
   longint cycle_budget = 0;
 
   function automatic string default_case(input string test);
     if (test == "workload" || test == "contexts" || test == "extremes" || test == "thresholds")
       return test;
+    if (test == "bias")
+      return "thresholds";
     if (test == "registers" || test == "banks")
       return "tables";
     return "random";
@@ -190,9 +197,11 @@
     string folder;
     int records;
 
-    folder = {"tests/cases/", case_name, "/"};
-    for (int i = 0; i < 4; i++)
+    folder = {case_root, "/", case_name, "/"};
+    for (int i = 0; i < 5; i++)
       meta_vec[i] = '0;
+    for (int i = 0; i < MAX_BIASES; i++)
+      bias_vec[i] = UNSET[31:0];
     for (int i = 0; i < MAX_IMAGES * 64; i++) begin
       fwd_vec[i] = {4{UNSET}};
       inv_vec[i] = {4{UNSET}};
@@ -203,9 +212,9 @@
       mb_vec[i] = {UNSET[31:0], UNSET, UNSET};
     for (int i = 0; i < MAX_MB; i++)
       cfg_vec[i] = 8'hff;
-    for (int i = 0; i < MAX_MB * MAX_SETS * MAX_SETS * LEV_RECORD; i++)
+    for (int i = 0; i < MAX_BIASES * MAX_MB * MAX_SETS * MAX_SETS * LEV_RECORD; i++)
       lev_vec[i] = UNSET;
-    for (int i = 0; i < MAX_MB * MAX_SETS * MAX_SETS * REC_RECORD; i++)
+    for (int i = 0; i < MAX_BIASES * MAX_MB * MAX_SETS * MAX_SETS * REC_RECORD; i++)
       rec_vec[i] = UNSET;
 
     $readmemh({folder, "meta.hex"}, meta_vec);
@@ -213,10 +222,11 @@
     set_count = int'(meta_vec[1]);
     image_count = int'(meta_vec[2]);
     cycle_budget = longint'(meta_vec[3]);
+    bias_count = int'(meta_vec[4]);
     if (mb_count < 1 || mb_count > MAX_MB || set_count < 1 || set_count > MAX_SETS
-        || image_count < 1 || image_count > MAX_IMAGES || cycle_budget < 1) begin
-      fail($sformatf("%smeta.hex is missing or out of range (%0d macroblocks, %0d snapshot sets, %0d scale images, budget %0d)",
-                     folder, mb_count, set_count, image_count, cycle_budget));
+        || image_count < 1 || image_count > MAX_IMAGES || cycle_budget < 1 || bias_count < 1 || bias_count > MAX_BIASES) begin
+      fail($sformatf("%smeta.hex is missing or out of range (%0d macroblocks, %0d snapshot sets, %0d scale images, budget %0d, %0d biases)",
+                     folder, mb_count, set_count, image_count, cycle_budget, bias_count));
       finish_bench();
     end
 
@@ -227,8 +237,13 @@
     $readmemh({folder, "mb_cfg.hex"}, cfg_vec);
     $readmemh({folder, "expect_lev.hex"}, lev_vec);
     $readmemh({folder, "expect_rec.hex"}, rec_vec);
+    $readmemh({folder, "bias.hex"}, bias_vec);
 
     records = mb_count * set_count * set_count;
+    if (bias_count > 1) begin
+      $readmemh({folder, "expect_lev_bias.hex"}, lev_vec, LEV_RECORD * records);
+      $readmemh({folder, "expect_rec_bias.hex"}, rec_vec, REC_RECORD * records);
+    end
     if (fwd_vec[64 * image_count - 1] == {4{UNSET}})
       fail({folder, "scale_fwd.hex is missing or short"});
     if (inv_vec[64 * image_count - 1] == {4{UNSET}})
@@ -241,6 +256,12 @@
       fail({folder, "expect_lev.hex is missing or short"});
     if (rec_vec[REC_RECORD * records - 1] == UNSET)
       fail({folder, "expect_rec.hex is missing or short"});
+    if (bias_vec[bias_count - 1] == UNSET[31:0] || bias_vec[0] != 32'h0)
+      fail({folder, "bias.hex is missing, short or does not begin with 0"});
+    if (bias_count > 1 && lev_vec[LEV_RECORD * records * bias_count - 1] == UNSET)
+      fail({folder, "expect_lev_bias.hex is missing or short"});
+    if (bias_count > 1 && rec_vec[REC_RECORD * records * bias_count - 1] == UNSET)
+      fail({folder, "expect_rec_bias.hex is missing or short"});
     for (int m = 0; m < mb_count; m++)
       if (cfg_vec[m] == 8'hff || int'(cfg_vec[m][3:1]) >= image_count)
         fail($sformatf("%smb_cfg.hex line for mb %0d is missing or names image %0d", folder, m, cfg_vec[m][3:1]));
@@ -266,6 +287,24 @@
     return snap_vec[20 * set + 11 * size + word];
   endfunction
 
+  function automatic int bias_value(input int index);
+    return int'($signed(bias_vec[index][15:0]));
+  endfunction
+
+  function automatic int bias_find(input int value);
+    for (int k = 0; k < bias_count; k++)
+      if (bias_value(k) == value)
+        return k;
+    return -1;
+  endfunction
+
+  function automatic int first_bias(input logic [MAX_BIASES-1:0] mask);
+    for (int k = 0; k < MAX_BIASES; k++)
+      if (mask[k])
+        return k;
+    return 0;
+  endfunction
+
   // BENCH STATE
 
   // watchdog
@@ -300,6 +339,9 @@
   int enable_off_cycles = 0;
   int scale_bank_now = 0;
 
+  // TSIZE_BIAS, as masks over the entries of bias_vec
+  logic [MAX_BIASES-1:0] bias_allowed = MAX_BIASES'(1);    // values open to a macroblock that starts now
+
   // input framing at the port
   int port_beats = 32;           // beats taken of the macroblock that started last, 32 once whole or dropped
 
@@ -324,6 +366,7 @@
   // macroblock jobs
   int job_mb [MAX_JOBS];
   int job_beats [MAX_JOBS];    // beats to send, fewer than 32 leaves the macroblock incomplete
+  logic [MAX_BIASES-1:0] job_bias [MAX_JOBS];
   int jobs_queued = 0;
   int jobs_cleared = 0;        // tables and SCALE_BANK in place
   int jobs_started = 0;        // first beat taken, or the job ended without it
@@ -343,6 +386,7 @@
   int          serial_set4 [MAX_SERIAL];
   int          serial_set8 [MAX_SERIAL];
   int          serial_gen4 [MAX_SERIAL];
+  logic [MAX_BIASES-1:0] serial_bias [MAX_SERIAL];    // values open to it, then those its decision beat matched
   bit          serial_rec_done [MAX_SERIAL];
   bit          serial_rec_checked [MAX_SERIAL];
   logic [63:0] serial_rec [MAX_SERIAL][32];
@@ -467,6 +511,8 @@
     reg_reset_seq++;
     enable_state = ENABLE_OFF;
     scale_bank_now = 0;
+    void'(bias_widen(0));
+    bias_allowed = MAX_BIASES'(1);
     snapshot_register_reset();
     generation_order_check = 1'b0;
   endtask
@@ -621,6 +667,53 @@
     scale_bank_now = bank;
   endtask
 
+  // Macroblocks not yet decided may take the value about to be written. Gives
+  // how many of them have taken their first beat.
+  function automatic int bias_widen(input int index);
+    int widened;
+    widened = 0;
+    for (int s = lev_head; s < serial_total; s++) begin
+      serial_bias[s][index] = 1'b1;
+      widened++;
+    end
+    for (int job = jobs_done; job < jobs_queued; job++) begin
+      job_bias[job][index] = 1'b1;
+      if (job < jobs_started)
+        widened++;
+    end
+    bias_allowed[index] = 1'b1;
+    return widened;
+  endfunction
+
+  // Bits 31:16 are written with noise, which the unit must ignore.
+  task automatic bias_write(input int index, output int in_flight);
+    logic [31:0] noise;
+    noise = random32();
+    in_flight = bias_widen(index);
+    reg_write(ADDR_TSIZE_BIAS, {noise[31:16], bias_vec[index][15:0]});
+    bias_allowed = '0;
+    bias_allowed[index] = 1'b1;
+  endtask
+
+  // The sequence for a value that must apply from the next macroblock on.
+  task automatic bias_write_idle(input int index);
+    logic [31:0] data;
+    int reads;
+    int in_flight;
+    control_write(1'b0);
+    reads = 0;
+    do begin
+      reg_read(ADDR_STATUS, data);
+      reads++;
+    end while (!data[1] && reads < 200);
+    if (!data[1])
+      fail("STATUS bit 1 (no macroblock in flight) still clear after 200 reads with the enable bit clear");
+    bias_write(index, in_flight);
+    if (in_flight > 0)
+      fail($sformatf("STATUS bit 1 set while %0d macroblocks were in flight", in_flight));
+    control_write(1'b1);
+  endtask
+
   // SNAPSHOT TRACKING
 
   function automatic void snapshot_forget();
@@ -913,6 +1006,7 @@
         if (beat == 0) begin
           mark = core_reset_seq;
           jobs_started = job + 1;
+          job_bias[job] = bias_allowed;
         end
         source_beat = beat + 1;
         @(negedge clk);
@@ -920,7 +1014,7 @@
 
       // A core reset during the input drops the macroblock.
       if (!lost && mark == core_reset_seq && mark % 2 == 0)
-        push_serial(m);
+        push_serial(m, job_bias[job]);
       if (jobs_started <= job)
         jobs_started = job + 1;
       jobs_done = job + 1;
@@ -931,12 +1025,13 @@
 
   // OUTPUT RECORDS
 
-  task automatic push_serial(input int m);
+  task automatic push_serial(input int m, input logic [MAX_BIASES-1:0] biases);
     if (serial_total == MAX_SERIAL) begin
       fail("too many macroblocks for the bench's records");
       return;
     end
     serial_mb[serial_total] = m;
+    serial_bias[serial_total] = biases;
     serial_set4[serial_total] = -1;
     serial_set8[serial_total] = -1;
     serial_gen4[serial_total] = -1;
@@ -945,8 +1040,18 @@
     serial_total++;
   endtask
 
-  function automatic int record_index(input int m, input int set4, input int set8);
-    return (m * set_count + set4) * set_count + set8;
+  function automatic int record_index(input int bias, input int m, input int set4, input int set8);
+    return ((bias * mb_count + m) * set_count + set4) * set_count + set8;
+  endfunction
+
+  // The decision beat gives the size whenever the pattern is not zero, so two
+  // values that give the same decision beat give the same streams.
+  function automatic bit bias_differs(input int m, input int set4, input int set8, input int first, input int second);
+    int a;
+    int b;
+    a = LEV_RECORD * record_index(first, m, set4, set8);
+    b = LEV_RECORD * record_index(second, m, set4, set8);
+    return lev_vec[a] != lev_vec[b] || lev_vec[a + 1] != lev_vec[b + 1];
   endfunction
 
   // LEVEL STREAM
@@ -963,6 +1068,8 @@
     int set4;
     int set8;
     logic [63:0] expected;
+    logic [MAX_BIASES-1:0] matched;
+    string options;
 
     if (lev_serial >= 0 && lev_beats < lev_length && lev_mark == core_reset_seq)
       fail($sformatf("level stream of mb %0d ended after %0d of %0d beats", serial_mb[lev_serial], lev_beats, lev_length));
@@ -996,12 +1103,23 @@
     end else begin
       serial_set4[s] = set4;
       serial_set8[s] = set8;
-      lev_base = LEV_RECORD * record_index(m, set4, set8);
-      expected = lev_vec[lev_base + 1];
-      expected[39:24] = data[39:24];
-      lev_compare = data == expected;
-      if (!lev_compare)
-        fail($sformatf("mb %0d decision beat: expected %s, got %s", m, decision_text(expected), decision_text(data)));
+      matched = '0;
+      options = "";
+      for (int k = 0; k < bias_count; k++)
+        if (serial_bias[s][k]) begin
+          expected = lev_vec[LEV_RECORD * record_index(k, m, set4, set8) + 1];
+          expected[39:24] = data[39:24];
+          matched[k] = data == expected;
+          options = {options, options == "" ? "" : " or ", decision_text(expected)};
+          if (bias_count > 1)
+            options = {options, $sformatf(" with TSIZE_BIAS %0d", bias_value(k))};
+        end
+      lev_compare = matched != '0;
+      if (lev_compare)
+        serial_bias[s] = matched;
+      else
+        fail($sformatf("mb %0d decision beat: expected %s, got %s", m, options, decision_text(data)));
+      lev_base = LEV_RECORD * record_index(first_bias(serial_bias[s]), m, set4, set8);
     end
 
     lev_serial = s;
@@ -1048,43 +1166,48 @@
 
   // RECONSTRUCTION STREAM
 
-  function automatic int rec_mismatch(input int s, input int set4, input int set8);
+  function automatic int rec_mismatch(input int s, input int bias, input int set4, input int set8);
     int base;
-    base = REC_RECORD * record_index(serial_mb[s], set4, set8);
+    base = REC_RECORD * record_index(bias, serial_mb[s], set4, set8);
     for (int k = 0; k < 32; k++)
       if (serial_rec[s][k] != rec_vec[base + k])
         return k;
     return -1;
   endfunction
 
-  task automatic rec_report(input int s, input int set4, input int set8, input int k);
+  task automatic rec_report(input int s, input int bias, input int set4, input int set8, input int k);
     fail($sformatf("mb %0d reconstruction beat %0d (row %0d, columns %0d to %0d): expected %016h, got %016h",
                    serial_mb[s], k, k / 2, 8 * (k % 2), 8 * (k % 2) + 7,
-                   rec_vec[REC_RECORD * record_index(serial_mb[s], set4, set8) + k], serial_rec[s][k]));
+                   rec_vec[REC_RECORD * record_index(bias, serial_mb[s], set4, set8) + k], serial_rec[s][k]));
   endtask
 
   task automatic rec_try_check(input int s);
     int k;
+    int bias;
     if (!serial_rec_done[s] || serial_rec_checked[s] || serial_set4[s] < 0)
       return;
     serial_rec_checked[s] = 1'b1;
-    k = rec_mismatch(s, serial_set4[s], serial_set8[s]);
+    bias = first_bias(serial_bias[s]);
+    k = rec_mismatch(s, bias, serial_set4[s], serial_set8[s]);
     if (k >= 0)
-      rec_report(s, serial_set4[s], serial_set8[s], k);
+      rec_report(s, bias, serial_set4[s], serial_set8[s], k);
     else
       rec_checked++;
   endtask
 
-  // A core reset dropped the decision beat, so any snapshot pair will do.
+  // A core reset dropped the decision beat, so any snapshot pair will do, with
+  // any bias value open to the macroblock.
   task automatic rec_check_any(input int s);
     serial_rec_checked[s] = 1'b1;
-    for (int set4 = 0; set4 < set_count; set4++)
-      for (int set8 = 0; set8 < set_count; set8++)
-        if (rec_mismatch(s, set4, set8) < 0) begin
-          rec_checked++;
-          return;
-        end
-    rec_report(s, 0, 0, rec_mismatch(s, 0, 0));
+    for (int bias = 0; bias < bias_count; bias++)
+      if (serial_bias[s][bias])
+        for (int set4 = 0; set4 < set_count; set4++)
+          for (int set8 = 0; set8 < set_count; set8++)
+            if (rec_mismatch(s, bias, set4, set8) < 0) begin
+              rec_checked++;
+              return;
+            end
+    rec_report(s, first_bias(serial_bias[s]), 0, 0, rec_mismatch(s, first_bias(serial_bias[s]), 0, 0));
   endtask
 
   task automatic rec_beat(input logic first, input logic [63:0] data);
@@ -1538,6 +1661,7 @@
 
   task automatic run_registers();
     logic [31:0] pattern [16];
+    logic [31:0] bias_pattern [6];
     logic [11:0] unmapped [8];
 
     agent_quiet = 1'b1;
@@ -1574,13 +1698,21 @@
     scale_bank_write(0);
     reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK");
 
+    // transform-size bias, bits 31:16 read 0
+    reg_expect(ADDR_TSIZE_BIAS, 32'hffff_ffff, 32'h0, "TSIZE_BIAS after reset");
+    bias_pattern = '{32'h0000_7fff, 32'hffff_8000, 32'h1234_fffa, random32(), 32'hffff_ffff, 32'hffff_0000};
+    foreach (bias_pattern[i]) begin
+      reg_write(ADDR_TSIZE_BIAS, bias_pattern[i]);
+      reg_expect(ADDR_TSIZE_BIAS, 32'hffff_ffff, {16'h0, bias_pattern[i][15:0]}, "TSIZE_BIAS");
+    end
+
     // read-only, write-only and unmapped addresses
     reg_write(ADDR_ID, 32'h0);
     id_expect("ID after a write");
     reg_expect(ADDR_SCALE_COMMIT, 32'hffff_ffff, 32'h0, "SCALE_COMMIT");
     reg_expect(ADDR_SNAP4, 32'hffff_ffff, 32'h0, "SNAP4[0]");
     reg_expect(ADDR_SNAP8 + 12'h014, 32'hffff_ffff, 32'h0, "SNAP8[5]");
-    unmapped = '{12'h010, 12'h0fc, 12'h144, 12'h160, 12'h3fc, 12'h600, 12'h800, 12'hffc};
+    unmapped = '{12'h014, 12'h0fc, 12'h144, 12'h160, 12'h3fc, 12'h600, 12'h800, 12'hffc};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], random32());
       reg_expect(unmapped[i], 32'hffff_ffff, 32'h0, "an unmapped address");
@@ -1589,6 +1721,7 @@
       reg_expect(ADDR_FWD_STAGE + 12'(4 * i), 32'hffff_ffff, pattern[i], "staging after writes elsewhere");
     reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after writes elsewhere");
     reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK after writes elsewhere");
+    reg_expect(ADDR_TSIZE_BIAS, 32'hffff_ffff, 32'h0, "TSIZE_BIAS after writes elsewhere");
 
     // snapshots, with a word beyond the set that must be dropped
     reg_write(ADDR_SNAP4 + 12'h030, random32());
@@ -1633,7 +1766,7 @@
     longint deadline;
     first = -1;
     for (int i = 0; i < mb_count && first < 0; i++)
-      if (lev_vec[LEV_RECORD * record_index((from + i) % mb_count, 0, 0)] > 3)
+      if (lev_vec[LEV_RECORD * record_index(0, (from + i) % mb_count, 0, 0)] > 3)
         first = (from + i) % mb_count;
     if (first < 0) begin
       fail("the case has no macroblock with coded levels to hold the level stream");
@@ -2334,6 +2467,7 @@
   endfunction
 
   task automatic run_thresholds();
+    int last;
     start_up(1'b0, 1'b1);
     lev_mode = READY_ALWAYS;
     rec_mode = READY_ALWAYS;
@@ -2346,11 +2480,153 @@
       queue_mb(m);
     end
     wait_drained();
+
+    // last third again under each bias, written between pictures
+    last = set_count - 1;
+    for (int k = 1; k < bias_count; k++) begin
+      int turned;
+      int count;
+      bias_write_idle(k);
+      turned = 0;
+      count = 0;
+      for (int m = 0; m < mb_count; m++)
+        if (tuned_set(m) == last) begin
+          queue_mb(m);
+          turned += int'(bias_differs(m, last, last, k, 0));
+          count++;
+        end
+      wait_drained();
+      $display("TSIZE_BIAS %0d: %0d of %0d macroblocks decided otherwise than with 0", bias_value(k), turned, count);
+      if (turned == 0)
+        fail($sformatf("TSIZE_BIAS %0d changes no decision of the macroblocks tuned to set %0d", bias_value(k), last));
+    end
     for (int s = 0; s < serial_total; s++)
       if (serial_set4[s] != tuned_set(serial_mb[s]) || serial_set8[s] != tuned_set(serial_mb[s]))
         fail($sformatf("mb %0d used snapshot sets %0d/%0d, committed set %0d", serial_mb[s], serial_set4[s], serial_set8[s], tuned_set(serial_mb[s])));
   endtask
 
+  // In decision order, no macroblock may take the old value once one has taken
+  // the new one.
+  task automatic bias_order_check(input int first, input int old_index, input int new_index);
+    int took_old;
+    int took_new;
+    int either;
+    int first_new;
+    took_old = 0;
+    took_new = 0;
+    either = 0;
+    first_new = -1;
+    for (int s = first; s < serial_total; s++) begin
+      if (serial_bias[s] == MAX_BIASES'(1) << new_index) begin
+        took_new++;
+        if (first_new < 0)
+          first_new = s;
+      end else if (serial_bias[s] == MAX_BIASES'(1) << old_index) begin
+        took_old++;
+        if (first_new >= 0)
+          fail($sformatf("mb %0d took the old TSIZE_BIAS %0d after mb %0d had taken the new %0d",
+                         serial_mb[s], bias_value(old_index), serial_mb[first_new], bias_value(new_index)));
+      end else begin
+        either++;
+      end
+    end
+    $display("TSIZE_BIAS written in traffic: %0d macroblocks took the old value, %0d the new one, %0d gave the same outputs with both",
+             took_old, took_new, either);
+    if (took_old == 0 || took_new == 0)
+      fail("the TSIZE_BIAS write in traffic did not fall between two macroblocks that it tells apart");
+  endtask
+
+  // The picture must hold a macroblock whose outputs tell the expected value
+  // from the one a fault would leave.
+  task automatic bias_traffic(input int picture [$], input int index, input int other, input string when);
+    int apart;
+    apart = 0;
+    foreach (picture[i]) begin
+      queue_mb(picture[i]);
+      apart += int'(bias_differs(picture[i], 0, 0, index, other));
+    end
+    wait_drained();
+    if (apart == 0)
+      fail($sformatf("no macroblock %s tells TSIZE_BIAS %0d from %0d", when, bias_value(index), bias_value(other)));
+  endtask
+
+  // The first third of the case is tuned to snapshot set 0, which start-up
+  // loads into both banks, so a register reset keeps it in use.
+  task automatic run_bias();
+    int picture [$];
+    int apart [$];
+    int low;
+    int high;
+    int first_job;
+    int first_serial;
+    int in_flight;
+
+    start_up(1'b1, 1'b1);
+    lev_mode = READY_ALWAYS;
+    rec_mode = READY_ALWAYS;
+    low = bias_find(-32768);
+    high = bias_find(32767);
+    if (low < 0 || high < 0) begin
+      fail("the case has no vectors for TSIZE_BIAS -32768 and 32767");
+      return;
+    end
+    for (int m = 0; m < mb_count; m++)
+      if (tuned_set(m) == 0) begin
+        picture.push_back(m);
+        if (bias_differs(m, 0, 0, low, high))
+          apart.push_back(m);
+      end
+    if (apart.size() == 0) begin
+      fail("no macroblock of set 0 tells TSIZE_BIAS -32768 from 32767");
+      return;
+    end
+
+    // write in traffic
+    bias_write_idle(low);
+    first_job = jobs_queued;
+    first_serial = serial_total;
+    for (int i = 0; i < 12; i++)
+      queue_mb(apart[i % apart.size()]);
+    while (jobs_started < first_job + 5)
+      @(posedge clk);
+    bias_write(high, in_flight);
+    $display("TSIZE_BIAS written with %0d macroblocks in flight", in_flight);
+    if (in_flight == 0)
+      fail("the TSIZE_BIAS write in traffic met no macroblock in flight");
+    wait_drained();
+    bias_order_check(first_serial, low, high);
+
+    // core reset alone after a write, then a first beat and a read at once
+    bias_write(low, in_flight);
+    core_reset_pulse(6);
+    queue_mb(picture[0]);
+    if (jobs_cleared == jobs_queued - 1)
+      jobs_cleared++;
+    reg_expect(ADDR_TSIZE_BIAS, 32'hffff_ffff, {16'h0, bias_vec[low][15:0]}, "TSIZE_BIAS after a core reset");
+    bias_traffic(picture, low, 0, "after the core reset");
+
+    // a write during a core reset completes
+    core_reset_begin();
+    repeat (2)
+      @(posedge clk);
+    bias_write(high, in_flight);
+    core_reset_end();
+    reg_expect(ADDR_TSIZE_BIAS, 32'hffff_ffff, {16'h0, bias_vec[high][15:0]}, "TSIZE_BIAS written during a core reset");
+    bias_traffic(picture, high, low, "after the write during a core reset");
+
+    // register reset alone clears the value
+    @(posedge reg_clk);
+    #(reg_period_ns * 0.4);
+    register_reset_begin();
+    repeat (5)
+      @(posedge reg_clk);
+    register_reset_end();
+    reg_expect(ADDR_TSIZE_BIAS, 32'hffff_ffff, 32'h0, "TSIZE_BIAS after a register reset");
+    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a register reset");
+    control_write(1'b1);
+    bias_traffic(picture, 0, high, "after the register reset");
+  endtask
+
   // Test mode replaces every synchronized reset by its pin, so a reset acts at
   // the first edge of its clock while the pin is low, and the ready outputs
   // return one cycle after the first edge with the pin high.
@@ -2460,6 +2736,7 @@
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("case=%s", case_name))
       case_name = default_case(test_name);
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("lanes=%d", lanes));
     void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
@@ -2495,7 +2772,7 @@
     watchdog_cycles += 20000;
 
     if (!(test_name inside {"workload", "random", "backpressure", "registers", "banks", "contexts",
-                            "core_reset", "register_reset", "extremes", "thresholds", "test_mode"})) begin
+                            "core_reset", "register_reset", "extremes", "thresholds", "bias", "test_mode"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -2589,6 +2866,14 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (run_ready);
+    if (test_name == "bias") begin
+      run_bias();
+      end_run();
+    end
+  end
 
   initial begin
     wait (run_ready);
