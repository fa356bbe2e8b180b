--- a/tb/sed_model_pkg.sv
+++ b/tb/sed_model_pkg.sv
@@ -17,6 +17,7 @@
   localparam int FLAG_PKT_IN_SWEEP    = 4;
   localparam int FLAG_PKT_ERROR       = 5;
   localparam int FLAG_SWEEP_DISCARDED = 6;
+  localparam int FLAG_PEAKS_DROPPED   = 7;
 
   // OPCODES AND REGISTERS
   localparam logic [3:0] OP_REGISTER = 4'd1;
@@ -492,6 +493,7 @@
 
       // summary
       flags = sweep_flags | pending_flags;
+      flags[FLAG_PEAKS_DROPPED] = candidates > depth;
       report.data = {2'b10, 6'(kept.size()), 16'(sweep_number), 12'(candidates), 20'd0, flags};
       report.last = 1'b1;
       report.user = 1'b0;
@@ -504,8 +506,9 @@
       last_bins       = delivered;
       last_direct     = direct;
 
+      // A dropped peak is no framing error, so it does not hold direct mode.
       pending_flags = '0;
-      if (flags == 0) direct = 0;
+      if (flags[6:0] == 0) direct = 0;
       sweep_number  = (sweep_number + 1) % 65536;
       in_sweep      = 0;
       sweeps_ended++;
--- a/tb/phlox_sed_tb.sv
+++ b/tb/phlox_sed_tb.sv
@@ -586,10 +586,12 @@
   endfunction
 
   // A pair is measured when both sweeps were offered back to back with no
-  // packet between them, and the first sweep carries no error flag.
+  // packet between them, and the first sweep carries none of flags 0 to 6.
+  // PEAKS_DROPPED leaves the timing alone, as a pair takes 2064 + D cycles
+  // whatever the candidate count.
   function automatic void sweep_started(longint at_edge);
     int cycles;
-    if (start_valid && start_clean && obs_mark_seen && ref_mark_seen && model.last_flags == 0
+    if (start_valid && start_clean && obs_mark_seen && ref_mark_seen && model.last_flags[6:0] == 0
         && packet_beats_seen == start_packets) begin
       cycles = int'(at_edge - start_edge - (withheld_total - start_withheld));
       if (pairs_measured == 0 || cycles < pair_cycles_min) pair_cycles_min = cycles;
@@ -1115,7 +1117,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 0, "register packet flagged");
+    require(model.last_flags[6:0] == 0, "register packet flagged");
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
@@ -1133,7 +1135,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "unknown address not flagged");
+    require(model.last_flags[6:0] == 8'h20, "unknown address not flagged");
 
     // full mask load
     step_name = "full mask load";
@@ -1145,7 +1147,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 0, "full mask load flagged");
+    require(model.last_flags[6:0] == 0, "full mask load flagged");
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
@@ -1157,20 +1159,20 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "odd mask packet not flagged");
+    require(model.last_flags[6:0] == 8'h20, "odd mask packet not flagged");
     foreach (mask_value[b]) mask_value[b] = stim.random_range(-1000, 8000);
     stim.queue_mask(509, mask_value, 5, 0);
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "mask packet past word 511 not flagged");
+    require(model.last_flags[6:0] == 8'h20, "mask packet past word 511 not flagged");
     stim.queue_mask(100, mask_value, 0, 0);
     stim.queue_mask(200, mask_value, 40, 0);
     stim.queue_register(ADDR_CONTROL, 1);
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 0, "mask packets flagged");
+    require(model.last_flags[6:0] == 0, "mask packets flagged");
 
     // writes queued behind a sweep apply to the next one
     step_name = "writes behind a sweep";
@@ -1366,11 +1368,13 @@
   endtask
 
   // one error case, then a clean sweep
