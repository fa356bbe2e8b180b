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
@@ -254,6 +254,15 @@
       ref_bin[$urandom_range(SWEEP_BINS - 1)] = noise_iq(random_range(100, 32767));
   endfunction
 
+  // Fewer than D tones over a silent observation and a full-scale
+  // reference. The reference stays above every mask value and margin that
+  // the workload writes, so only the tones and bin 0 can be candidates.
+  function void sparse_spectra(int tones);
+    probe_background();
+    for (int k = 0; k < tones; k++)
+      set_probe(3 + 85 * k + random_range(0, 40), noise_iq(random_range(100, 32767)), iq(0, 0));
+  endfunction
+
   function void random_configuration();
     logic [63:0] beats [$];
     logic [7:0]  address;
@@ -401,6 +410,7 @@
   int     ready_burst_max;
   int     ready_low_left;
   bit     ready_force_low;
+  bit     ready_hold_summary;    // rpt_tready low while a sweep summary is valid
   bit     sweep_pulse [0:255];   // rpt_tready low this many cycles after a sweep's last beat
   bit     dump_pulse [0:511];    // and after a dump packet
 
@@ -436,6 +446,10 @@
   int     dumps_checked;
   int     resets_applied;
   int     abandoned_words;
+  logic [63:0] summary_words [$];   // every sweep summary sent since the last reset
+  longint summary_edge;
+  logic [63:0] trailer_word;
+  logic [65:0] sent_word;           // last report word transferred, with tlast and tuser
 
   // cycles per pair
   bit     obs_open;
@@ -490,6 +504,7 @@
     longint next_edge;
     next_edge = edge_count + 1;
     if (ready_force_low) return 1'b0;
+    if (ready_hold_summary && rpt_tvalid && rpt_tlast && !rpt_tuser) return 1'b0;
     if (next_edge - last_sweep_end_edge < 256 && sweep_pulse[8'(next_edge - last_sweep_end_edge)])
       return 1'b0;
     if (next_edge - last_dump_edge < 512 && dump_pulse[9'(next_edge - last_dump_edge)])
@@ -574,8 +589,16 @@
                      words_checked, describe(want.data, want.last, want.user), want.last, want.user,
                      describe(rpt_tdata, rpt_tlast, rpt_tuser), rpt_tlast, rpt_tuser));
     words_checked++;
-    if (want.last && !want.user) sweeps_checked++;
-    if (want.last && want.user) dumps_checked++;
+    if (want.last && !want.user) begin
+      sweeps_checked++;
+      summary_words.push_back(rpt_tdata);
+      summary_edge = edge_count;
+    end
+    if (want.last && want.user) begin
+      dumps_checked++;
+      trailer_word = rpt_tdata;
+    end
+    sent_word = {rpt_tdata, rpt_tlast, rpt_tuser};
     if (want.user && !want.last) stored_words_seen++;
     if (want.last && !want.user && rpt_tdata[39:28] > 63) begin
       if (depth_sweeps != 0 && depth_seen != int'(rpt_tdata[61:56]))
@@ -586,10 +609,12 @@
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
@@ -640,6 +665,7 @@
   function automatic void reset_monitor();
     abandoned_words += model.expected.size();
     model.reset();
+    summary_words.delete();
     start_valid   = 0;
     latency_armed = 0;
     obs_open      = 0;
@@ -1115,7 +1141,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 0, "register packet flagged");
+    require(model.last_flags[6:0] == 0, "register packet flagged");
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
@@ -1133,7 +1159,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "unknown address not flagged");
+    require(model.last_flags[6:0] == 8'h20, "unknown address not flagged");
 
     // full mask load
     step_name = "full mask load";
@@ -1145,7 +1171,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 0, "full mask load flagged");
+    require(model.last_flags[6:0] == 0, "full mask load flagged");
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
@@ -1157,20 +1183,20 @@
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
@@ -1187,6 +1213,8 @@
 
   task automatic test_workload();
     int    sweeps;
+    int    dropped_set;
+    int    dropped_clear;
     string summary;
     step_name = "workload";
     stim.gap_permille  = 15;
@@ -1199,7 +1227,9 @@
                           {15'd0, 1'b1, 4'd0, 12'($urandom_range(SWEEP_BINS - 1))});
     stim.queue_register(ADDR_TOLERANCE, 3);
     stim.queue_register(ADDR_AVG_SHIFT, 2);
-    sweeps = 36;
+    sweeps        = 36;
+    dropped_set   = 0;
+    dropped_clear = 0;
     for (int s = 0; s < sweeps; s++) begin
       step_name = $sformatf("workload sweep %0d", s);
       if (s % 6 == 5) stim.random_configuration();
@@ -1209,8 +1239,30 @@
       stim.queue_sweep();
       wait_queue_below(1200);
     end
