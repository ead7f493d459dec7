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
--- a/tb/netlist/fogbank_part_handoff_tb.sv
+++ b/tb/netlist/fogbank_part_handoff_tb.sv
@@ -278,6 +278,7 @@
   logic [31:0]  lo_table [16];
   logic [31:0]  hi_table [16];
   logic         signed_table [16];
+  logic         invert_table [16];
 
   function automatic logic [63:0] quarter(input int packet_start, input int index);
     return word_memory[packet_start + index / 4][64 * (index % 4) +: 64];
@@ -341,7 +342,7 @@
       end
       if (values > 0) begin
         link.push_back('{{hi_table[column], lo_table[column]}, 1'b1, 1'b0});
-        link.push_back('{{signed_table[column], block[62:0]}, 1'b0, payload == 0});
+        link.push_back('{{signed_table[column], invert_table[column], block[61:0]}, 1'b0, payload == 0});
         for (int offset = 1; offset <= payload; offset++) begin
           link.push_back('{quarter(packet_start, position + offset), 1'b0, offset == payload});
         end
@@ -369,6 +370,7 @@
       lo_table[column] = 32'h0;
       hi_table[column] = 32'hFFFF_FFFF;
       signed_table[column] = 1'b0;
+      invert_table[column] = 1'b0;
     end
     segment_pages = 0;
     segment_blocks = 0;
@@ -389,6 +391,7 @@
             lo_table[word_memory[entry][3:0]] = word_memory[entry][95:64];
             hi_table[word_memory[entry][3:0]] = word_memory[entry][127:96];
             signed_table[word_memory[entry][3:0]] = word_memory[entry][4];
+            invert_table[word_memory[entry][3:0]] = word_memory[entry][6];
           end
         end else if (header[35:32] == KIND_DATA) begin
           queue_page(packet_start, index - packet_start + 1, line);
