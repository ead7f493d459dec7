diff -ruN a/rtl/part/fogbank_block_rx.sv b/rtl/part/fogbank_block_rx.sv
--- a/rtl/part/fogbank_block_rx.sv
+++ b/rtl/part/fogbank_block_rx.sv
@@ -26,6 +26,7 @@
     output logic        header_write,
     output logic        header_run,
     output logic        header_signed,
+    output logic        header_invert,
     output logic [14:0] header_values,
     output logic [7:0]  header_width,
     output logic        header_empty,
@@ -123,6 +124,7 @@
     assign header_width  = in_data[55:48];
     assign header_run    = in_data[59:56] == 4'd2;
     assign header_signed = in_data[63];
+    assign header_invert = in_data[62];
 
     // A block without payload ends with its header
     assign header_empty = in_last;
diff -ruN a/rtl/part/fogbank_descriptor_queue.sv b/rtl/part/fogbank_descriptor_queue.sv
--- a/rtl/part/fogbank_descriptor_queue.sv
+++ b/rtl/part/fogbank_descriptor_queue.sv
@@ -18,6 +18,7 @@
     input  logic        header_write,
     input  logic        header_run,
     input  logic        header_signed,
+    input  logic        header_invert,
     input  logic [14:0] header_values,
     input  logic [7:0]  header_width,
     input  logic        header_empty,
@@ -30,6 +31,7 @@
     output logic [31:0] head_lo,
     output logic [31:0] head_hi,
     output logic        head_signed,
+    output logic        head_invert,
     output logic [31:0] head_base,
 
     // Block to start next
@@ -50,6 +52,7 @@
     logic [DEPTH-1:0][31:0] entry_lo;
     logic [DEPTH-1:0][31:0] entry_hi;
     logic [DEPTH-1:0]       entry_signed;
+    logic [DEPTH-1:0]       entry_invert;
     logic [DEPTH-1:0]       entry_run;
     logic [DEPTH-1:0][14:0] entry_values;
     logic [DEPTH-1:0][7:0]  entry_width;
@@ -111,6 +114,7 @@
         logic [31:0] lo;
         logic [31:0] hi;
         logic        signed_compare;
+        logic        invert_flag;
         logic        run;
         logic [14:0] values;
         logic [7:0]  width;
@@ -148,6 +152,7 @@
 
         always_ff @(posedge header_clk) begin
             signed_compare <= header_signed;
+            invert_flag    <= header_invert;
             run            <= header_run;
             values         <= header_values;
             width          <= header_width;
@@ -162,6 +167,7 @@
         assign entry_lo[i]     = lo;
         assign entry_hi[i]     = hi;
         assign entry_signed[i] = signed_compare;
+        assign entry_invert[i] = invert_flag;
         assign entry_run[i]    = run;
         assign entry_values[i] = values;
         assign entry_width[i]  = width;
@@ -177,6 +183,7 @@
     assign head_lo     = entry_lo[head];
     assign head_hi     = entry_hi[head];
     assign head_signed = entry_signed[head];
+    assign head_invert = entry_invert[head];
     assign head_base   = entry_base[head];
 
     assign next_index = head + POINTER_BITS'(select_second);
diff -ruN a/rtl/part/fogbank_part.sv b/rtl/part/fogbank_part.sv
--- a/rtl/part/fogbank_part.sv
+++ b/rtl/part/fogbank_part.sv
@@ -54,6 +54,7 @@
     logic        header_write;
     logic        header_run;
     logic        header_signed;
+    logic        header_invert;
     logic [14:0] header_values;
     logic [7:0]  header_width;
     logic        header_empty;
@@ -71,6 +72,7 @@
     logic [31:0] head_lo;
     logic [31:0] head_hi;
     logic        head_signed;
+    logic        head_invert;
     logic [31:0] head_base;
     logic        select_second;
     logic        next_valid;
@@ -118,6 +120,7 @@
     logic [31:0]            s7_lo;
     logic [31:0]            s7_hi;
     logic                   s7_signed;
+    logic                   s7_invert;
 
     logic                   s8_valid;
     logic                   s8_start;