+
+    // sparse and dense sweeps in turn
+    // The workload spectra seldom leave D or fewer candidates, so PEAKS_DROPPED
+    // is cleared by sparse sweeps. RESTART makes a sparse sweep independent
+    // of the averages and lets the next dense sweep write its noise directly.
+    // The tail comes after the measured sweeps, so their pairs are unchanged.
+    for (int s = 0; s < 6; s++) begin
+      step_name = $sformatf("workload tail sweep %0d", s);
+      stim.queue_register(ADDR_CONTROL, 3);
+      if (s % 2 == 0) stim.sparse_spectra(stim.random_range(0, expected_depth - 1));
+      else stim.workload_spectra();
+      stim.queue_sweep();
+      wait_queue_below(1200);
+    end
     wait_idle();
 
+    foreach (summary_words[k]) begin
+      if (summary_words[k][6:0] == 0 && summary_words[k][7]) dropped_set++;
+      if (summary_words[k][7:0] == 0) dropped_clear++;
+    end
+    require(dropped_set > 0 && dropped_clear > 0,
+            $sformatf("PEAKS_DROPPED set on %0d and clear on %0d summaries without other flags",
+                      dropped_set, dropped_clear));
+
     summary = {$sformatf("BENCH workload gaps %0d per mille of beats (1 to %0d cycles), ",
                          stim.gap_permille, stim.gap_max),
                $sformatf("rpt_tready low %0d per mille of cycles (1 to %0d cycles), ",
@@ -1219,6 +1271,8 @@
                          withheld_total, edge_count, pairs_measured, depth_seen),
                $sformatf("cycles per pair %0d, less the depth %0d", pair_cycles_max, pair_cycles_max - depth_seen)};
     $display("%s", summary);
+    $display("BENCH workload PEAKS_DROPPED set on %0d and clear on %0d of %0d summaries without other flags",
+             dropped_set, dropped_clear, summary_words.size());
   endtask
 
   task automatic after_reset_stimulus(int variant);
@@ -1366,11 +1420,13 @@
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
@@ -1379,7 +1435,7 @@
     stim.queue_obs_beats(0, obs_beats, obs_last_at);
     stim.queue_ref_beats(0, ref_beats, ref_last_at);
     wait_idle();