+  // The checks of the planned flags read flags 0 to 6, because PEAKS_DROPPED
+  // follows the candidate count that the random spectra happen to give.
   task automatic clean_sweep();
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 0, $sformatf("clean sweep flagged %02h", model.last_flags));
+    require(model.last_flags[6:0] == 0, $sformatf("clean sweep flagged %02h", model.last_flags));
   endtask
 
   task automatic framed_sweep(int obs_beats, int obs_last_at, int ref_beats, int ref_last_at,
@@ -1379,7 +1383,7 @@
     stim.queue_obs_beats(0, obs_beats, obs_last_at);
     stim.queue_ref_beats(0, ref_beats, ref_last_at);
     wait_idle();
-    require(model.last_flags == flags,
+    require(model.last_flags[6:0] == flags,
             $sformatf("stimulus gave flags %02h, planned %02h", model.last_flags, flags));
     clean_sweep();
   endtask
@@ -1410,7 +1414,7 @@
     stim.queue_register(ADDR_GAIN, 32'(300));
     stim.queue_dump(1);
     wait_idle();
-    require(model.last_flags == 8'h01 && model.gain == 300, "packets during a drop");
+    require(model.last_flags[6:0] == 8'h01 && model.gain == 300, "packets during a drop");
     clean_sweep();
 
     step_name = "late tlast";
@@ -1427,7 +1431,7 @@
     stim.push_obs(stim.register_beat(ADDR_CONTROL, 32'h0000_0003, 1), 1, 1, 0);
     stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
     wait_idle();
-    require(model.last_flags == 8'h02, "late tlast over packet beats");
+    require(model.last_flags[6:0] == 8'h02, "late tlast over packet beats");
     clean_sweep();
 
     // long drop on each port
@@ -1441,7 +1445,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
+    require(model.last_flags[6:0] == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
             "long drop on obs");
     clean_sweep();
 
@@ -1455,7 +1459,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
+    require(model.last_flags[6:0] == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
             "long drop on ref");
     clean_sweep();
 
@@ -1472,7 +1476,7 @@
       stim.queue_sweep();
     end
     wait_idle();
-    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + 2 * SWEEP_BEATS,
+    require(model.last_flags[6:0] == 8'h40 && model.discarded_beats == discarded + 2 * SWEEP_BEATS,
             "two lost observation tlasts");
     clean_sweep();
 
@@ -1485,7 +1489,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h40, "early tlast with a lost reference tlast");
+    require(model.last_flags[6:0] == 8'h40, "early tlast with a lost reference tlast");
     clean_sweep();
 
     // packets inside a sweep are discarded
@@ -1505,7 +1509,7 @@
     stim.queue_obs_beats(2047, 1, 2047);
     stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
     wait_idle();
-    require(model.last_flags == 8'h10 && model.gain == 300, "packet inside a sweep");
+    require(model.last_flags[6:0] == 8'h10 && model.gain == 300, "packet inside a sweep");
     clean_sweep();
 
     // reserved opcodes
@@ -1524,7 +1528,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "reserved opcode not flagged");
+    require(model.last_flags[6:0] == 8'h20, "reserved opcode not flagged");
     clean_sweep();
 
     // long dump packet is executed and flagged
@@ -1533,7 +1537,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "long dump packet not flagged");
+    require(model.last_flags[6:0] == 8'h20, "long dump packet not flagged");
     clean_sweep();
 
     step_name = "unknown address and odd mask packet";
@@ -1551,7 +1555,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "packet error not flagged");
+    require(model.last_flags[6:0] == 8'h20, "packet error not flagged");
     clean_sweep();
   endtask
 
@@ -1687,7 +1691,7 @@
     stim.queue_obs_beats(0, 1001, 1000);
     stim.queue_ref_beats(0, 1001, 1000);
     wait_idle();
-    require(model.last_flags == 8'h05 && model.direct, "early first sweep");
+    require(model.last_flags[6:0] == 8'h05 && model.direct, "early first sweep");
 
     step_name = "averaging with k 7";
     for (int s = 0; s < 4; s++) begin
@@ -1711,7 +1715,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.direct && model.last_flags == 8'h20, "flagged sweep left direct mode");
+    require(model.direct && model.last_flags[6:0] == 8'h20, "flagged sweep left direct mode");
     stim.workload_spectra();
     stim.queue_sweep();
     stim.workload_spectra();
@@ -1860,6 +1864,8 @@
              model.flag_count[0], model.flag_count[1], model.flag_count[2], model.flag_count[3]);
     $display("BENCH flags seen: packet in sweep %0d, packet error %0d, sweep discarded %0d",
              model.flag_count[4], model.flag_count[5], model.flag_count[6]);
+    $display("BENCH flags seen: peaks dropped %0d of %0d summaries",
+             model.flag_count[7], model.sweeps_ended);
     $display("BENCH pairs measured %0d (cycles %0d to %0d), latency measured %0d (cycles %0d to %0d)",
              pairs_measured, pair_cycles_min, pair_cycles_max, latency_count, latency_min, latency_max);
     $display("BENCH ports open %0d to %0d cycles after reset", open_delay_min, open_delay_max);