@@ -128,6 +131,7 @@
     logic [31:0]            s8_lo;
     logic [31:0]            s8_hi;
     logic                   s8_signed;
+    logic                   s8_invert;
 
     logic                   s9_valid;
     logic [ITEM_BITS-1:0]   s9_item;
@@ -135,10 +139,13 @@
     logic [31:0]            s9_lo;
     logic [31:0]            s9_hi;
     logic                   s9_signed;
+    logic                   s9_invert;
 
     logic                   s10_valid;
     logic [ITEM_BITS-1:0]   s10_item;
     logic [LANES-1:0]       s10_results;
+    logic                   s10_invert;
+    logic [LANES-1:0]       s10_selected;
 
     // Memories
     logic        bank0_ce;
@@ -210,6 +217,7 @@
         .header_write    (header_write),
         .header_run      (header_run),
         .header_signed   (header_signed),
+        .header_invert   (header_invert),
         .header_values   (header_values),
         .header_width    (header_width),
         .header_empty    (header_empty),
@@ -231,6 +239,7 @@
         .header_write     (header_write),
         .header_run       (header_run),
         .header_signed    (header_signed),
+        .header_invert    (header_invert),
         .header_values    (header_values),
         .header_width     (header_width),
         .header_empty     (header_empty),
@@ -241,6 +250,7 @@
         .head_lo          (head_lo),
         .head_hi          (head_hi),
         .head_signed      (head_signed),
+        .head_invert      (head_invert),
         .head_base        (head_base),
         .select_second    (select_second),
         .next_valid       (next_valid),
@@ -272,6 +282,7 @@
         .head_lo       (head_lo),
         .head_hi       (head_hi),
         .head_signed   (head_signed),
+        .head_invert   (head_invert),
         .head_base     (head_base),
         .load_delta    (load_delta),
         .load_run      (load_run),
@@ -296,7 +307,8 @@
         .item_base     (s7_base),
         .item_lo       (s7_lo),
         .item_hi       (s7_hi),
-        .item_signed   (s7_signed)
+        .item_signed   (s7_signed),
+        .item_invert   (s7_invert)
     );
 
     // ------------------------------------------------------------------------
@@ -364,6 +376,7 @@
         .in_lo       (s7_lo),
         .in_hi       (s7_hi),
         .in_signed   (s7_signed),
+        .in_invert   (s7_invert),
         .out_valid   (s8_valid),
         .out_start   (s8_start),
         .out_delta   (s8_delta),
@@ -372,7 +385,8 @@
         .out_carries (s8_carries),
         .out_lo      (s8_lo),
         .out_hi      (s8_hi),
-        .out_signed  (s8_signed)
+        .out_signed  (s8_signed),
+        .out_invert  (s8_invert)
     );
 
     fogbank_running_total #(
@@ -395,12 +409,14 @@
         .in_lo      (s8_lo),
         .in_hi      (s8_hi),
         .in_signed  (s8_signed),
+        .in_invert  (s8_invert),
         .out_valid  (s9_valid),
         .out_item   (s9_item),
         .out_values (s9_values),
         .out_lo     (s9_lo),
         .out_hi     (s9_hi),
-        .out_signed (s9_signed)
+        .out_signed (s9_signed),
+        .out_invert (s9_invert)
     );
 
     fogbank_predicate #(
@@ -415,11 +431,17 @@
         .in_lo       (s9_lo),
         .in_hi       (s9_hi),
         .in_signed   (s9_signed),
+        .in_invert   (s9_invert),
         .out_valid   (s10_valid),
         .out_item    (s10_item),
-        .out_results (s10_results)
+        .out_results (s10_results),
+        .out_invert  (s10_invert)
     );
 
+    // The flag is applied after the result register, where the bitmap
+    // sender's input has room, and ahead of its value-count mask
+    assign s10_selected = s10_results ^ {LANES{s10_invert}};
+
     // ------------------------------------------------------------------------
     // Run path
     // ------------------------------------------------------------------------
@@ -437,6 +459,7 @@
         .lo             (head_lo),
         .hi             (head_hi),
         .signed_compare (head_signed),
