--- a/rtl/phlox_sed.sv
+++ b/rtl/phlox_sed.sv
@@ -509,7 +509,9 @@
   logic        word_last;
   logic        word_user;
 
-  sed_report u_report (
+  sed_report #(
+      .DEPTH(SORT_DEPTH)
+  ) u_report (
       .clk            (core_clk),
       .reset_in       (unit_reset[UNIT_REPORT]),
       .stall_in       (unit_stall[UNIT_REPORT]),
--- a/rtl/sed_report.sv
+++ b/rtl/sed_report.sv
@@ -1,5 +1,7 @@
 // Report words, the peak-list ring and its dump.
-module sed_report (
+module sed_report #(
+    parameter int DEPTH = 48
+) (
     input  logic               clk,
     input  logic               reset_in,
     input  logic               stall_in,
@@ -71,13 +73,20 @@
     end
   end
 
+  // PEAKS_DROPPED
+  // Release 1.1 sets error flag 7 when the sorter had more candidates than
+  // it keeps. It is decoded from the count register, so the summary needs no
+  // new register.
+  logic peaks_dropped;
+  assign peaks_dropped = sweep_candidates > 12'(DEPTH);
+
   // WORD FORMATS
   logic [63:0] peak_word, summary_word, trailer_word;
 
   assign peak_word    = {KIND_PEAK, item_rank, sweep_number[3:0], item_bin, item_match,
                          3'd0, item_excess};
   assign summary_word = {KIND_SUMMARY, peaks_reported, sweep_number, sweep_candidates,
-                         20'd0, sweep_flags};
+                         20'd0, sweep_flags[7] | peaks_dropped, sweep_flags[6:0]};
 
   // PEAK LIST
   // The write pointer is the address of the next write. The entry count
