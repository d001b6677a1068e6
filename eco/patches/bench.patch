--- a/tb/vct_tb_reporter.v
+++ b/tb/vct_tb_reporter.v
@@ -30,6 +30,7 @@
 
   reg  [63:0]   reports [0:REPORT_DEPTH-1];
   reg  [8*48:1] test_name;
+  reg  [8*64:1] case_folder;
   reg  [8*96:1] path;
 
   reg  [63:0]   header        = 64'd0;
@@ -59,7 +60,9 @@
     error_count    = 32'd0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $sformat(path, "tests/cases/%0s/reports.hex", test_name);
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    $sformat(path, "%0s/%0s/reports.hex", case_folder, test_name);
     $readmemh(path, reports);
   end
 
--- a/tb/vct_tb_writeback.v
+++ b/tb/vct_tb_writeback.v
@@ -24,6 +24,7 @@
   reg  [31:0]   index [0:4095];
   reg           seen [0:EXPECT_DEPTH-1];
   reg  [8*48:1] test_name;
+  reg  [8*64:1] case_folder;
   reg  [8*96:1] path;
 
   reg  [15:0]   last_own_address = 16'hFFFF;
@@ -40,9 +41,11 @@
     error_count = 32'd0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $sformat(path, "tests/cases/%0s/wb_expect.hex", test_name);
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    $sformat(path, "%0s/%0s/wb_expect.hex", case_folder, test_name);
     $readmemh(path, expected);
-    $sformat(path, "tests/cases/%0s/wb_index.hex", test_name);
+    $sformat(path, "%0s/%0s/wb_index.hex", case_folder, test_name);
     $readmemh(path, index);
     for (entry = 0; entry < EXPECT_DEPTH; entry = entry + 1)
       seen[entry] = 1'b0;
--- a/tb/vct_tb_ring.v
+++ b/tb/vct_tb_ring.v
@@ -88,6 +88,7 @@
   integer       forward_write = 0;
 
   reg  [8*48:1] test_name;
+  reg  [8*64:1] case_folder;
   reg  [8*96:1] path;
   integer       entry;
   integer       beat;
@@ -106,9 +107,11 @@
     error_count        = 32'd0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $sformat(path, "tests/cases/%0s/ring.hex", test_name);
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    $sformat(path, "%0s/%0s/ring.hex", case_folder, test_name);
     $readmemh(path, script);
-    $sformat(path, "tests/cases/%0s/own.hex", test_name);
+    $sformat(path, "%0s/%0s/own.hex", case_folder, test_name);
     $readmemh(path, own_expect);
 
     // own packet table
--- a/tb/vct_tb.v
+++ b/tb/vct_tb.v
@@ -340,6 +340,7 @@
 
   reg  [63:0]    control [0:CONTROL_DEPTH-1];
   reg  [8*48:1]  test_name;
+  reg  [8*64:1]  case_folder;
   reg  [8*96:1]  control_path;
   reg  [63:0]    word;
   reg  [7:0]     op;
@@ -367,8 +368,19 @@
       test_name = "workload";
     if (!$value$plusargs("error_limit=%d", error_limit))
       error_limit = 40;
-    $sformat(control_path, "tests/cases/%0s/control.hex", test_name);
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    $sformat(control_path, "%0s/%0s/control.hex", case_folder, test_name);
+
+    // A script that cannot be read would leave OP_END in the first word
+    // and pass, so that word starts with an unknown op.
+    control[0] = {8'hFF, 56'd0};
     $readmemh(control_path, control);
+    if (control[0][63:56] === 8'hFF) begin
+      $display("ERROR: no control script in %0s", control_path);
+      script_errors = script_errors + 1;
+      running       = 1'b0;
+    end
     $display("vct_tb: run %0s", test_name);
     #(POWER_UP_NS);
 
--- a/design.json
+++ b/design.json
@@ -82,17 +82,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=resets_alone",
-      "+test=resets_min_length +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=reset_in_transfer",
-      "+test=phase_sweep",
-      "+test=seq_boundary_late_token",
-      "+test=core_reset_mid_sequence",
-      "+test=ring_reset_mid_packet",
-      "+test=register_writes_mid_sequence",
-      "+test=token_recovery",
-      "+test=core_reset_pulse_test_mode"
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=resets_alone +cases=build/eco/src/tests/cases",
+      "+test=resets_min_length +cases=build/eco/src/tests/cases +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=reset_in_transfer +cases=build/eco/src/tests/cases",
+      "+test=phase_sweep +cases=build/eco/src/tests/cases",
+      "+test=seq_boundary_late_token +cases=build/eco/src/tests/cases",
+      "+test=core_reset_mid_sequence +cases=build/eco/src/tests/cases",
+      "+test=ring_reset_mid_packet +cases=build/eco/src/tests/cases",
+      "+test=register_writes_mid_sequence +cases=build/eco/src/tests/cases",
+      "+test=token_recovery +cases=build/eco/src/tests/cases",
+      "+test=core_reset_pulse_test_mode +cases=build/eco/src/tests/cases",
+      "+test=exchange_timeout_seen +cases=build/eco/src/tests/cases"
     ]
   },
   "spec": "doc/spec.rst",