-    require(model.last_flags == flags,
+    require(model.last_flags[6:0] == flags,
             $sformatf("stimulus gave flags %02h, planned %02h", model.last_flags, flags));
     clean_sweep();
   endtask
@@ -1410,7 +1466,7 @@
     stim.queue_register(ADDR_GAIN, 32'(300));
     stim.queue_dump(1);
     wait_idle();
-    require(model.last_flags == 8'h01 && model.gain == 300, "packets during a drop");
+    require(model.last_flags[6:0] == 8'h01 && model.gain == 300, "packets during a drop");
     clean_sweep();
 
     step_name = "late tlast";
@@ -1427,7 +1483,7 @@
     stim.push_obs(stim.register_beat(ADDR_CONTROL, 32'h0000_0003, 1), 1, 1, 0);
     stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
     wait_idle();
-    require(model.last_flags == 8'h02, "late tlast over packet beats");
+    require(model.last_flags[6:0] == 8'h02, "late tlast over packet beats");
     clean_sweep();
 
     // long drop on each port
@@ -1441,7 +1497,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
+    require(model.last_flags[6:0] == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
             "long drop on obs");
     clean_sweep();
 
@@ -1455,7 +1511,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
+    require(model.last_flags[6:0] == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
             "long drop on ref");
     clean_sweep();
 
@@ -1472,7 +1528,7 @@
       stim.queue_sweep();
     end
     wait_idle();
-    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + 2 * SWEEP_BEATS,
+    require(model.last_flags[6:0] == 8'h40 && model.discarded_beats == discarded + 2 * SWEEP_BEATS,
             "two lost observation tlasts");
     clean_sweep();
 
@@ -1485,7 +1541,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h40, "early tlast with a lost reference tlast");
+    require(model.last_flags[6:0] == 8'h40, "early tlast with a lost reference tlast");
     clean_sweep();
 
     // packets inside a sweep are discarded
@@ -1505,7 +1561,7 @@
     stim.queue_obs_beats(2047, 1, 2047);
     stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
     wait_idle();
-    require(model.last_flags == 8'h10 && model.gain == 300, "packet inside a sweep");
+    require(model.last_flags[6:0] == 8'h10 && model.gain == 300, "packet inside a sweep");
     clean_sweep();
 
     // reserved opcodes
@@ -1524,7 +1580,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "reserved opcode not flagged");
+    require(model.last_flags[6:0] == 8'h20, "reserved opcode not flagged");
     clean_sweep();
 
     // long dump packet is executed and flagged
@@ -1533,7 +1589,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "long dump packet not flagged");
+    require(model.last_flags[6:0] == 8'h20, "long dump packet not flagged");
     clean_sweep();
 
     step_name = "unknown address and odd mask packet";
@@ -1551,7 +1607,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.last_flags == 8'h20, "packet error not flagged");
+    require(model.last_flags[6:0] == 8'h20, "packet error not flagged");
     clean_sweep();
   endtask
 
@@ -1687,7 +1743,7 @@
     stim.queue_obs_beats(0, 1001, 1000);
     stim.queue_ref_beats(0, 1001, 1000);
     wait_idle();
-    require(model.last_flags == 8'h05 && model.direct, "early first sweep");
+    require(model.last_flags[6:0] == 8'h05 && model.direct, "early first sweep");
 
     step_name = "averaging with k 7";
     for (int s = 0; s < 4; s++) begin
@@ -1711,7 +1767,7 @@
     stim.workload_spectra();
     stim.queue_sweep();
     wait_idle();
-    require(model.direct && model.last_flags == 8'h20, "flagged sweep left direct mode");
+    require(model.direct && model.last_flags[6:0] == 8'h20, "flagged sweep left direct mode");
     stim.workload_spectra();
     stim.queue_sweep();
     stim.workload_spectra();
@@ -1752,6 +1808,479 @@
     $display("BENCH latency %0d cycles", latency_max);
   endtask
 
+  // Probes sit on even bins below `span`, spread evenly, with random
+  // amplitudes from `low` to `high`. At 2048 probes over the full sweep every
+  // even bin is a candidate, the most that a sweep can hold.
+  function automatic void spread_probes(int count, int span, int low, int high);
+    int bin;
+    for (int k = 0; k < count; k++) begin
+      bin = 2 * ((k * (span / 2)) / count);
+      stim.set_probe(bin, iq(stim.random_range(low, high), 0), iq(0, 0));
+    end
+  endfunction
+
+  function automatic logic [63:0] planned_summary(int number, int candidates, logic [7:0] flags);
+    int peaks;
+    peaks = (candidates < expected_depth) ? candidates : expected_depth;
+    return {2'b10, 6'(peaks), 16'(number), 12'(candidates), 20'd0, flags};
+  endfunction
+
+  // Checks the summary that the port sent for sweep `number` against the
+  // bench's own plan, on top of the model comparison.
+  function automatic logic [63:0] planned_check(string name, int number, int candidates,
+                                                logic [7:0] flags);
+    logic [63:0] want;
+    logic [63:0] got;
+    want = planned_summary(number, candidates, flags);
+    require(summary_words.size() > number, $sformatf("%s: no summary for sweep %0d", name, number));
+    got = summary_words[number];
+    if (got !== want)
+      fail($sformatf("%s: summary %016h, planned %016h (candidates %0d, flags %02h)",
+                     name, got, want, candidates, flags));
+    return got;
+  endfunction
+
+  function automatic void check_summary(string name, int number, int candidates, logic [7:0] flags);
+    logic [63:0] got;
+    got = planned_check(name, number, candidates, flags);
+    $display("BENCH dropped sweep %2d candidates %4d peaks %2d flags %02h PEAKS_DROPPED %0b: %s",
+             number, got[39:28], got[61:56], got[7:0], got[7], name);
+  endfunction
+
+  task automatic dropped_sweep(string name, int candidates, logic [7:0] flags);
+    int number;
+    number = summary_words.size();
+    wait_idle();
+    check_summary(name, number, candidates, flags);
+  endtask
+
+  // full sweep with `count` probes
+  task automatic queue_probe_sweep(int count, int low, int high);
+    stim.probe_background();
+    spread_probes(count, SWEEP_BINS, low, high);
+    stim.queue_sweep();
+  endtask
+
+  // Sweep ending at beat `last_beat` on the early ports, with `count` probes
+  // of which the last rises on the last delivered bin. That bin is a
+  // candidate only because its right neighbour was not delivered.
+  task automatic queue_early_sweep(int count, int last_beat, bit obs_early, bit ref_early);
+    int last_bin;
+    last_bin = 2 * last_beat + 1;
+    stim.probe_background();
+    spread_probes(count - 1, last_bin - 1, 200, 30000);
+    stim.set_probe(last_bin, iq(stim.random_range(200, 30000), 0), iq(0, 0));
+    stim.queue_obs_beats(0, obs_early ? last_beat + 1 : SWEEP_BEATS,
+                         obs_early ? last_beat : SWEEP_BEATS - 1);
+    stim.queue_ref_beats(0, ref_early ? last_beat + 1 : SWEEP_BEATS,
+                         ref_early ? last_beat : SWEEP_BEATS - 1);
+  endtask
+
+  // Direct mode is visible at the ports only through the averages. Each
+  // probe level is far from the one before, so at k = 2 every averaged
+  // probe differs from its directly written value.
+  function automatic void check_mode(string name, bit was_direct, int probe_bins [$]);
+    int written;
+    int level;
+    require(model.last_direct == was_direct,
+            $sformatf("%s: model wrote %s", name, model.last_direct ? "directly" : "averaged"));
+    foreach (probe_bins[k]) begin
+      level   = stim.level_of(stim.obs_bin[probe_bins[k]]);
+      written = model.avg_obs[probe_bins[k]];
+      if (was_direct)
+        require(written == level, $sformatf("%s: bin %0d not written directly", name, probe_bins[k]));
+      else
+        require(written != level,
+                $sformatf("%s: bin %0d average equals its level %0d", name, probe_bins[k], level));
+    end
+    $display("BENCH dropped sweep %2d %s, bin %0d average %5d, level %5d: %s", summary_words.size() - 1,
+             was_direct ? "written directly" : "averaged", probe_bins[0],
+             model.avg_obs[probe_bins[0]], stim.level_of(stim.obs_bin[probe_bins[0]]), name);
+  endfunction
+
+  // Sweeps N and N+1 are queued back to back by the caller, with rpt_tready
+  // low from before N's first report or while a summary is valid. It rises
+  // `stall` cycles after N's last beat.
+  task automatic stalled_pair(string name, int stall, int first_count, logic [7:0] first_flags,
+                              int second_count, logic [7:0] second_flags);
+    int     number;
+    int     ended;
+    longint first_end;
+    longint second_end;
+    longint withheld_first;
+    longint withheld_second;
+    longint sent;
+    logic [63:0] first_word;
+    logic [63:0] second_word;
+    string  timing;
+    string  held;
+    held   = ready_force_low ? "from the first report" : "on the summary";
+    number = summary_words.size();
+    wait_sweep_end(1);
+    first_end  = last_sweep_end_edge;
+    withheld_first = withheld_total;
+    ended      = model.sweeps_ended;
+    second_end = -1;
+    sent       = rpt_transfers;
+    while (edge_count < first_end + stall) begin
+      tick();
+      if (second_end < 0 && model.sweeps_ended > ended) begin
+        second_end      = last_sweep_end_edge;
+        withheld_second = withheld_total;
+      end
+    end
+    if (ready_force_low)
+      require(rpt_transfers == sent, $sformatf("%s: report words sent while rpt_tready was low", name));
+    else
+      require(summary_words.size() == number, $sformatf("%s: summary sent while rpt_tready was low", name));
+    ready_force_low    = 0;
+    ready_hold_summary = 0;
+    if (second_end < 0) begin
+      wait_sweep_end(1);
+      second_end      = last_sweep_end_edge;
+      withheld_second = withheld_total;
+    end
+    wait_idle();
+    first_word  = planned_check(name, number, first_count, first_flags);
+    second_word = planned_check(name, number + 1, second_count, second_flags);
+    timing = (second_end - first_end <= stall) ? "during the stall" : "after the stall";
+    $display("BENCH dropped stalled pair %0d and %0d: candidates %0d and %0d, flags %02h and %02h, %s",
+             number, number + 1, first_word[39:28], second_word[39:28], first_word[7:0],
+             second_word[7:0], name);
+    $display("BENCH dropped   rpt_tready low %s to %0d cycles after the last beat of sweep %0d, that of sweep %0d taken %0d cycles after it (%s), %0d less the withheld cycles",
+             held, stall, number, number + 1, second_end - first_end, timing,
+             second_end - first_end - (withheld_second - withheld_first));
+  endtask
+
+  // Dump right behind two flagged sweeps, from an empty peak list
+  task automatic dump_after_flagged(int stored);
+    int first;
+    int stored_before;
+    int set_count;
+    string name;
+    name = $sformatf("dump of %0d", stored);
+    step_name = name;
+    begin_reset();
+    end_reset(4);
+    first = stored - 2 * expected_depth;
+    stored_before = stored_words_seen;
+    queue_probe_sweep(first, 200, 30000);
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    queue_probe_sweep(4 * expected_depth + 8, 200, 30000);
+    stim.queue_dump(1);
+    wait_idle();
+    void'(planned_check(name, 0, first, 8'h00));
+    void'(planned_check(name, 1, expected_depth + 1, 8'h80));
+    void'(planned_check(name, 2, 4 * expected_depth + 8, 8'h80));
+    require(model.peak_list.size() == stored && stored_words_seen - stored_before == stored,
+            $sformatf("%s: %0d stored reports sent, %0d planned", name, stored_words_seen - stored_before,
+                      stored));
+    require(trailer_word === {2'b11, 53'd0, 9'(stored)},
+            $sformatf("%s: trailer %016h", name, trailer_word));
+    set_count = 0;
+    foreach (model.peak_list[k]) set_count += int'(model.peak_list[k][7]);
+    require(set_count > 0 && set_count < stored,
+            $sformatf("%s: excess bit 7 set in %0d of %0d stored reports", name, set_count, stored));
+    $display("BENCH dropped dump of %0d stored reports after sweeps of %0d, %0d and %0d candidates: trailer %016h bit 7 %0b, excess bit 7 set in %0d and clear in %0d",
+             stored, first, expected_depth + 1, 4 * expected_depth + 8, trailer_word, trailer_word[7],
+             set_count, stored - set_count);
+  endtask
+
+  function automatic string word_name(logic [63:0] data);
+    if (data[63:62] == 2'b10) return $sformatf("summary flags %02h", data[7:0]);
+    return $sformatf("peak rank %0d", data[61:56]);
+  endfunction
+
+  // A flagged sweep, then rst_n low for four cycles, first sampled low
+  // `offset` cycles after the transfer of the sweep's last beat. A sweep of
+  // `next_count` candidates follows the reset.
+  task automatic reset_after_flagged(string mode, int offset, int flagged_count, int next_count);
+    int          due;
+    int          sent;
+    int          checked;
+    int          ended;
+    bit          head_valid;
+    logic [65:0] head;
+    logic [65:0] last_sent;
+    logic [63:0] held;
+    logic [63:0] got;
+    string       head_text;
+    string       held_text;
+    report_t     abandoned [$];
+    step_name = $sformatf("reset %s at offset %0d", mode, offset);
+    ready_force_low    = mode == "rpt_tready low";
+    ready_hold_summary = mode == "summary held";
+    queue_probe_sweep(flagged_count, 200, 30000);
+    wait_sweep_end(1);
+    require(model.last_candidates == flagged_count, $sformatf("%s: flagged sweep has %0d candidates",
+                                                              step_name, model.last_candidates));
+    due = model.expected.size();
+    wait_cycles(offset - 1);
+
+    // what the reset edge finds
+    sent       = due - model.expected.size();
+    head_valid = rpt_tvalid;
+    head       = {rpt_tdata, rpt_tlast, rpt_tuser};
+    last_sent  = sent_word;
+    abandoned  = model.expected;
+    if (mode == "summary held")
+      require(head_valid && head[1] && head[9],
+              $sformatf("%s: no flagged summary held at the reset", step_name));
+    begin_reset();
+    ready_force_low    = 0;
+    ready_hold_summary = 0;
+    queue_probe_sweep(next_count, 200, 30000);
+    ended = model.sweeps_ended;
+
+    // rpt_tlast and rpt_tuser are cleared in the first four cycles, and the
+    // port then holds its word until the next sweep's first report.
+    wait_cycles(4);
+    require(!rpt_tvalid && !rpt_tlast && !rpt_tuser,
+            $sformatf("%s: after four reset cycles rpt_tvalid %0b rpt_tlast %0b rpt_tuser %0b", step_name,
+                      rpt_tvalid, rpt_tlast, rpt_tuser));
+    held = rpt_tdata;
+    rst_n = 1'b1;
+    checked = words_checked;
+    while (!rpt_tvalid) begin
+      tick();
+      if (!rpt_tvalid && (rpt_tdata !== held || rpt_tlast !== 1'b0 || rpt_tuser !== 1'b0))
+        fail($sformatf("%s: idle report port after reset changed from %016h to %s", step_name, held,
+                       describe(rpt_tdata, rpt_tlast, rpt_tuser)));
+      if (edge_count - last_activity_edge > 6000) fail("no report word for 6000 cycles after reset");
+    end
+
+    // nothing of the abandoned sweep after the reset
+    require(model.expected.size() != 0 && model.sweeps_ended == ended + 1,
+            $sformatf("%s: word valid before the next sweep ended: %s", step_name,
+                      describe(rpt_tdata, rpt_tlast, rpt_tuser)));
+    require(rpt_tdata === model.expected[0].data && rpt_tlast === model.expected[0].last,
+            $sformatf("%s: first word after reset %s, expected %s", step_name,
+                      describe(rpt_tdata, rpt_tlast, rpt_tuser),
+                      describe(model.expected[0].data, model.expected[0].last, model.expected[0].user)));
+    wait_idle();
+    require(words_checked - checked == (next_count < expected_depth ? next_count : expected_depth) + 1,
+            $sformatf("%s: %0d words after reset", step_name, words_checked - checked));
+    got = planned_check(step_name, 0, next_count, 8'h00);
+
+    // The idle word after a reset is printed, not checked. The first reset
+    // edges can move an unsent word of the abandoned sweep onto the port.
+    if (!head_valid) head_text = "no word valid";
+    else head_text = {word_name(head[65:2]), " valid"};
+    held_text = $sformatf("%016h", held);
+    if (held === last_sent[65:2]) held_text = "the last word sent";
+    foreach (abandoned[k])
+      if (held === abandoned[k].data)
+        held_text = (k == 0 && head_valid) ? "the withdrawn word" : {"unsent ", word_name(held)};
+    $display("BENCH reset offset %2d, %s: flagged sweep of %0d candidates, %0d of %0d words sent, %s at the reset, idle rpt_tdata after it %s; next summary sweep %0d candidates %0d flags %02h",
+             offset, mode, flagged_count, sent, due, head_text, held_text, got[55:40], got[39:28], got[7:0]);
+  endtask
+
+  task automatic test_dropped_reset();
+    int settle;
+    int flagged [4];
+    stim.gap_permille  = 0;
+    ready_low_permille = 0;
+
+    dump_after_flagged(127);
+    dump_after_flagged(128);
+
+    // offsets run to the edge after the summary's transfer
+    step_name = "reset calibration";
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    wait_idle();
+    settle = int'(summary_edge - last_sweep_end_edge);
+    $display("BENCH reset calibration: summary of a flagged sweep sent %0d cycles after its last beat", settle);
+    flagged = '{expected_depth + 1, 64, 4 * expected_depth + 8, SWEEP_BINS / 2};
+    for (int offset = 1; offset <= settle + 1; offset++)
+      reset_after_flagged("rpt_tready high", offset, flagged[offset % 4],
+                          (offset % 2 == 0) ? expected_depth : stim.random_range(0, expected_depth - 1));
+    for (int offset = 1; offset <= settle + 1; offset++)
+      reset_after_flagged("rpt_tready low", offset, flagged[offset % 4],
+                          (offset % 2 == 0) ? expected_depth : stim.random_range(0, expected_depth - 1));
+    for (int offset = settle; offset <= settle + 8; offset++)
+      reset_after_flagged("summary held", offset, flagged[offset % 4],
+                          (offset % 2 == 0) ? expected_depth : stim.random_range(0, expected_depth - 1));
+    $display("BENCH reset offsets 1 to %0d with rpt_tready high and with it low, %0d to %0d with the summary held: %0d resets, each followed by sweep 0 with flag 7 clear",
+             settle + 1, settle, settle + 8, 2 * (settle + 1) + 9);
+  endtask
+
+  task automatic test_dropped();
+    int probe_bins [$];
+    int number;
+    int count;
+    step_name = "direct mode";
+    stim.gap_permille  = 0;
+    ready_low_permille = 0;
+
+    // direct mode ends on PEAKS_DROPPED alone
+    // The probe levels go low, high, low and so on.
+    stim.queue_register(ADDR_AVG_SHIFT, 2);
+    for (int k = 0; k < expected_depth + 1; k++) probe_bins.push_back(6 + 80 * k);
+    stim.probe_background();
+    foreach (probe_bins[k]) stim.set_probe(probe_bins[k], iq(stim.random_range(40, 400), 0), iq(0, 0));
+    stim.queue_sweep();
+    dropped_sweep("first sweep after reset, D+1", expected_depth + 1, 8'h80);
+    check_mode("first sweep after reset, D+1", 1, probe_bins);
+    require(!model.direct, "PEAKS_DROPPED held direct mode");
+
+    stim.probe_background();
+    foreach (probe_bins[k]) stim.set_probe(probe_bins[k], iq(stim.random_range(4000, 30000), 0), iq(0, 0));
+    stim.queue_sweep();
+    dropped_sweep("next sweep, D+1", expected_depth + 1, 8'h80);
+    check_mode("next sweep, D+1", 0, probe_bins);
+
+    // RESTART with a packet error
+    stim.queue_register(ADDR_CONTROL, 2);
+    stim.queue_register(8'h07, 0);
+    stim.probe_background();
+    foreach (probe_bins[k]) stim.set_probe(probe_bins[k], iq(stim.random_range(40, 400), 0), iq(0, 0));
+    stim.queue_sweep();
+    dropped_sweep("restart and packet error, D+1", expected_depth + 1, 8'hA0);
+    check_mode("restart and packet error, D+1", 1, probe_bins);
+    require(model.direct, "packet error with PEAKS_DROPPED left direct mode");
+
+    stim.probe_background();
+    foreach (probe_bins[k]) stim.set_probe(probe_bins[k], iq(stim.random_range(4000, 30000), 0), iq(0, 0));
+    stim.queue_sweep();
+    dropped_sweep("direct again, D+1", expected_depth + 1, 8'h80);
+    check_mode("direct again, D+1", 1, probe_bins);
+
+    stim.probe_background();
+    foreach (probe_bins[k]) stim.set_probe(probe_bins[k], iq(stim.random_range(40, 400), 0), iq(0, 0));
+    stim.queue_sweep();
+    dropped_sweep("averaging again, D+1", expected_depth + 1, 8'h80);
+    check_mode("averaging again, D+1", 0, probe_bins);
+
+    // candidate counts
+    // With k at 0 every average equals its level, so the probes alone set
+    // the count.
+    step_name = "candidate counts";
+    stim.queue_register(ADDR_AVG_SHIFT, 0);
+    queue_probe_sweep(expected_depth - 1, 200, 30000);
+    dropped_sweep("D-1", expected_depth - 1, 8'h00);
+    queue_probe_sweep(expected_depth, 200, 30000);
+    dropped_sweep("D", expected_depth, 8'h00);
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    dropped_sweep("D+1", expected_depth + 1, 8'h80);
+    queue_probe_sweep(4 * expected_depth + 8, 200, 30000);
+    dropped_sweep("4D+8", 4 * expected_depth + 8, 8'h80);
+    queue_probe_sweep(SWEEP_BINS / 2, 200, 30000);
+    dropped_sweep("every even bin", SWEEP_BINS / 2, 8'h80);
+
+    // early sweeps
+    step_name = "early sweeps";
+    queue_early_sweep(expected_depth + 1, 700, 1, 0);
+    dropped_sweep("observation early, D+1", expected_depth + 1, 8'h81);
+    queue_early_sweep(expected_depth, 1000, 1, 1);
+    dropped_sweep("both early, D", expected_depth, 8'h05);
+    queue_early_sweep(600, 1500, 0, 1);
+    dropped_sweep("reference early, 600", 600, 8'h84);
+    queue_early_sweep(expected_depth - 1, 300, 0, 1);
+    dropped_sweep("reference early, D-1", expected_depth - 1, 8'h04);
+
+    // back to back, flag 1, 0, 1, 0, 1
+    step_name = "back to back";
+    number = summary_words.size();
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    queue_probe_sweep(expected_depth, 200, 30000);
+    queue_probe_sweep(SWEEP_BINS / 2, 200, 30000);
+    stim.fill_spectra(iq(0, 0), iq(-32768, -32768));
+    stim.queue_sweep();
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    wait_idle();
+    check_summary("back to back 1, D+1", number, expected_depth + 1, 8'h80);
+    check_summary("back to back 2, D", number + 1, expected_depth, 8'h00);
+    check_summary("back to back 3, every even bin", number + 2, SWEEP_BINS / 2, 8'h80);
+    check_summary("back to back 4, none", number + 3, 0, 8'h00);
+    check_summary("back to back 5, D+1", number + 4, expected_depth + 1, 8'h80);
+
+    // back to back with the report port stalled
+    step_name = "stalled pairs";
+    ready_force_low = 1;
+    queue_probe_sweep(4 * expected_depth + 8, 200, 30000);
+    stim.probe_background();
+    stim.queue_obs_beats(0, 1, 0);
+    stim.queue_ref_beats(0, 1, 0);
+    stalled_pair("flagged, then beat 0 on both ports", 400, 4 * expected_depth + 8, 8'h80, 0, 8'h05);
+
+    ready_force_low = 1;
+    queue_probe_sweep(SWEEP_BINS / 2, 200, 30000);
+    stim.probe_background();
+    stim.queue_obs_beats(0, 1, 0);
+    stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
+    stalled_pair("flagged, then beat 0 on the observation port", 400, SWEEP_BINS / 2, 8'h80, 0, 8'h01);
+
+    ready_force_low = 1;
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    stim.probe_background();
+    stim.queue_obs_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
+    stim.queue_ref_beats(0, 1, 0);
+    stalled_pair("flagged, then beat 0 on the reference port", 400, expected_depth + 1, 8'h80, 0, 8'h04);
+
+    ready_force_low = 1;
+    queue_probe_sweep(3, 200, 30000);
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    stalled_pair("3 candidates, then flagged", SWEEP_BEATS + 16 + expected_depth + 200, 3, 8'h00,
+                 expected_depth + 1, 8'h80);
+
+    ready_force_low = 1;
+    queue_probe_sweep(0, 200, 30000);
+    queue_probe_sweep(SWEEP_BINS / 2, 200, 30000);
+    stalled_pair("none, then flagged", SWEEP_BEATS + 16 + expected_depth + 200, 0, 8'h00,
+                 SWEEP_BINS / 2, 8'h80);
+
+    // With rpt_tready low only on summaries, N's peak reports leave first
+    // and its summary waits at the port while N+1 is offered.
+    ready_hold_summary = 1;
+    queue_probe_sweep(4 * expected_depth + 8, 200, 30000);
+    stim.probe_background();
+    stim.queue_obs_beats(0, 1, 0);
+    stim.queue_ref_beats(0, 1, 0);
+    stalled_pair("flagged, then beat 0 on both ports", 400, 4 * expected_depth + 8, 8'h80, 0, 8'h05);
+
+    ready_hold_summary = 1;
+    queue_probe_sweep(3, 200, 30000);
+    queue_probe_sweep(expected_depth + 1, 200, 30000);
+    stalled_pair("3 candidates, then flagged", SWEEP_BEATS + 16 + expected_depth + 200, 3, 8'h00,
+                 expected_depth + 1, 8'h80);
+
+    ready_hold_summary = 1;
+    queue_probe_sweep(expected_depth, 200, 30000);
+    queue_probe_sweep(SWEEP_BINS / 2, 200, 30000);
+    stalled_pair("D, then flagged", SWEEP_BEATS + 16 + expected_depth + 200, expected_depth, 8'h00,
+                 SWEEP_BINS / 2, 8'h80);
+
+    // counts that set one upper count bit alone
+    step_name = "single count bits";
+    queue_probe_sweep(63, 200, 30000);
+    dropped_sweep("63, count bits 5:0", 63, 8'h80);
+    for (int position = 6; position <= 10; position++) begin
+      queue_probe_sweep(1 << position, 200, 30000);
+      dropped_sweep($sformatf("%0d, count bit %0d alone", 1 << position, position), 1 << position, 8'h80);
+    end
+
+    // early end at beat 0 right behind a flagged sweep
+    // The last delivered bin rises, so it is the one candidate.
+    step_name = "early end at beat 0";
+    for (int port = 0; port < 3; port++) begin
+      number = summary_words.size();
+      queue_probe_sweep(expected_depth + 1, 200, 30000);
+      queue_early_sweep(1, 0, port != 1, port != 0);
+      wait_idle();
+      check_summary("flagged before beat 0", number, expected_depth + 1, 8'h80);
+      case (port)
+        0: check_summary("beat 0 on the observation port", number + 1, 1, 8'h01);
+        1: check_summary("beat 0 on the reference port", number + 1, 1, 8'h04);
+        default: check_summary("beat 0 on both ports", number + 1, 1, 8'h05);
+      endcase
+    end
+
+    count = 0;
+    foreach (summary_words[k]) count += summary_words[k][7];
+    $display("BENCH dropped %0d summaries, PEAKS_DROPPED set in %0d and clear in %0d",
+             summary_words.size(), count, summary_words.size() - count);
+  endtask
+
   // MAIN
   initial begin
     int planned_sweeps;
@@ -1777,6 +2306,10 @@
     ready_burst_max        = 1;
     ready_low_left         = 0;
     ready_force_low        = 0;
+    ready_hold_summary     = 0;
+    summary_edge           = 0;
+    trailer_word           = '0;
+    sent_word              = '0;
     foreach (sweep_pulse[o]) sweep_pulse[o] = 0;
     foreach (dump_pulse[o]) dump_pulse[o] = 0;
     edge_count             = 0;
@@ -1843,6 +2376,8 @@
       "dump":     begin watchdog_cycles = 60000;  planned_sweeps = 14; test_dump(); end
       "direct":   begin watchdog_cycles = 60000;  planned_sweeps = 16; test_direct(); end
       "latency":  begin watchdog_cycles = 20000;  planned_sweeps = 3;  test_latency(); end
+      "dropped":  begin watchdog_cycles = 150000; planned_sweeps = 47; test_dropped(); end
+      "dropped_reset": begin watchdog_cycles = 900000; planned_sweeps = 150; test_dropped_reset(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1850,6 +2385,7 @@
     step_name = "final drain";
     ready_low_permille = 0;
     ready_force_low    = 0;
+    ready_hold_summary = 0;
     foreach (sweep_pulse[o]) sweep_pulse[o] = 0;
     foreach (dump_pulse[o]) dump_pulse[o] = 0;
     wait_idle(100);
@@ -1860,6 +2396,8 @@
              model.flag_count[0], model.flag_count[1], model.flag_count[2], model.flag_count[3]);
     $display("BENCH flags seen: packet in sweep %0d, packet error %0d, sweep discarded %0d",
              model.flag_count[4], model.flag_count[5], model.flag_count[6]);
+    $display("BENCH flags seen: peaks dropped %0d of %0d summaries",
+             model.flag_count[7], model.sweeps_ended);
     $display("BENCH pairs measured %0d (cycles %0d to %0d), latency measured %0d (cycles %0d to %0d)",
              pairs_measured, pair_cycles_min, pair_cycles_max, latency_count, latency_min, latency_max);
     $display("BENCH ports open %0d to %0d cycles after reset", open_delay_min, open_delay_max);