+        .invert         (head_invert),
         .rows_left      (rows_left),
         .row_offset     (row_offset),
         .span_ready     (span_ready),
@@ -465,7 +488,7 @@
         .scan_en     (scan_en),
         .in_valid    (s10_valid),
         .in_item     (s10_item),
-        .in_results  (s10_results),
+        .in_results  (s10_selected),
         .issue_words (issue_words),
         .room_two    (room_two),
         .bm_valid    (bm_valid),
diff -ruN a/rtl/part/fogbank_predicate.sv b/rtl/part/fogbank_predicate.sv
--- a/rtl/part/fogbank_predicate.sv
+++ b/rtl/part/fogbank_predicate.sv
@@ -17,11 +17,13 @@
     input  logic [31:0]            in_lo,
     input  logic [31:0]            in_hi,
     input  logic                   in_signed,
+    input  logic                   in_invert,
 
     // Item to the bitmap sender
     output logic                   out_valid,
     output logic [ITEM_BITS-1:0]   out_item,
-    output logic [LANES-1:0]       out_results
+    output logic [LANES-1:0]       out_results,
+    output logic                   out_invert
 );
 
     logic [LANES-1:0] in_range;
@@ -47,6 +49,7 @@
     always_ff @(posedge clk) begin
         out_item    <= in_item;
         out_results <= in_range;
+        out_invert  <= in_invert;
     end
 
 endmodule
diff -ruN a/rtl/part/fogbank_prefix.sv b/rtl/part/fogbank_prefix.sv
--- a/rtl/part/fogbank_prefix.sv
+++ b/rtl/part/fogbank_prefix.sv
@@ -20,6 +20,7 @@
     input  logic [31:0]            in_lo,
     input  logic [31:0]            in_hi,
     input  logic                   in_signed,
+    input  logic                   in_invert,
 
     // Item to the running total
     output logic                   out_valid,
@@ -30,7 +31,8 @@
     output logic [LANES-1:1][31:1] out_carries,
     output logic [31:0]            out_lo,
     output logic [31:0]            out_hi,
-    output logic                   out_signed
+    output logic                   out_signed,
+    output logic                   out_invert
 );
 
     // Carry word of a 3:2 compressor, modulo 2^32
@@ -142,6 +144,7 @@
         out_lo     <= in_lo;
         out_hi     <= in_hi;
         out_signed <= in_signed;
+        out_invert <= in_invert;
     end
 
 endmodule
diff -ruN a/rtl/part/fogbank_run_eval.sv b/rtl/part/fogbank_run_eval.sv
--- a/rtl/part/fogbank_run_eval.sv
+++ b/rtl/part/fogbank_run_eval.sv
@@ -20,6 +20,7 @@
     input  logic [31:0] lo,
     input  logic [31:0] hi,
     input  logic        signed_compare,
+    input  logic        invert,
 
     // Span issue
     input  logic [14:0] rows_left,
@@ -273,7 +274,9 @@
     // run, or in the padding
     assign span_final = (rows_left <= 15'(limit)) && (pad || (current_live && (rows_fit <= available)));
 
-    assign span_bit = current_live && current_bit;
+    // The head descriptor is popped only with the block's last span, so
+    // invert belongs to this block for every span
+    assign span_bit = current_live && (current_bit ^ invert);
 
     assign span_error = overrun || (length_sum != 16'(values));
 
diff -ruN a/rtl/part/fogbank_running_total.sv b/rtl/part/fogbank_running_total.sv
--- a/rtl/part/fogbank_running_total.sv
+++ b/rtl/part/fogbank_running_total.sv
@@ -27,6 +27,7 @@
     input  logic [31:0]            in_lo,
     input  logic [31:0]            in_hi,
     input  logic                   in_signed,
+    input  logic                   in_invert,
 
     // Item to the range test
     output logic                   out_valid,
@@ -34,7 +35,8 @@
     output logic [LANES-1:0][31:0] out_values,
     output logic [31:0]            out_lo,
     output logic [31:0]            out_hi,
-    output logic                   out_signed
+    output logic                   out_signed,
+    output logic                   out_invert
 );
 
     // Carry word of a 3:2 compressor, modulo 2^32
@@ -144,6 +146,7 @@
         out_lo     <= in_lo;
         out_hi     <= in_hi;
         out_signed <= in_signed;
+        out_invert <= in_invert;
     end
 
 endmodule
diff -ruN a/rtl/part/fogbank_sequencer.sv b/rtl/part/fogbank_sequencer.sv
--- a/rtl/part/fogbank_sequencer.sv
+++ b/rtl/part/fogbank_sequencer.sv
@@ -19,6 +19,7 @@
     input  logic [31:0]          head_lo,
     input  logic [31:0]          head_hi,
     input  logic                 head_signed,
+    input  logic                 head_invert,
     input  logic [31:0]          head_base,
 
     // Block starts
@@ -53,7 +54,8 @@
     output logic [31:0]          item_base,
     output logic [31:0]          item_lo,
     output logic [31:0]          item_hi,
-    output logic                 item_signed
+    output logic                 item_signed,
+    output logic                 item_invert
 );
 
     logic        current;
