diff --git a/tb/cabac_enc_tb.sv b/tb/cabac_enc_tb.sv
index 960ff66..2e19a35 100644
--- a/tb/cabac_enc_tb.sv
+++ b/tb/cabac_enc_tb.sv
@@ -9,6 +9,7 @@ module cabac_enc_tb;
   localparam int BS_MAX = 4096;
   localparam int CX_MAX = 256;
   localparam int META_LINES = 45;
+  localparam int ROWS_LINES = 28;
   localparam logic [63:0] SENTINEL = 64'hDEAD_BEEF_DEAD_BEEF;
   localparam logic [63:0] UNWRITTEN = 64'hFFFF_FFFF_FFFF_FFFF;
 
@@ -152,8 +153,10 @@ module cabac_enc_tb;
   int bins_total [ENGINES];
   int bins_bypass [ENGINES];
   logic [31:0] rc_setting [STREAMS][5];
+  logic [31:0] rows_line [ROWS_LINES];
   int frames = 0;
   string part_name = "-";
+  string case_root = "tests/cases";
 
   // DRIVER STATE
   int se_index [ENGINES];
@@ -298,7 +301,7 @@ module cabac_enc_tb;
 
   // CASE FILES
   function automatic string case_path(input string file);
-    return {"tests/cases/", test_name, "/", file};
+    return {case_root, "/", test_name, "/", file};
   endfunction
 
   task automatic load_hex(input string file, input int count);
@@ -355,6 +358,12 @@ module cabac_enc_tb;
     frames = meta_value[44];
   endtask
 
+  task automatic load_rows();
+    load_hex("rows.hex", ROWS_LINES);
+    for (int i = 0; i < ROWS_LINES; i++)
+      rows_line[i] = load_buffer[i][31:0];
+  endtask
+
   task automatic load_common();
     load_hex("init_table.hex", 256);
     for (int i = 0; i < 256; i++)
@@ -1912,6 +1921,32 @@ module cabac_enc_tb;
     back_to_back_stats();
   endtask
 
+  // RC_ROWS CLAMP
+  // rows.hex gives each write to RC_ROWS with the value that the model reads back. A step writes all four streams
+  // before it reads them. The last step writes the case's counts, which the register must clamp, and the frames
+  // are then coded against the model.
+  task automatic run_rc_rows();
+    int s;
+    for (int step = 0; step < ROWS_LINES; step += STREAMS) begin
+      for (int k = step; k < step + STREAMS; k++)
+        expect_write(rc_address(rows_line[k][17:16], 2), {24'd0, rows_line[k][15:8]},
+                     $sformatf("RC_ROWS of stream %0d write of %0d", rows_line[k][17:16], rows_line[k][15:8]));
+      for (int k = step; k < step + STREAMS; k++)
+        expect_read(rc_address(rows_line[k][17:16], 2), {24'd0, rows_line[k][7:0]},
+                    $sformatf("RC_ROWS of stream %0d written %0d", rows_line[k][17:16], rows_line[k][15:8]));
+    end
+    for (int k = ROWS_LINES - STREAMS; k < ROWS_LINES; k++) begin
+      s = rows_line[k][17:16];
+      if (rows_line[k][15:8] != rc_setting[s][2][7:0])
+        report_error($sformatf("rows.hex ends with %0d for stream %0d, meta.hex writes %0d", rows_line[k][15:8], s,
+                               rc_setting[s][2]));
+      if (rows_line[k][7:0] == rows_line[k][15:8])
+        report_error($sformatf("the case's RC_ROWS %0d of stream %0d is not clamped", rows_line[k][15:8], s));
+      rc_setting[s][2] = {24'd0, rows_line[k][7:0]};
+    end
+    run_plain();
+  endtask
+
   // REFERENCE CODER
   // Slices built by the bench hold RAW bits and bypass bins only, so the range stays at 510 and the expected bits
   // follow from the bypass, terminate and flush procedures of ITU-T H.264, clauses 9.3.4.4 and 9.3.4.5.
@@ -2277,6 +2312,7 @@ module cabac_enc_tb;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
+    void'($value$plusargs("cases=%s", case_root));
     $display("NOTE test %s, core_clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
 
     case (test_name)
@@ -2285,6 +2321,11 @@ module cabac_enc_tb;
         load_common();
         load_part("");
       end
+      "rc_rows": begin
+        load_common();
+        load_part("");
+        load_rows();
+      end
       "core_reset", "ctl_reset": begin
         load_common();
         load_part("_a");
@@ -2305,6 +2346,7 @@ module cabac_enc_tb;
       "row_ends": run_row_ends();
       "init_phase": run_init_phase();
       "axi_phase": run_axi_phase();
+      "rc_rows": run_rc_rows();
       "idle": run_idle();
       default: run_plain();
     endcase
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 7fa9ebe..4b0df08 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -1,7 +1,7 @@
 import math
 import random
 import sys
-from dataclasses import dataclass, field as dataclass_field
+from dataclasses import dataclass, field as dataclass_field, replace
 from pathlib import Path
 
 ROOT = Path(__file__).resolve().parents[2]
@@ -630,6 +630,34 @@ def rows_2160_case():
     return case
 
 
+# RC_ROWS written outside 2..34. The frames are those of rows_2160, with counts that the register clamps to 34.
+RC_ROWS_WRITTEN = (63, 35, 48, 36)
+RC_ROWS_SWEEP = (0, 1, 2, 34, 35, 63)
+
+
+def rc_rows_case():
+    case = rows_2160_case()
+    case.name = "rc_rows"
+    for stream, written in enumerate(RC_ROWS_WRITTEN):
+        case.settings[stream] = replace(case.settings[stream], rows=written)
+    return case
+
+
+# One line for each write: stream in bits 17:16, the value written in 15:8 and the model's read-back in 7:0.
+# Every step of four lines writes a different value to each stream, and the last step writes the case's counts.
+def write_rows(folder, case):
+    steps = [[RC_ROWS_SWEEP[(step + stream) % len(RC_ROWS_SWEEP)] for stream in range(STREAMS)]
+             for step in range(len(RC_ROWS_SWEEP))]
+    steps.append([case.settings[stream].rows for stream in range(STREAMS)])
+    lines = []
+    for values in steps:
+        controller = RateController()
+        for stream, value in enumerate(values):
+            controller.write_settings(stream, Settings(rows=value))
+            lines.append(stream << 16 | value << 8 | controller.registers[stream].rows)
+    write_hex(folder / "rows.hex", lines, 8)
+
+
 def idle_case():
     case = Case("idle")
     case.add(h264_plan(0, 2, 2, 1, slice_qp=30, coder=LIGHT_H264), 900)
@@ -703,7 +731,7 @@ def main():
         "backpressure": lambda: mixed_case("backpressure", 1, 1, 2, 300),
         "power": power_case, "row_ends": row_ends_case, "init_phase": init_phase_case,
         "adjacent": adjacent_case, "axi_phase": lambda: mixed_case("axi_phase", 1, 1, 1, 1000, False),
-        "rows_2160": rows_2160_case, "idle": idle_case,
+        "rows_2160": rows_2160_case, "idle": idle_case, "rc_rows": rc_rows_case,
     }
     names = sys.argv[1:] or list(single) + ["core_reset", "ctl_reset"]
     for name in names:
@@ -712,6 +740,8 @@ def main():
             case = single[name]()
             result = simulate(case)
             write_case(folder, case, result, result["controller"])
+            if name == "rc_rows":
+                write_rows(folder, case)
             report(case)
             if name == "workload":
                 report_mix(case)
