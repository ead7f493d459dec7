--- a/tb/fogbank_tb.sv
+++ b/tb/fogbank_tb.sv
@@ -1306,6 +1306,18 @@
     $display("  %s: %0d words, %0d expected lines", test_name, words, lines);
   endtask
 
+  // A case folder given by its path runs the procedure of its last part.
+  function automatic string run_procedure(input string name);
+    int start;
+    start = 0;
+    for (int i = 0; i < name.len(); i++) begin
+      if (name[i] == "/") begin
+        start = i + 1;
+      end
+    end
+    return name.substr(start, name.len() - 1);
+  endfunction
+
   task automatic check_end();
     if (!line_memory[line_index][BEAT_END]) begin
       fail($sformatf("run ended at expected line %0d before the end", line_index));
@@ -1339,7 +1351,7 @@
     checker_on = 1'b1;
     rst_n = 1'b1;
 
-    case (test_name)
+    case (run_procedure(test_name))
       "workload":     run_workload();
       "blocks":       run_blocks();
       "config":       run_config();