@@ -176,6 +178,7 @@
         item_lo     <= head_lo;
         item_hi     <= head_hi;
         item_signed <= head_signed;
+        item_invert <= head_invert;
     end
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/top/fogbank_config.sv b/rtl/top/fogbank_config.sv
--- a/rtl/top/fogbank_config.sv
+++ b/rtl/top/fogbank_config.sv
@@ -12,12 +12,14 @@
     input  logic        write_valid,
     input  logic [3:0]  write_column,
     input  logic        write_signed,
+    input  logic        write_invert,
     input  logic [31:0] write_low,
     input  logic [31:0] write_high,
 
     // Descriptor read
     input  logic [3:0]  read_column,
     output logic        read_signed,
+    output logic        read_invert,
     output logic [31:0] read_low,
     output logic [31:0] read_high
 );
@@ -25,6 +27,7 @@
     localparam int COLUMNS = 16;
 
     logic [COLUMNS-1:0]       entry_signed;
+    logic [COLUMNS-1:0]       entry_invert;
     logic [COLUMNS-1:0][31:0] entry_low;
     logic [COLUMNS-1:0][31:0] entry_high;
 
@@ -33,6 +36,7 @@
 
         logic        entry_clk;
         logic        signed_flag;
+        logic        invert_flag;
         logic [31:0] low;
         logic [31:0] high;
 
@@ -47,16 +51,19 @@
         always_ff @(posedge entry_clk) begin
             if (rst) begin
                 signed_flag <= 1'b0;
+                invert_flag <= 1'b0;
                 low         <= 32'h0000_0000;
                 high        <= 32'hFFFF_FFFF;
             end else begin
                 signed_flag <= write_signed;
+                invert_flag <= write_invert;
                 low         <= write_low;
                 high        <= write_high;
             end
         end
 
         assign entry_signed[column] = signed_flag;
+        assign entry_invert[column] = invert_flag;
         assign entry_low[column]    = low;
         assign entry_high[column]   = high;
 
@@ -64,6 +71,7 @@
 
     // Read port
     assign read_signed = entry_signed[read_column];
+    assign read_invert = entry_invert[read_column];
     assign read_low    = entry_low[read_column];
     assign read_high   = entry_high[read_column];
 
diff -ruN a/rtl/top/fogbank_distributor.sv b/rtl/top/fogbank_distributor.sv
--- a/rtl/top/fogbank_distributor.sv
+++ b/rtl/top/fogbank_distributor.sv
@@ -47,11 +47,13 @@
     // Descriptor table
     output logic [3:0]        descriptor_column,
     input  logic              descriptor_signed,
+    input  logic              descriptor_invert,
     input  logic [31:0]       descriptor_low,
     input  logic [31:0]       descriptor_high,
     output logic              config_write,
     output logic [3:0]        config_column,
     output logic              config_signed,
+    output logic              config_invert,
     output logic [31:0]       config_low,
     output logic [31:0]       config_high,
 
@@ -128,6 +130,7 @@
     logic [3:0][1:0] link_held;
     logic [1:0][63:0] predicate;
     logic [1:0]    predicate_signed;
+    logic [1:0]    predicate_invert;
 
     // Page buffer reads
     logic [255:0]  read_data;
@@ -220,7 +223,9 @@
     // Block at the dealer
     logic          deal_valid;
     logic          deal_take;
+    /* verilator lint_off UNUSEDSIGNAL */
     logic [62:0]   deal_block;
+    /* verilator lint_on UNUSEDSIGNAL */
     logic          deal_terminal;
     logic          deal_fail;
     logic          deal_empty;
@@ -291,6 +296,7 @@
         if (data_start) begin
             predicate[record_buffer]        <= {descriptor_high, descriptor_low};
             predicate_signed[record_buffer] <= descriptor_signed;
+            predicate_invert[record_buffer] <= descriptor_invert;
         end
     end
 
@@ -789,6 +795,7 @@
         if (config_arrive) begin
             config_column <= walk_data[3:0];
             config_signed <= walk_data[4];
+            config_invert <= walk_data[6];
             config_low    <= walk_data[95:64];
             config_high   <= walk_data[127:96];
         end
@@ -916,7 +923,9 @@
     // Link senders
     // ------------------------------------------------------------------------
 
-    assign deal_header = {predicate_signed[record_buffer], deal_block};
+    // Header bit 62 is reserved and checked 0 before a deal, so it carries
+    // the invert flag on the link
+    assign deal_header = {predicate_signed[record_buffer], predicate_invert[record_buffer], deal_block[61:0]};
 
     for (genvar link = 0; link < LINKS; link++) begin : g_link
 
diff -ruN a/rtl/top/fogbank_page_rx.sv b/rtl/top/fogbank_page_rx.sv
--- a/rtl/top/fogbank_page_rx.sv
+++ b/rtl/top/fogbank_page_rx.sv
@@ -225,7 +225,8 @@
 
     assign header_ok = header_signature_ok && header_reserved_ok && header_kind_ok && header_config_ok;
 
-    assign descriptor_ok = (input_data[63:5] == 59'd0) && (input_data[255:128] == 128'd0);
+    // Bit 6 is the invert flag, and bit 5 stays reserved
+    assign descriptor_ok = (input_data[63:7] == 57'd0) && (input_data[5] == 1'b0) && (input_data[255:128] == 128'd0);
 
     // ------------------------------------------------------------------------
     // Landing
diff -ruN a/rtl/top/fogbank_top.sv b/rtl/top/fogbank_top.sv
--- a/rtl/top/fogbank_top.sv
+++ b/rtl/top/fogbank_top.sv
@@ -89,11 +89,13 @@
     // Descriptor table
     logic [3:0]   descriptor_column;
     logic         descriptor_signed;
+    logic         descriptor_invert;
     logic [31:0]  descriptor_low;
     logic [31:0]  descriptor_high;
     logic         config_write;
     logic [3:0]   config_column;
     logic         config_signed;
+    logic         config_invert;
     logic [31:0]  config_low;
     logic [31:0]  config_high;
 
@@ -307,10 +309,12 @@
         .write_valid  (config_write),
         .write_column (config_column),
         .write_signed (config_signed),
+        .write_invert (config_invert),
         .write_low    (config_low),
         .write_high   (config_high),
         .read_column  (descriptor_column),
         .read_signed  (descriptor_signed),
+        .read_invert  (descriptor_invert),
         .read_low     (descriptor_low),
         .read_high    (descriptor_high)
     );
@@ -357,11 +361,13 @@
         .read_data1        (page_read_data1),
         .descriptor_column (descriptor_column),
         .descriptor_signed (descriptor_signed),
+        .descriptor_invert (descriptor_invert),
         .descriptor_low    (descriptor_low),
         .descriptor_high   (descriptor_high),
         .config_write      (config_write),
         .config_column     (config_column),
         .config_signed     (config_signed),
+        .config_invert     (config_invert),
         .config_low        (config_low),
         .config_high       (config_high),
         .selection_busy    (selection_busy),
