`timescale 1ns / 1ps

import sed_model_pkg::*;

class sed_stimulus;
  typedef struct {
    logic [63:0] data;
    bit          user;
    bit          last;
    int          gap;
    bit          mark;
  } item_t;

  sed_model    model;
  logic [31:0] obs_bin [SWEEP_BINS];   // {Q, I} of the next sweep
  logic [31:0] ref_bin [SWEEP_BINS];
  item_t       obs_items [$];
  item_t       ref_items [$];
  int          gap_permille;
  int          gap_max;
  bit          quiet_start;

  function new(sed_model reference_model);
    model        = reference_model;
    gap_permille = 0;
    gap_max      = 1;
    quiet_start  = 0;
  endfunction

  // RANDOM VALUES
  static function logic [31:0] iq(int i, int q);
    logic [31:0] value;
    value = {q[15:0], i[15:0]};
    return value;
  endfunction

  function int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // I and Q with a roughly log-uniform magnitude
  function logic [31:0] random_iq();
    int i;
    int q;
    i = int'($urandom_range(32767)) >> $urandom_range(15);
    q = int'($urandom_range(32767)) >> $urandom_range(15);
    if ($urandom_range(1) != 0) i = -i - int'($urandom_range(1));
    if ($urandom_range(1) != 0) q = -q;
    return iq(i, q);
  endfunction

  function logic [31:0] random_iq_below(int level);
    logic [31:0] value;
    do value = random_iq(); while (level_of(value) >= level);
    return value;
  endfunction

  function logic [31:0] noise_iq(int amplitude);
    return iq(random_range(-amplitude, amplitude), random_range(-amplitude, amplitude));
  endfunction

  function int level_of(logic [31:0] value);
    return log2_fixed(bin_power(value));
  endfunction

  // SPECTRA
  function void fill_spectra(logic [31:0] obs_value, logic [31:0] ref_value);
    for (int b = 0; b < SWEEP_BINS; b++) begin
      obs_bin[b] = obs_value;
      ref_bin[b] = ref_value;
    end
  endfunction

  function void fill_noise(int obs_amplitude, int ref_amplitude);
    for (int b = 0; b < SWEEP_BINS; b++) begin
      obs_bin[b] = noise_iq(obs_amplitude);
      ref_bin[b] = noise_iq(ref_amplitude);
    end
  endfunction

  // Probe sweeps keep the observation silent and the reference at full
  // scale, so that only the probe bins can reach a positive excess.
  function void probe_background();
    fill_spectra(iq(0, 0), iq(-32768, -32768));
  endfunction

  function void set_probe(int b, logic [31:0] obs_value, logic [31:0] ref_value);
    obs_bin[b] = obs_value;
    ref_bin[b] = ref_value;
  endfunction

  // BEATS
  function int next_gap();
    if (gap_permille == 0) return 0;
    if ($urandom_range(999) < gap_permille) return 1 + int'($urandom_range(gap_max - 1));
    return 0;
  endfunction

  function void push_obs(logic [63:0] data, bit user, bit last, int gap);
    item_t item;
    item.data = data;
    item.user = user;
    item.last = last;
    item.gap  = gap;
    item.mark = 0;
    obs_items.push_back(item);
  endfunction

  function void push_ref(logic [63:0] data, bit last, int gap);
    item_t item;
    item.data = data;
    item.user = 0;
    item.last = last;
    item.gap  = gap;
    item.mark = 0;
    ref_items.push_back(item);
  endfunction

  function logic [63:0] obs_beat(int j);
    if (j < SWEEP_BEATS) return {obs_bin[2 * j + 1], obs_bin[2 * j]};
    return random_word();
  endfunction

  function logic [63:0] ref_beat(int j);
    if (j < SWEEP_BEATS) return {ref_bin[2 * j + 1], ref_bin[2 * j]};
    return random_word();
  endfunction

  function int beat_gap(int j);
    if (quiet_start && j < 8) return 0;
    return next_gap();
  endfunction

  // A sweep of `beats` beats on one port, with tlast on beat `last_at`
  // (none when negative)
  function void queue_obs_beats(int first, int beats, int last_at);
    for (int j = first; j < first + beats; j++) push_obs(obs_beat(j), 0, j == last_at, beat_gap(j));
  endfunction

  function void queue_ref_beats(int first, int beats, int last_at);
    for (int j = first; j < first + beats; j++) push_ref(ref_beat(j), j == last_at, beat_gap(j));
  endfunction

  // Beat 0 is marked for the cycles-per-pair figure when it follows the
  // previous sweep's tlast in the queue and the first eight beats have no gap.
  function void queue_sweep();
    bit obs_follows;
    bit ref_follows;
    int obs_first;
    int ref_first;
    bit quiet;
    obs_follows = obs_items.size() != 0 && obs_items[$].last && !obs_items[$].user;
    ref_follows = ref_items.size() != 0 && ref_items[$].last;
    obs_first   = obs_items.size();
    ref_first   = ref_items.size();
    queue_obs_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    quiet = 1;
    for (int j = 0; j < 8; j++)
      if (obs_items[obs_first + j].gap != 0 || ref_items[ref_first + j].gap != 0) quiet = 0;
    obs_items[obs_first].mark = obs_follows && ref_follows && quiet;
    ref_items[ref_first].mark = obs_follows && ref_follows && quiet;
  endfunction

  // after gaps are edited by hand
  function void refresh_marks();
    for (int j = 0; j < 8; j++) begin
      if (obs_items[obs_items.size() - SWEEP_BEATS + j].gap != 0
          || ref_items[ref_items.size() - SWEEP_BEATS + j].gap != 0) begin
        obs_items[obs_items.size() - SWEEP_BEATS].mark = 0;
        ref_items[ref_items.size() - SWEEP_BEATS].mark = 0;
      end
    end
  endfunction

  // CONFIGURATION PACKETS
  function void queue_packet(logic [63:0] beats [$]);
    foreach (beats[k]) push_obs(beats[k], 1, k == beats.size() - 1, next_gap());
  endfunction

  function logic [63:0] register_beat(logic [7:0] address, logic [31:0] value, bit first);
    logic [63:0] beat;
    beat = random_word();
    if (first) beat[63:60] = OP_REGISTER;
    beat[39:32] = address;
    beat[31:0]  = value;
    return beat;
  endfunction

  function void queue_register(logic [7:0] address, logic [31:0] value);
    logic [63:0] beats [$];
    beats.push_back(register_beat(address, value, 1));
    queue_packet(beats);
  endfunction

  function void queue_mask(int first_word, int mask_value [SWEEP_BINS], int words, bit half);
    logic [63:0] beats [$];
    logic [63:0] header;
    logic [63:0] beat;
    int word;
    header = random_word();
    header[63:60] = OP_MASK;
    header[8:0]   = 9'(first_word);
    beats.push_back(header);
    for (int w = 0; w < words; w++) begin
      word = (first_word + w) % MASK_WORDS;
      for (int part = 0; part < 2; part++) begin
        for (int k = 0; k < 4; k++) beat[16*k +: 16] = 16'(mask_value[8 * word + 4 * part + k]);
        if (part == 0 || w < words - 1 || !half) beats.push_back(beat);
      end
    end
    queue_packet(beats);
  endfunction

  function void queue_dump(int beats_count);
    logic [63:0] beats [$];
    logic [63:0] beat;
    for (int k = 0; k < beats_count; k++) begin
      beat = random_word();
      if (k == 0) beat[63:60] = OP_DUMP;
      beats.push_back(beat);
    end
    queue_packet(beats);
  endfunction

  // SWEEP CONTENT
  // noise, tones near the carriers' targets, and spurs
  function void workload_spectra();
    int obs_noise;
    int ref_noise;
    int f;
    int target;
    int spurs;
    obs_noise = random_range(8, 2000);
    ref_noise = random_range(8, 2000);
    fill_noise(obs_noise, ref_noise);
    for (int c = 0; c < 4; c++) begin
      f = model.carrier_bin[c];
      for (int h = 2; h <= 6; h++) begin
        target = (h == 6) ? (SWEEP_BINS - f) % SWEEP_BINS : (h * f) % SWEEP_BINS;
        target = (target + random_range(-4, 4) + SWEEP_BINS) % SWEEP_BINS;
        if ($urandom_range(3) != 0) obs_bin[target] = noise_iq(random_range(100, 32767));
      end
    end
    spurs = random_range(0, 40);
    for (int k = 0; k < spurs; k++)
      obs_bin[$urandom_range(SWEEP_BINS - 1)] = noise_iq(random_range(100, 32767));
    spurs = random_range(0, 10);
    for (int k = 0; k < spurs; k++)
      ref_bin[$urandom_range(SWEEP_BINS - 1)] = noise_iq(random_range(100, 32767));
  endfunction

  function void random_configuration();
    logic [63:0] beats [$];
    logic [7:0]  address;
    logic [31:0] value;
    int          count;
    count = random_range(1, 6);
    for (int k = 0; k < count; k++) begin
      case ($urandom_range(5))
        0: begin
          address = ADDR_GAIN;
          value   = ($urandom_range(3) != 0) ? 32'(random_range(-1500, 1500)) : $urandom;
        end
        1: begin
          address = ADDR_MARGIN;
          value   = 32'(random_range(-1500, 1500));
        end
        2: begin
          address = ADDR_AVG_SHIFT;
          value   = $urandom;
        end
        3: begin
          address = ADDR_TOLERANCE;
          value   = ($urandom_range(1) != 0) ? $urandom_range(8) : $urandom;
        end
        4: begin
          address = ADDR_CONTROL;
          value   = $urandom_range(1);
        end
        default: begin
          address = ADDR_CARRIER0 + 8'($urandom_range(3));
          value   = {15'($urandom), 1'($urandom_range(1)), 4'($urandom), 12'($urandom)};
        end
      endcase
      beats.push_back(register_beat(address, value, k == 0));
    end
    queue_packet(beats);
  endfunction

  function void random_mask_load();
    int mask_value [SWEEP_BINS];
    int words;
    int first;
    foreach (mask_value[b]) mask_value[b] = random_range(-2000, 20000);
    first = $urandom_range(MASK_WORDS - 1);
    words = random_range(1, 24);
    queue_mask(first, mask_value, words, $urandom_range(7) == 0);
  endfunction

  // nonzero registers and mask, so that a reset of them is visible
  function void dirty_configuration();
    int mask_value [SWEEP_BINS];
    queue_register(ADDR_GAIN, 32'(random_range(1000, 4000)));
    queue_register(ADDR_MARGIN, 32'(random_range(-4000, -1000)));
    queue_register(ADDR_AVG_SHIFT, 3);
    queue_register(ADDR_TOLERANCE, 40);
    queue_register(ADDR_CONTROL, 1);
    for (int c = 0; c < 4; c++)
      queue_register(ADDR_CARRIER0 + 8'(c), {15'd0, 1'b1, 4'd0, 12'($urandom_range(SWEEP_BINS - 1))});
    foreach (mask_value[b]) mask_value[b] = random_range(-2000, 2000);
    queue_mask(0, mask_value, 64, 0);
  endfunction

endclass

module phlox_sed_tb;

  // PORTS
  logic        core_clk;
  logic        rst_n;
  logic [63:0] obs_tdata;
  logic        obs_tvalid;
  logic        obs_tlast;
  logic        obs_tuser;
  logic        obs_tready;
  logic [63:0] ref_tdata;
  logic        ref_tvalid;
  logic        ref_tlast;
  logic        ref_tready;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic        rpt_tuser;
  logic        rpt_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  phlox_sed dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .obs_tdata  (obs_tdata),
    .obs_tvalid (obs_tvalid),
    .obs_tlast  (obs_tlast),
    .obs_tuser  (obs_tuser),
    .obs_tready (obs_tready),
    .ref_tdata  (ref_tdata),
    .ref_tvalid (ref_tvalid),
    .ref_tlast  (ref_tlast),
    .ref_tready (ref_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tuser  (rpt_tuser),
    .rpt_tready (rpt_tready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  real period_ns;
  int  high_ps;
  int  low_ps;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    low_ps  = int'(period_ns * 1000.0) / 2;
    high_ps = int'(period_ns * 1000.0) - low_ps;
    forever begin
      #(low_ps / 1000.0)  core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // BENCH STATE
  sed_model model;
  string    test_name;
  string    step_name;
  int       seed;
  int       expected_depth;
  longint   watchdog_cycles;

  // port drivers
  sed_stimulus         stim;
  sed_stimulus::item_t obs_current;
  sed_stimulus::item_t ref_current;
  bit                  obs_busy;
  bit                  ref_busy;
  int                  obs_pause;
  int                  ref_pause;

  // backpressure
  int     ready_low_permille;
  int     ready_burst_max;
  int     ready_low_left;
  bit     ready_force_low;
  bit     sweep_pulse [0:255];   // rpt_tready low this many cycles after a sweep's last beat
  bit     dump_pulse [0:511];    // and after a dump packet

  // monitor
  longint edge_count;
  bit     obs_fire;
  bit     ref_fire;
  bit     rpt_fire;
  bit     reset_seen;
  bit     rst_low_prev;
  bit     waiting_open;
  longint release_edge;
  longint open_delay_min;
  longint open_delay_max;
  bit     rpt_hold_prev;
  logic [63:0] rpt_data_prev;
  logic   rpt_last_prev;
  logic   rpt_user_prev;
  int     reset_low_edges;
  bit     rpt_idle_armed;
  logic [65:0] rpt_idle_word;
  longint obs_transfers;
  longint ref_transfers;
  longint rpt_transfers;
  longint packet_beats_seen;
  longint last_activity_edge;
  longint last_sweep_end_edge;
  longint last_dump_edge;
  longint last_rpt_withheld_edge;
  int     stored_words_seen;
  int     words_checked;
  int     sweeps_checked;
  int     dumps_checked;
  int     resets_applied;
  int     abandoned_words;

  // cycles per pair
  bit     obs_open;
  bit     ref_open;
  bit     obs_mark_seen;
  bit     ref_mark_seen;
  longint withheld_total;
  bit     start_valid;
  bit     start_clean;
  longint start_edge;
  longint start_withheld;
  longint start_packets;
  int     pairs_measured;
  int     pair_cycles_min;
  int     pair_cycles_max;

  // latency and sorter depth
  bit     latency_armed;
  bit     latency_ready_ok;
  longint latency_from;
  int     latency_count;
  int     latency_min;
  int     latency_max;
  int     depth_seen;
  int     depth_sweeps;

  // REPORTING
  function automatic string describe(logic [63:0] data, logic last, logic user);
    case ({user, last})
      2'b00: return $sformatf("peak rank %0d sweep %0d bin %0d match %05h excess %0d (%016h)",
                              data[61:56], data[55:52], data[51:40], data[39:20],
                              $signed(data[16:0]), data);
      2'b01: return $sformatf("summary peaks %0d sweep %0d candidates %0d flags %02h (%016h)",
                              data[61:56], data[55:40], data[39:28], data[7:0], data);
      2'b10: return $sformatf("stored %016h", data);
      default: return $sformatf("trailer count %0d (%016h)", data[8:0], data);
    endcase
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s [test %s, step %s, cycle %0d, words checked %0d]",
             reason, test_name, step_name, edge_count, words_checked);
    $fatal(1, "bench stopped at the first failure");
  endfunction

  function automatic void require(bit condition, string reason);
    if (!condition) fail(reason);
  endfunction

  // DRIVER
  function automatic bit ready_value();
    longint next_edge;
    next_edge = edge_count + 1;
    if (ready_force_low) return 1'b0;
    if (next_edge - last_sweep_end_edge < 256 && sweep_pulse[8'(next_edge - last_sweep_end_edge)])
      return 1'b0;
    if (next_edge - last_dump_edge < 512 && dump_pulse[9'(next_edge - last_dump_edge)])
      return 1'b0;
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (ready_low_permille > 0 && $urandom_range(999) < ready_low_permille) begin
      ready_low_left = $urandom_range(ready_burst_max - 1);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Inputs change on the falling edge, half a cycle away from the sampling edge.
  always @(negedge core_clk) begin : driver
    if (stim != null) begin
      if (obs_fire) obs_busy = 0;
      if (!obs_busy && stim.obs_items.size() != 0) begin
        obs_current = stim.obs_items.pop_front();
        obs_busy    = 1;
        obs_pause   = obs_current.gap;
      end
      if (obs_busy && obs_pause == 0) begin
        obs_tvalid = 1'b1;
        obs_tdata  = obs_current.data;
        obs_tuser  = obs_current.user;
        obs_tlast  = obs_current.last;
      end else begin
        obs_tvalid = 1'b0;
        if (obs_busy) obs_pause--;
      end

      if (ref_fire) ref_busy = 0;
      if (!ref_busy && stim.ref_items.size() != 0) begin
        ref_current = stim.ref_items.pop_front();
        ref_busy    = 1;
        ref_pause   = ref_current.gap;
      end
      if (ref_busy && ref_pause == 0) begin
        ref_tvalid = 1'b1;
        ref_tdata  = ref_current.data;
        ref_tlast  = ref_current.last;
      end else begin
        ref_tvalid = 1'b0;
        if (ref_busy) ref_pause--;
      end

      rpt_tready = ready_value();
    end
  end

  task automatic tick();
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic void flush_stimulus();
    stim.obs_items.delete();
    stim.ref_items.delete();
    obs_busy   = 0;
    ref_busy   = 0;
    obs_pause  = 0;
    ref_pause  = 0;
    obs_tvalid = 1'b0;
    ref_tvalid = 1'b0;
  endfunction

  // MONITOR
  function automatic void check_word();
    report_t want;
    if (model.expected.size() == 0)
      fail($sformatf("unexpected report word %0d: %s", words_checked,
                     describe(rpt_tdata, rpt_tlast, rpt_tuser)));
    want = model.expected.pop_front();
    if (want.data !== rpt_tdata || want.last !== rpt_tlast || want.user !== rpt_tuser)
      fail($sformatf("report word %0d: expected %s tlast %0b tuser %0b, got %s tlast %0b tuser %0b",
                     words_checked, describe(want.data, want.last, want.user), want.last, want.user,
                     describe(rpt_tdata, rpt_tlast, rpt_tuser), rpt_tlast, rpt_tuser));
    words_checked++;
    if (want.last && !want.user) sweeps_checked++;
    if (want.last && want.user) dumps_checked++;
    if (want.user && !want.last) stored_words_seen++;
    if (want.last && !want.user && rpt_tdata[39:28] > 63) begin
      if (depth_sweeps != 0 && depth_seen != int'(rpt_tdata[61:56]))
        fail($sformatf("sorter depth changed from %0d to %0d", depth_seen, rpt_tdata[61:56]));
      depth_seen = int'(rpt_tdata[61:56]);
      depth_sweeps++;
    end
  endfunction

  // A pair is measured when both sweeps were offered back to back with no
  // packet between them, and the first sweep carries no error flag.
  function automatic void sweep_started(longint at_edge);
    int cycles;
    if (start_valid && start_clean && obs_mark_seen && ref_mark_seen && model.last_flags == 0
        && packet_beats_seen == start_packets) begin
      cycles = int'(at_edge - start_edge - (withheld_total - start_withheld));
      if (pairs_measured == 0 || cycles < pair_cycles_min) pair_cycles_min = cycles;
      if (pairs_measured == 0 || cycles > pair_cycles_max) pair_cycles_max = cycles;
      pairs_measured++;
      if (cycles != 2064 + expected_depth)
        fail($sformatf("cycles per pair %0d, expected %0d (beat 0 at cycles %0d and %0d, %0d withheld)",
                       cycles, 2064 + expected_depth, start_edge, at_edge,
                       withheld_total - start_withheld));
    end
    start_valid    = 1;
    start_clean    = obs_mark_seen && ref_mark_seen;
    start_edge     = at_edge;
    start_withheld = withheld_total;
    start_packets  = packet_beats_seen;
    obs_mark_seen  = 0;
    ref_mark_seen  = 0;
  endfunction

  function automatic void sweep_ended(longint at_edge, int words_before);
    last_sweep_end_edge = at_edge;
    latency_armed = 0;
    if (words_before == 0 && at_edge - last_rpt_withheld_edge > 64 && rpt_tready) begin
      latency_armed    = 1;
      latency_ready_ok = 1;
      latency_from     = at_edge;
    end
  endfunction

  function automatic void latency_step();
    int latency;
    if (!latency_armed) return;
    if (!rpt_tready) latency_ready_ok = 0;
    if (rpt_tvalid) begin
      latency_armed = 0;
      if (latency_ready_ok) begin
        latency = int'(edge_count - latency_from);
        if (latency_count == 0 || latency < latency_min) latency_min = latency;
        if (latency_count == 0 || latency > latency_max) latency_max = latency;
        latency_count++;
        if (latency > 20) fail($sformatf("latency %0d cycles, limit 20", latency));
        if (latency_min != latency_max)
          fail($sformatf("latency varies between %0d and %0d cycles", latency_min, latency_max));
      end
    end
  endfunction

  function automatic void reset_monitor();
    abandoned_words += model.expected.size();
    model.reset();
    start_valid   = 0;
    latency_armed = 0;
    obs_open      = 0;
    ref_open      = 0;
    obs_mark_seen = 0;
    ref_mark_seen = 0;
    rpt_hold_prev = 0;
  endfunction

  always @(posedge core_clk) begin : monitor
    int     started_before;
    int     ended_before;
    int     words_before;
    bit     withheld;

    edge_count++;
    obs_fire = 1'b0;
    ref_fire = 1'b0;
    rpt_fire = 1'b0;
    if (edge_count > watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));

    // report word held while rpt_tvalid is low
    // The report head register loads only as rpt_tvalid rises, except at the
    // first three edges of a reset, which can still move a word into it. The
    // check covers every other edge, from the end of the first reset.
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (rpt_idle_armed && !rpt_tvalid && (reset_low_edges == 0 || reset_low_edges > 4)
        && {rpt_tdata, rpt_tlast, rpt_tuser} !== rpt_idle_word)
      fail($sformatf("report word changed while rpt_tvalid was low: %s became %s",
                     describe(rpt_idle_word[65:2], rpt_idle_word[1], rpt_idle_word[0]),
                     describe(rpt_tdata, rpt_tlast, rpt_tuser)));
    if (reset_low_edges >= 4) rpt_idle_armed = 1;
    rpt_idle_word = {rpt_tdata, rpt_tlast, rpt_tuser};

    // reset behaviour
    if (reset_seen && rst_low_prev && (rpt_tvalid || obs_tready || ref_tready))
      fail($sformatf("port active after a reset edge (obs_tready %0b ref_tready %0b rpt_tvalid %0b)",
                     obs_tready, ref_tready, rpt_tvalid));
    if (!rst_n) begin
      if (!rst_low_prev) reset_monitor();
      reset_seen   = 1;
      rst_low_prev = 1;
      waiting_open = 0;
    end else if (reset_seen) begin
      if (rst_low_prev) begin
        release_edge = edge_count;
        waiting_open = 1;
      end
      rst_low_prev = 0;
      if (waiting_open && (obs_tready || ref_tready)) begin
        waiting_open = 0;
        if (edge_count - release_edge < 256 || edge_count - release_edge > 288)
          fail($sformatf("ports opened %0d cycles after reset, expected 256 plus a few",
                         edge_count - release_edge));
        if (open_delay_min == 0 || edge_count - release_edge < open_delay_min)
          open_delay_min = edge_count - release_edge;
        if (edge_count - release_edge > open_delay_max)
          open_delay_max = edge_count - release_edge;
      end

      // AXI rules on the report port
      if (rpt_hold_prev) begin
        if (!rpt_tvalid) fail("rpt_tvalid withdrawn without a transfer");
        if (rpt_tdata !== rpt_data_prev || rpt_tlast !== rpt_last_prev || rpt_tuser !== rpt_user_prev)
          fail($sformatf("report word changed while stalled: %s became %s",
                         describe(rpt_data_prev, rpt_last_prev, rpt_user_prev),
                         describe(rpt_tdata, rpt_tlast, rpt_tuser)));
      end

      // transfers
      obs_fire = obs_tvalid && obs_tready;
      ref_fire = ref_tvalid && ref_tready;
      rpt_fire = rpt_tvalid && rpt_tready;
      withheld = (obs_open && obs_tready && !obs_tvalid) || (ref_open && ref_tready && !ref_tvalid)
              || (rpt_tvalid && !rpt_tready);
      if (rpt_tvalid && !rpt_tready) last_rpt_withheld_edge = edge_count;
      latency_step();

      if (obs_fire) begin
        model.push_obs(obs_tdata, obs_tuser, obs_tlast);
        obs_transfers++;
        if (obs_tuser) begin
          packet_beats_seen++;
          if (obs_tdata[63:60] == OP_DUMP) last_dump_edge = edge_count;
        end else begin
          obs_open = !obs_tlast;
        end
        if (obs_current.mark) obs_mark_seen = 1;
      end
      if (ref_fire) begin
        model.push_ref(ref_tdata, ref_tlast);
        ref_transfers++;
        ref_open = !ref_tlast;
        if (ref_current.mark) ref_mark_seen = 1;
      end
      if (obs_fire || ref_fire) begin
        last_activity_edge = edge_count;
        started_before = model.sweeps_started;
        ended_before   = model.sweeps_ended;
        words_before   = model.expected.size();
        model.step();
        if (model.sweeps_started != started_before) sweep_started(edge_count);
        if (model.sweeps_ended != ended_before) sweep_ended(edge_count, words_before);
      end
      if (rpt_fire) begin
        check_word();
        rpt_transfers++;
        last_activity_edge = edge_count;
      end

      if (withheld) withheld_total++;
      rpt_hold_prev = rpt_tvalid && !rpt_tready;
      rpt_data_prev = rpt_tdata;
      rpt_last_prev = rpt_tlast;
      rpt_user_prev = rpt_tuser;
    end
  end

  // WAITS
  function automatic bit stimulus_done();
    return stim.obs_items.size() == 0 && stim.ref_items.size() == 0 && !obs_busy && !ref_busy;
  endfunction

  task automatic wait_idle(int quiet_cycles = 24);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      tick();
      if (stimulus_done() && model.expected.size() == 0 && model.idle() && !rpt_tvalid)
        quiet++;
      else
        quiet = 0;
      if (edge_count - last_activity_edge > 6000)
        fail($sformatf("no transfer for 6000 cycles (%0d obs and %0d ref beats queued, %0d words due)",
                       stim.obs_items.size(), stim.ref_items.size(), model.expected.size()));
    end
  endtask

  task automatic wait_queue_below(int beats);
    while (stim.obs_items.size() > beats || stim.ref_items.size() > beats) begin
      tick();
      if (edge_count - last_activity_edge > 6000) fail("no transfer for 6000 cycles");
    end
  endtask

  task automatic wait_sweep_end(int count);
    int target;
    target = model.sweeps_ended + count;
    while (model.sweeps_ended < target) begin
      tick();
      if (edge_count - last_activity_edge > 6000) fail("no sweep end for 6000 cycles");
    end
  endtask

  // RESET
  task automatic begin_reset();
    rst_n = 1'b0;
    flush_stimulus();
    resets_applied++;
  endtask

  task automatic end_reset(int cycles);
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // TESTS
  function automatic logic [31:0] iq(int i, int q);
    return sed_stimulus::iq(i, q);
  endfunction

  // log2 edges and one value in every segment, on both ports
  task automatic units_log2();
    logic [31:0] values [$];
    logic [31:0] candidate;
    int per_sweep;
    int planned;
    int bin;
    values = '{iq(0, 0), iq(1, 0), iq(0, -1), iq(1, 1), iq(2, 0), iq(-2, -1), iq(-1, -1),
               iq(-32768, -32768), iq(-32768, 0), iq(0, -32768), iq(32767, 32767),
               iq(-32768, 32767), iq(181, 181), iq(255, 1), iq(1024, 0)};
    for (int s = 0; s < 64; s++) begin
      for (int attempt = 0; attempt < 200000; attempt++) begin
        candidate = stim.random_iq();
        if (log2_segment(bin_power(candidate)) == s) break;
      end
      require(log2_segment(bin_power(candidate)) == s, $sformatf("no value found for segment %0d", s));
      values.push_back(candidate);
    end

    step_name = "log2";
    stim.queue_register(ADDR_GAIN, 1);
    per_sweep = 26;
    for (int side = 0; side < 2; side++) begin
      for (int first = 0; first < values.size(); first += per_sweep) begin
        stim.probe_background();
        for (int k = first; k < first + per_sweep && k < values.size(); k++) begin
          bin = (k == first) ? 0 : (k == first + 1) ? SWEEP_BINS - 1 : 3 + 157 * (k - first);
          if (side == 0) stim.set_probe(bin, values[k], iq(0, 0));
          else           stim.set_probe(bin, iq(-32768, -32768), values[k]);
        end
        stim.queue_sweep();
        wait_idle();
        planned = (values.size() - first < per_sweep) ? values.size() - first : per_sweep;
        require(model.last_candidates == planned,
                $sformatf("log2 probe sweep has %0d candidates", model.last_candidates));
      end
    end
  endtask

  // k from 0 to 7, with rising and falling inputs on both spectra
  task automatic units_average();
    int probe_bins [$];
    int bin;
    logic [31:0] value;
    bit rising;
    int average;
    int level;
    step_name = "averaging";
    for (int k = 0; k < 24; k++) probe_bins.push_back(5 + 170 * k);
    for (int k = -1; k < 8; k++) begin
      if (k >= 0) stim.queue_register(ADDR_AVG_SHIFT, 32'(k));
      stim.probe_background();
      foreach (probe_bins[p]) begin
        bin    = probe_bins[p];
        rising = ((p + k) % 2) == 0;
        average = (p < 12) ? model.avg_obs[bin] : model.avg_ref[bin];
        for (int attempt = 0; attempt < 1000; attempt++) begin
          value = stim.random_iq();
          level = stim.level_of(value);
          if (rising ? level > average + 200 : level + 200 < average) break;
        end
        if (p < 12) stim.set_probe(bin, value, iq(0, 0));
        else        stim.set_probe(bin, iq(-32768, -32768), value);
      end
      stim.queue_sweep();
      wait_idle();
      require(model.last_candidates == probe_bins.size(), "averaging probes lost");
    end
    stim.queue_register(ADDR_AVG_SHIFT, 0);
  endtask

  // gain, margin, mask, mask enable and saturation
  task automatic units_compare();
    int mask_value [SWEEP_BINS];
    int bin;
    int ref_level;
    int obs_level;
    step_name = "mask compare";
    foreach (mask_value[b]) mask_value[b] = -32768;

    stim.queue_register(ADDR_GAIN, 32'(2000));
    stim.queue_register(ADDR_MARGIN, 32'(-500));
    stim.probe_background();
    for (int p = 0; p < 28; p++) begin
      bin = 8 * (4 + 18 * p) + (p % 8);
      stim.set_probe(bin, iq(stim.random_range(8000, 32767), stim.random_range(-32768, 32767)),
                     stim.random_iq_below(20000));
      ref_level = stim.level_of(stim.ref_bin[bin]) - 500;
      obs_level = stim.level_of(stim.obs_bin[bin]);
      case (p % 7)
        0: mask_value[bin] = -32768;
        1: mask_value[bin] = 32767;
        2: mask_value[bin] = ref_level;
        3: mask_value[bin] = ref_level + 1;
        4: mask_value[bin] = ref_level - 1;
        5: mask_value[bin] = (obs_level + 1999 > 32767) ? 32767 : obs_level + 1999;
        default: mask_value[bin] = stim.random_range(-32768, 32767);
      endcase
    end
    stim.queue_mask(0, mask_value, MASK_WORDS, 0);
    stim.queue_register(ADDR_CONTROL, 1);
    stim.queue_sweep();
    wait_idle();
    stim.queue_register(ADDR_CONTROL, 0);
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 28, "mask compare probes lost");

    // high saturation, with the mask holding the background down
    step_name = "saturation";
    foreach (mask_value[b]) mask_value[b] = 32767;
    stim.queue_register(ADDR_GAIN, 32'(32767));
    stim.queue_register(ADDR_MARGIN, 32'(-32768));
    stim.probe_background();
    for (int p = 0; p < 12; p++) begin
      bin = 40 + 300 * p;
      mask_value[bin] = -32768;
      case (p % 4)
        0: stim.set_probe(bin, iq(-32768, -32768), iq(0, 0));
        1: stim.set_probe(bin, iq(0, 0), iq(0, 0));
        2: stim.set_probe(bin, stim.random_iq(), stim.random_iq());
        default: begin
          stim.set_probe(bin, iq(-32768, -32768), iq(0, 0));
          stim.set_probe(bin + 1, iq(-32768, -32768), iq(0, 0));
          mask_value[bin + 1] = -32768;
        end
      endcase
    end
    stim.queue_mask(0, mask_value, MASK_WORDS, 0);
    stim.queue_register(ADDR_CONTROL, 1);
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 12, "saturation probes lost");

    // low saturation leaves no candidate
    stim.queue_register(ADDR_GAIN, 32'(-32768));
    stim.queue_register(ADDR_MARGIN, 32'(32767));
    stim.queue_register(ADDR_CONTROL, 0);
    stim.fill_spectra(iq(0, 0), iq(-32768, -32768));
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 0, "low saturation sweep has candidates");
    stim.queue_register(ADDR_GAIN, 1);
    stim.queue_register(ADDR_MARGIN, 0);
  endtask

  // local maxima with ties, bin 0, bin 4095 and the end of an early sweep
  task automatic units_peaks();
    int levels [$];
    int start;
    int pattern [$];
    step_name = "peak rule";
    levels = '{0, 300, 1000, 3000, 9000};
    stim.probe_background();
    // cluster shapes as amplitude indices
    for (int shape = 0; shape < 10; shape++) begin
      case (shape)
        0: pattern = '{4, 4, 2};
        1: pattern = '{2, 4, 4, 2};
        2: pattern = '{2, 4, 4, 4, 2};
        3: pattern = '{1, 2, 3, 4};
        4: pattern = '{4, 3, 2, 1};
        5: pattern = '{2, 4, 3, 4, 2};
        6: pattern = '{4, 2, 4};
        7: pattern = '{3, 4, 4, 3, 4, 4, 3};
        8: pattern = '{1, 1, 1};
        default: pattern = '{2, 3, 3, 4, 4, 2};
      endcase
      start = (shape == 0) ? 0 : 100 + 390 * shape;
      foreach (pattern[k]) stim.set_probe(start + k, iq(levels[pattern[k]], 0), iq(0, 0));
    end
    stim.set_probe(SWEEP_BINS - 2, iq(9000, 0), iq(0, 0));
    stim.set_probe(SWEEP_BINS - 1, iq(9000, 0), iq(0, 0));
    stim.set_probe(SWEEP_BINS - 5, iq(300, 0), iq(0, 0));
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 16,
            $sformatf("peak rule sweep has %0d candidates", model.last_candidates));

    stim.probe_background();
    stim.set_probe(SWEEP_BINS - 1, iq(3000, 0), iq(0, 0));
    stim.set_probe(0, iq(0, 0), iq(0, 0));
    stim.set_probe(1, iq(3000, 0), iq(0, 0));
    stim.queue_sweep();
    wait_idle();

    // early end at beat 20: bin 41 rises and is the last bin
    step_name = "peak at the end of an early sweep";
    stim.probe_background();
    stim.set_probe(38, iq(300, 0), iq(0, 0));
    stim.set_probe(40, iq(1000, 0), iq(0, 0));
    stim.set_probe(41, iq(3000, 0), iq(0, 0));
    stim.set_probe(42, iq(9000, 0), iq(0, 0));
    stim.queue_obs_beats(0, 21, 20);
    stim.queue_ref_beats(0, 21, 20);
    wait_idle();
    require(model.last_candidates == 2 && model.last_bins == 42, "early sweep peak missing");
  endtask

  // ties of equal excess and more candidates than the depth
  task automatic units_sorter();
    int bin;
    step_name = "sorter ties";
    stim.probe_background();
    for (int p = 0; p < 40; p++) stim.set_probe(7 + 101 * ((p * 17) % 40), iq(5000, 5000), iq(0, 0));
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 40, "tie probes lost");

    step_name = "sorter depth";
    stim.probe_background();
    for (int p = 0; p < 60; p++) begin
      bin = 2 + 67 * p;
      stim.set_probe(bin, iq(1000 * (1 + $urandom_range(4)), 0), iq(0, 0));
    end
    stim.set_probe(0, iq(5000, 0), iq(0, 0));
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 61, "depth probes lost");
  endtask

  // every carrier and target, tolerance inside and outside, wrap-around
  task automatic units_association();
    int carriers [4];
    int target;
    int bin;
    bit used [SWEEP_BINS];
    int deltas [$];
    carriers = '{1000, 3000, 1365, 4000};
    for (int c = 0; c < 4; c++)
      stim.queue_register(ADDR_CARRIER0 + 8'(c), {15'd0, 1'b1, 4'd0, 12'(carriers[c])});
    for (int pass = 0; pass < 4; pass++) begin
      step_name = $sformatf("association pass %0d", pass);
      case (pass)
        0: begin stim.queue_register(ADDR_TOLERANCE, 2); deltas = '{2, -2}; end
        1: begin stim.queue_register(ADDR_TOLERANCE, 2); deltas = '{3, -3}; end
        2: begin
          stim.queue_register(ADDR_TOLERANCE, 0);
          stim.queue_register(ADDR_CARRIER0 + 8'd2, {15'd0, 1'b0, 4'd0, 12'(carriers[2])});
          deltas = '{0, 1};
        end
        default: begin
          stim.queue_register(ADDR_TOLERANCE, 255);
          stim.queue_register(ADDR_CARRIER0 + 8'd2, {15'd0, 1'b1, 4'd0, 12'd0});
          stim.queue_register(ADDR_CARRIER0 + 8'd3, {15'd0, 1'b1, 4'd0, 12'd4095});
          deltas = '{0, 0};
        end
      endcase
      stim.probe_background();
      foreach (used[b]) used[b] = 0;
      for (int c = 0; c < 4; c++) begin
        for (int h = 0; h < 5; h++) begin
          if (h == 4) target = (SWEEP_BINS - carriers[c]) % SWEEP_BINS;
          else        target = ((h + 2) * carriers[c]) % SWEEP_BINS;
          bin = (target + deltas[(c + h) % 2] + SWEEP_BINS) % SWEEP_BINS;
          if (pass == 3) bin = $urandom_range(SWEEP_BINS - 1);
          if (!used[bin] && !used[(bin + 1) % SWEEP_BINS]
              && !used[(bin + SWEEP_BINS - 1) % SWEEP_BINS]) begin
            used[bin] = 1;
            stim.set_probe(bin, iq(-32768, -32768), iq(0, 0));
          end
        end
      end
      // carrier 2 has its third harmonic on bin 4095, so this probe is across bin 0
      if (pass < 2 && !used[deltas[0] - 1] && !used[deltas[0]]) begin
        used[deltas[0] - 1] = 1;
        stim.set_probe(deltas[0] - 1, iq(-32768, -32768), iq(0, 0));
      end
      stim.queue_sweep();
      wait_idle();
    end
    for (int c = 0; c < 4; c++) stim.queue_register(ADDR_CARRIER0 + 8'(c), 0);
    stim.queue_register(ADDR_TOLERANCE, 0);
  endtask

  task automatic test_units();
    units_log2();
    units_average();
    units_compare();
    units_peaks();
    units_sorter();
    units_association();
  endtask

  task automatic test_config();
    int mask_value [SWEEP_BINS];
    logic [63:0] beats [$];

    // every register, with bits outside the named fields set
    step_name = "register writes";
    beats.push_back(stim.register_beat(ADDR_GAIN, 32'hFFFF_FC18, 1));
    beats.push_back(stim.register_beat(ADDR_MARGIN, 32'h5A5A_0190, 0));
    beats.push_back(stim.register_beat(ADDR_AVG_SHIFT, 32'hFFFF_FFFB, 0));
    beats.push_back(stim.register_beat(ADDR_TOLERANCE, 32'h1234_5604, 0));
    beats.push_back(stim.register_beat(ADDR_CONTROL, 32'hFFFF_FFFD, 0));
    beats.push_back(stim.register_beat(ADDR_CARRIER0, 32'hFFFE_F100, 0));
    beats.push_back(stim.register_beat(ADDR_CARRIER0 + 8'd1, 32'h0001_0C01, 0));
    beats.push_back(stim.register_beat(ADDR_CARRIER0 + 8'd2, 32'h7FFF_F7FF, 0));
    beats.push_back(stim.register_beat(ADDR_CARRIER0 + 8'd3, 32'h0001_0555, 0));
    stim.queue_packet(beats);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 0, "register packet flagged");
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();

    // unknown addresses are ignored and flagged
    step_name = "unknown register address";
    beats.delete();
    beats.push_back(stim.register_beat(8'h05, 32'hFFFF_FFFF, 1));
    beats.push_back(stim.register_beat(8'h0F, 32'h0000_0003, 0));
    beats.push_back(stim.register_beat(8'h14, 32'h0001_0123, 0));
    beats.push_back(stim.register_beat(8'hFF, 32'h0000_0001, 0));
    beats.push_back(stim.register_beat(8'h84, 32'h0000_0003, 0));
    beats.push_back(stim.register_beat(8'h22, 32'hFFFF_FFFF, 0));
    stim.queue_packet(beats);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h20, "unknown address not flagged");

    // full mask load
    step_name = "full mask load";
    foreach (mask_value[b]) mask_value[b] = stim.random_range(-3000, 3000);
    stim.queue_mask(0, mask_value, MASK_WORDS, 0);
    stim.queue_register(ADDR_CONTROL, 1);
    stim.queue_register(ADDR_GAIN, 0);
    stim.queue_register(ADDR_MARGIN, 32'(-1000));
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 0, "full mask load flagged");
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();

    // partial loads: odd beat count, past word 511, header alone
    step_name = "partial mask loads";
    foreach (mask_value[b]) mask_value[b] = stim.random_range(-32768, 32767);
    stim.queue_mask(37, mask_value, 5, 1);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h20, "odd mask packet not flagged");
    foreach (mask_value[b]) mask_value[b] = stim.random_range(-1000, 8000);
    stim.queue_mask(509, mask_value, 5, 0);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h20, "mask packet past word 511 not flagged");
    stim.queue_mask(100, mask_value, 0, 0);
    stim.queue_mask(200, mask_value, 40, 0);
    stim.queue_register(ADDR_CONTROL, 1);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 0, "mask packets flagged");

    // writes queued behind a sweep apply to the next one
    step_name = "writes behind a sweep";
    for (int k = 0; k < 3; k++) begin
      stim.workload_spectra();
      stim.queue_sweep();
      stim.random_configuration();
      stim.random_mask_load();
    end
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
  endtask

  task automatic test_workload();
    int    sweeps;
    string summary;
    step_name = "workload";
    stim.gap_permille  = 15;
    stim.gap_max       = 3;
    stim.quiet_start   = 1;
    ready_low_permille = 20;
    ready_burst_max    = 3;
    for (int c = 0; c < 4; c++)
      stim.queue_register(ADDR_CARRIER0 + 8'(c),
                          {15'd0, 1'b1, 4'd0, 12'($urandom_range(SWEEP_BINS - 1))});
    stim.queue_register(ADDR_TOLERANCE, 3);
    stim.queue_register(ADDR_AVG_SHIFT, 2);
    sweeps = 36;
    for (int s = 0; s < sweeps; s++) begin
      step_name = $sformatf("workload sweep %0d", s);
      if (s % 6 == 5) stim.random_configuration();
      if (s % 12 == 11) stim.random_mask_load();
      if (s % 17 == 16) stim.queue_dump(1);
      stim.workload_spectra();
      stim.queue_sweep();
      wait_queue_below(1200);
    end
    wait_idle();

    summary = {$sformatf("BENCH workload gaps %0d per mille of beats (1 to %0d cycles), ",
                         stim.gap_permille, stim.gap_max),
               $sformatf("rpt_tready low %0d per mille of cycles (1 to %0d cycles), ",
                         ready_low_permille, ready_burst_max),
               $sformatf("%0d of %0d cycles withheld, %0d pairs measured, sorter depth %0d, ",
                         withheld_total, edge_count, pairs_measured, depth_seen),
               $sformatf("cycles per pair %0d, less the depth %0d", pair_cycles_max, pair_cycles_max - depth_seen)};
    $display("%s", summary);
  endtask

  task automatic after_reset_stimulus(int variant);
    case (variant % 3)
      0: ;
      1: stim.queue_register(ADDR_GAIN, 32'(stim.random_range(-200, 200)));
      default: stim.queue_dump(1);
    endcase
    stim.workload_spectra();
    stim.queue_sweep();
  endtask

  task automatic test_resets();
    int mask_value [SWEEP_BINS];
    longint target;
    stim.gap_permille  = 10;
    stim.gap_max       = 4;
    ready_low_permille = 50;
    ready_burst_max    = 4;

    // mid-sweep
    for (int k = 0; k < 2; k++) begin
      step_name = $sformatf("reset mid-sweep %0d", k);
      stim.dirty_configuration();
      stim.workload_spectra();
      stim.queue_sweep();
      wait_idle();
      stim.workload_spectra();
      stim.queue_sweep();
      stim.queue_sweep();
      target = obs_transfers + longint'(stim.random_range(100, 3800));
      while (obs_transfers < target) tick();
      begin_reset();
      after_reset_stimulus(k);
      end_reset(4);
      wait_idle();
    end

    // mid-drain, before and after the first report word
    for (int k = 0; k < 2; k++) begin
      step_name = $sformatf("reset mid-drain %0d", k);
      stim.workload_spectra();
      stim.queue_sweep();
      wait_sweep_end(1);
      if (k == 0) begin
        target = rpt_transfers;
        while (rpt_transfers == target) tick();
        wait_cycles(stim.random_range(0, expected_depth - 4));
      end else begin
        wait_cycles(stim.random_range(0, 15));
      end
      begin_reset();
      after_reset_stimulus(k + 1);
      end_reset(4);
      wait_idle();
    end

    // mid-dump
    step_name = "reset mid-dump";
    for (int k = 0; k < 4; k++) begin
      stim.workload_spectra();
      stim.queue_sweep();
    end
    wait_idle();
    target = longint'(stored_words_seen + stim.random_range(5, 100));
    stim.queue_dump(1);
    while (longint'(stored_words_seen) < target) tick();
    begin_reset();
    after_reset_stimulus(2);
    end_reset(4);
    wait_idle();

    // mid-packet
    step_name = "reset mid-packet";
    foreach (mask_value[b]) mask_value[b] = stim.random_range(-32768, 32767);
    stim.queue_mask(0, mask_value, 150, 0);
    target = obs_transfers + longint'(stim.random_range(20, 280));
    while (obs_transfers < target) tick();
    begin_reset();
    after_reset_stimulus(0);
    end_reset(4);
    wait_idle();

    // during the mask clear
    step_name = "reset during mask clear";
    begin_reset();
    end_reset(4);
    wait_cycles(stim.random_range(2, 250));
    begin_reset();
    after_reset_stimulus(1);
    end_reset(4);
    wait_idle();

    // two resets back to back
    step_name = "two resets back to back";
    stim.dirty_configuration();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_sweep_end(1);
    begin_reset();
    end_reset(4);
    tick();
    begin_reset();
    after_reset_stimulus(2);
    end_reset(4);
    wait_idle();

    // a stalled report word is withdrawn
    step_name = "reset with a stalled report";
    ready_force_low = 1;
    stim.workload_spectra();
    stim.queue_sweep();
    wait_sweep_end(1);
    while (!rpt_tvalid) tick();
    wait_cycles(stim.random_range(1, 10));
    begin_reset();
    ready_force_low = 0;
    after_reset_stimulus(0);
    end_reset(4);
    wait_idle();

    // a longer reset
    step_name = "long reset";
    begin_reset();
    after_reset_stimulus(1);
    end_reset(30);
    wait_idle();

    // reset while peak reports are still entering the report stage
    step_name = "reset with reports in flight";
    ready_low_permille = 0;
    stim.gap_permille  = 0;
    stim.fill_noise(3000, 3000);
    stim.queue_sweep();
    wait_sweep_end(1);
    require(model.last_candidates > expected_depth,
            $sformatf("sweep before the reset has %0d candidates", model.last_candidates));
    target = rpt_transfers;
    while (rpt_transfers == target) tick();
    wait_cycles(4);
    begin_reset();
    after_reset_stimulus(0);
    end_reset(4);
    wait_idle();
  endtask

  // one error case, then a clean sweep
  task automatic clean_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 0, $sformatf("clean sweep flagged %02h", model.last_flags));
  endtask

  task automatic framed_sweep(int obs_beats, int obs_last_at, int ref_beats, int ref_last_at,
                              logic [7:0] flags);
    stim.workload_spectra();
    stim.queue_obs_beats(0, obs_beats, obs_last_at);
    stim.queue_ref_beats(0, ref_beats, ref_last_at);
    wait_idle();
    require(model.last_flags == flags,
            $sformatf("stimulus gave flags %02h, planned %02h", model.last_flags, flags));
    clean_sweep();
  endtask

  task automatic test_errors();
    logic [63:0] beats [$];
    int discarded;
    stim.gap_permille  = 5;
    stim.gap_max       = 3;
    ready_low_permille = 0;
    stim.queue_register(ADDR_CONTROL, 0);
    clean_sweep();

    step_name = "early tlast";
    framed_sweep(1001, 1000, SWEEP_BEATS, SWEEP_BEATS - 1, 8'h01);
    framed_sweep(SWEEP_BEATS, SWEEP_BEATS - 1, 701, 700, 8'h04);
    framed_sweep(501, 500, 501, 500, 8'h05);
    framed_sweep(1, 0, SWEEP_BEATS, SWEEP_BEATS - 1, 8'h01);
    framed_sweep(SWEEP_BEATS, SWEEP_BEATS - 1, 2047, 2046, 8'h04);
    framed_sweep(1001, 1000, 1501, 1500, 8'h01);
    framed_sweep(1701, 1700, 901, 900, 8'h04);

    // packets on the observation port while the reference port drops
    step_name = "packets during a drop";
    stim.workload_spectra();
    stim.queue_obs_beats(0, 1001, 1000);
    stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    stim.queue_register(ADDR_GAIN, 32'(300));
    stim.queue_dump(1);
    wait_idle();
    require(model.last_flags == 8'h01 && model.gain == 300, "packets during a drop");
    clean_sweep();

    step_name = "late tlast";
    framed_sweep(2060, 2059, SWEEP_BEATS, SWEEP_BEATS - 1, 8'h02);
    framed_sweep(SWEEP_BEATS, SWEEP_BEATS - 1, 2050, 2049, 8'h08);
    framed_sweep(2049, 2048, 2100, 2099, 8'h0A);

    // beats past 2047 are dropped whatever their tuser
    step_name = "late tlast over packet beats";
    stim.workload_spectra();
    stim.queue_obs_beats(0, SWEEP_BEATS + 3, -1);
    stim.push_obs(stim.register_beat(ADDR_GAIN, 32'h0000_7000, 1), 1, 0, 0);
    stim.push_obs({OP_DUMP, 60'd0}, 1, 0, 0);
    stim.push_obs(stim.register_beat(ADDR_CONTROL, 32'h0000_0003, 1), 1, 1, 0);
    stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    wait_idle();
    require(model.last_flags == 8'h02, "late tlast over packet beats");
    clean_sweep();

    // long drop on each port
    step_name = "long drop on the observation port";
    discarded = model.discarded_beats;
    stim.workload_spectra();
    stim.queue_obs_beats(0, SWEEP_BEATS, -1);
    stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    stim.workload_spectra();
    stim.queue_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
            "long drop on obs");
    clean_sweep();

    step_name = "long drop on the reference port";
    discarded = model.discarded_beats;
    stim.workload_spectra();
    stim.queue_obs_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    stim.queue_ref_beats(0, SWEEP_BEATS, -1);
    stim.workload_spectra();
    stim.queue_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + SWEEP_BEATS,
            "long drop on ref");
    clean_sweep();

    // two lost tlasts in a row cost the other port two sweeps
    step_name = "two lost observation tlasts";
    discarded = model.discarded_beats;
    for (int k = 0; k < 2; k++) begin
      stim.workload_spectra();
      stim.queue_obs_beats(0, SWEEP_BEATS, -1);
      stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    end
    for (int k = 0; k < 2; k++) begin
      stim.workload_spectra();
      stim.queue_sweep();
    end
    wait_idle();
    require(model.last_flags == 8'h40 && model.discarded_beats == discarded + 2 * SWEEP_BEATS,
            "two lost observation tlasts");
    clean_sweep();

    step_name = "early tlast with a lost reference tlast";
    stim.workload_spectra();
    stim.queue_obs_beats(0, 6, 5);
    stim.queue_ref_beats(0, SWEEP_BEATS, -1);
    stim.workload_spectra();
    stim.queue_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h40, "early tlast with a lost reference tlast");
    clean_sweep();

    // packets inside a sweep are discarded
    step_name = "packet inside a sweep";
    stim.workload_spectra();
    stim.queue_obs_beats(0, 1, -1);
    beats.delete();
    beats.push_back(stim.register_beat(ADDR_GAIN, 32'h0000_6000, 1));
    beats.push_back(stim.register_beat(ADDR_CONTROL, 32'h0000_0003, 0));
    stim.queue_packet(beats);
    stim.queue_obs_beats(1, 999, -1);
    stim.queue_dump(1);
    stim.queue_obs_beats(1000, 1047, -1);
    beats.delete();
    beats.push_back({4'd7, 60'd0});
    stim.queue_packet(beats);
    stim.queue_obs_beats(2047, 1, 2047);
    stim.queue_ref_beats(0, SWEEP_BEATS, SWEEP_BEATS - 1);
    wait_idle();
    require(model.last_flags == 8'h10 && model.gain == 300, "packet inside a sweep");
    clean_sweep();

    // reserved opcodes
    step_name = "reserved opcodes";
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 3) continue;
      beats.delete();
      beats.push_back({4'(op), 20'd0, ADDR_GAIN, 32'h0000_4000});
      for (int k = 0; k < op % 3; k++) beats.push_back(stim.random_word());
      stim.queue_packet(beats);
      if (op % 4 == 0) begin
        stim.workload_spectra();
        stim.queue_sweep();
      end
    end
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h20, "reserved opcode not flagged");
    clean_sweep();

    // long dump packet is executed and flagged
    step_name = "dump packet of three beats";
    stim.queue_dump(3);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h20, "long dump packet not flagged");
    clean_sweep();

    step_name = "unknown address and odd mask packet";
    stim.queue_register(8'h31, 32'h1);
    clean_sweep_after_error();
    begin
      int mask_value [SWEEP_BINS];
      foreach (mask_value[b]) mask_value[b] = stim.random_range(-32768, 32767);
      stim.queue_mask(511, mask_value, 2, 0);
      clean_sweep_after_error();
    end
  endtask

  task automatic clean_sweep_after_error();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_flags == 8'h20, "packet error not flagged");
    clean_sweep();
  endtask

  task automatic test_stalls();
    stim.gap_permille  = 0;
    ready_low_permille = 0;
    stim.quiet_start   = 0;
    for (int s = 0; s < 12; s++) begin
      step_name = $sformatf("stall phase %0d", s);
      foreach (sweep_pulse[o]) sweep_pulse[o] = (o % 12 == s) && o < 120;
      stim.workload_spectra();
      stim.queue_sweep();
      // one-cycle gaps at the start, the middle and the end of the sweep
      for (int j = 0; j < SWEEP_BEATS; j++) begin
        if ((s >= 8 && (j == s - 8 || j == s + 4)) || j % 256 == 20 * s + 9
            || (j >= 2024 && j % 12 == s))
          stim.obs_items[stim.obs_items.size() - SWEEP_BEATS + j].gap = 1;
        if ((s >= 8 && (j == s - 4 || j == s + 8)) || j % 300 == 17 * s + 11
            || (j >= 2024 && (j + 7) % 12 == s))
          stim.ref_items[stim.ref_items.size() - SWEEP_BEATS + j].gap = 1;
      end
      stim.refresh_marks();
      wait_queue_below(1500);
    end
    wait_idle();
    foreach (sweep_pulse[o]) sweep_pulse[o] = 0;

    // late reference beat 0
    // The gap outlasts the hold after the last sweep, so the observation
    // register takes beats 0 and 1 while the join still waits for the
    // reference. Only bin 1 in beat 0 can become a candidate.
    step_name = "late reference beat 0";
    stim.probe_background();
    stim.set_probe(1, iq(20000, 0), iq(0, 0));
    stim.queue_sweep();
    stim.ref_items[stim.ref_items.size() - SWEEP_BEATS].gap = 100;
    stim.refresh_marks();
    wait_idle();
    require(model.last_candidates == 1 && model.last_flags == 0,
            $sformatf("late reference sweep has %0d candidates, flags %02h",
                      model.last_candidates, model.last_flags));

    // pulses during dumps, and gaps inside packets
    for (int d = 0; d < 4; d++) begin
      step_name = $sformatf("dump stall phase %0d", d);
      foreach (dump_pulse[o]) dump_pulse[o] = (o % 4 == d) || (o < 40 && o % 3 == d);
      stim.queue_dump(1);
      wait_idle();
    end
    foreach (dump_pulse[o]) dump_pulse[o] = 0;
    step_name = "gaps inside packets";
    stim.gap_permille = 300;
    stim.gap_max      = 1;
    stim.dirty_configuration();
    stim.gap_permille = 0;
    clean_sweep();
    ready_low_permille = 300;
    ready_burst_max    = 1;
    stim.gap_permille  = 100;
    for (int s = 0; s < 3; s++) begin
      stim.workload_spectra();
      stim.queue_sweep();
      stim.queue_dump(1);
    end
    wait_idle();
  endtask

  task automatic test_dump();
    step_name = "dump after reset";
    stim.queue_dump(1);
    wait_idle();

    step_name = "dump after sweeps without peaks";
    stim.queue_register(ADDR_GAIN, 32'(-32768));
    stim.workload_spectra();
    stim.queue_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.last_candidates == 0, "sweep without peaks has candidates");
    stim.queue_dump(1);
    wait_idle();

    step_name = "dump after more than 256 reports";
    stim.queue_register(ADDR_GAIN, 0);
    for (int s = 0; s < 9; s++) begin
      stim.fill_noise(3000, 3000);
      stim.queue_sweep();
    end
    stim.queue_dump(1);
    wait_idle();
    require(model.peak_list.size() == LIST_ENTRIES, "peak list not full");

    step_name = "dump right after a full sorter";
    stim.fill_noise(3000, 3000);
    stim.queue_sweep();
    stim.queue_dump(1);
    wait_idle(400);

    step_name = "dump with backpressure";
    ready_low_permille = 400;
    ready_burst_max    = 6;
    stim.queue_dump(1);
    wait_idle();
    ready_low_permille = 120;
    ready_burst_max    = 2;
    stim.queue_dump(1);
    wait_idle();
    ready_low_permille = 0;

    step_name = "two dumps back to back";
    stim.queue_dump(1);
    stim.queue_dump(1);
    wait_idle();

    step_name = "dump then an early sweep";
    stim.queue_dump(1);
    stim.fill_noise(3000, 3000);
    stim.queue_obs_beats(0, 21, 20);
    stim.queue_ref_beats(0, 21, 20);
    wait_idle();
    clean_sweep();
    stim.queue_dump(2);
    stim.queue_dump(1);
    wait_idle();
  endtask

  task automatic test_direct();
    logic [31:0] extremes [4];
    step_name = "early first sweep";
    stim.queue_register(ADDR_AVG_SHIFT, 7);
    stim.workload_spectra();
    stim.queue_obs_beats(0, 1001, 1000);
    stim.queue_ref_beats(0, 1001, 1000);
    wait_idle();
    require(model.last_flags == 8'h05 && model.direct, "early first sweep");

    step_name = "averaging with k 7";
    for (int s = 0; s < 4; s++) begin
      stim.workload_spectra();
      stim.queue_sweep();
      wait_idle();
    end
    require(!model.direct, "direct mode did not end");

    step_name = "restart";
    stim.queue_register(ADDR_CONTROL, 2);
    stim.workload_spectra();
    stim.queue_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();

    step_name = "restart and a flagged sweep";
    stim.queue_register(ADDR_CONTROL, 3);
    stim.queue_register(8'h07, 0);
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();
    require(model.direct && model.last_flags == 8'h20, "flagged sweep left direct mode");
    stim.workload_spectra();
    stim.queue_sweep();
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle();

    step_name = "extreme inputs";
    stim.queue_register(ADDR_CONTROL, 0);
    extremes = '{32'hFFFF_FFFF, 32'h8000_8000, 32'h7FFF_7FFF, 32'h0000_0000};
    for (int s = 0; s < 6; s++) begin
      for (int b = 0; b < SWEEP_BINS; b++) begin
        stim.obs_bin[b] = extremes[(s + (b % 3 == 0)) % 4];
        stim.ref_bin[b] = extremes[(s + 1 + (b % 5 == 0)) % 4];
      end
      if (s == 4) stim.queue_register(ADDR_CONTROL, 2);
      stim.queue_sweep();
      wait_idle();
    end
  endtask

  task automatic test_latency();
    ready_low_permille = 0;
    stim.gap_permille  = 0;
    step_name = "latency without candidates";
    stim.queue_register(ADDR_GAIN, 32'(-32768));
    stim.workload_spectra();
    stim.queue_sweep();
    wait_idle(200);
    require(model.last_candidates == 0, "latency sweep has candidates");
    stim.queue_register(ADDR_GAIN, 0);
    step_name = "latency with candidates";
    for (int s = 0; s < 2; s++) begin
      stim.fill_noise(3000, 3000);
      stim.queue_sweep();
      wait_idle(200);
    end
    require(latency_count == 3, $sformatf("latency measured %0d times, planned 3", latency_count));
    $display("BENCH latency %0d cycles", latency_max);
  endtask

  // MAIN
  initial begin
    int planned_sweeps;
    if (!$value$plusargs("sort_depth=%d", expected_depth)) expected_depth = DEFAULT_DEPTH;
    model = new(expected_depth);
    stim  = new(model);
    rst_n                  = 1'b0;
    scan_en                = 1'b0;
    scan_in                = '0;
    obs_tvalid             = 1'b0;
    obs_tdata              = '0;
    obs_tlast              = 1'b0;
    obs_tuser              = 1'b0;
    ref_tvalid             = 1'b0;
    ref_tdata              = '0;
    ref_tlast              = 1'b0;
    rpt_tready             = 1'b1;
    obs_busy               = 0;
    ref_busy               = 0;
    obs_pause              = 0;
    ref_pause              = 0;
    ready_low_permille     = 0;
    ready_burst_max        = 1;
    ready_low_left         = 0;
    ready_force_low        = 0;
    foreach (sweep_pulse[o]) sweep_pulse[o] = 0;
    foreach (dump_pulse[o]) dump_pulse[o] = 0;
    edge_count             = 0;
    obs_fire               = 0;
    ref_fire               = 0;
    rpt_fire               = 0;
    reset_seen             = 0;
    rst_low_prev           = 0;
    waiting_open           = 0;
    release_edge           = 0;
    open_delay_min         = 0;
    open_delay_max         = 0;
    rpt_hold_prev          = 0;
    reset_low_edges        = 0;
    rpt_idle_armed         = 0;
    obs_transfers          = 0;
    ref_transfers          = 0;
    rpt_transfers          = 0;
    packet_beats_seen      = 0;
    last_activity_edge     = 0;
    last_sweep_end_edge    = -1000;
    last_dump_edge         = -1000;
    last_rpt_withheld_edge = -1000;
    stored_words_seen      = 0;
    words_checked          = 0;
    sweeps_checked         = 0;
    dumps_checked          = 0;
    resets_applied         = 0;
    abandoned_words        = 0;
    obs_open               = 0;
    ref_open               = 0;
    obs_mark_seen          = 0;
    ref_mark_seen          = 0;
    withheld_total         = 0;
    start_valid            = 0;
    start_clean            = 0;
    pairs_measured         = 0;
    pair_cycles_min        = 0;
    pair_cycles_max        = 0;
    latency_armed          = 0;
    latency_count          = 0;
    latency_min            = 0;
    latency_max            = 0;
    depth_seen             = 0;
    depth_sweeps           = 0;
    watchdog_cycles        = 400000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    step_name = "reset";
    $display("BENCH test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    wait_cycles(6);
    rst_n = 1'b1;

    case (test_name)
      "units":    begin watchdog_cycles = 150000; planned_sweeps = 30; test_units(); end
      "config":   begin watchdog_cycles = 60000;  planned_sweeps = 12; test_config(); end
      "workload": begin watchdog_cycles = 120000; planned_sweeps = 36; test_workload(); end
      "resets":   begin watchdog_cycles = 80000;  planned_sweeps = 14; test_resets(); end
      "errors":   begin watchdog_cycles = 170000; planned_sweeps = 50; test_errors(); end
      "stalls":   begin watchdog_cycles = 60000;  planned_sweeps = 16; test_stalls(); end
      "dump":     begin watchdog_cycles = 60000;  planned_sweeps = 14; test_dump(); end
      "direct":   begin watchdog_cycles = 60000;  planned_sweeps = 16; test_direct(); end
      "latency":  begin watchdog_cycles = 20000;  planned_sweeps = 3;  test_latency(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // final drain with the report port open
    step_name = "final drain";
    ready_low_permille = 0;
    ready_force_low    = 0;
    foreach (sweep_pulse[o]) sweep_pulse[o] = 0;
    foreach (dump_pulse[o]) dump_pulse[o] = 0;
    wait_idle(100);

    $display("BENCH words %0d sweeps %0d dumps %0d resets %0d abandoned %0d cycles %0d",
             words_checked, sweeps_checked, dumps_checked, resets_applied, abandoned_words, edge_count);
    $display("BENCH flags seen: obs early %0d, obs late %0d, ref early %0d, ref late %0d",
             model.flag_count[0], model.flag_count[1], model.flag_count[2], model.flag_count[3]);
    $display("BENCH flags seen: packet in sweep %0d, packet error %0d, sweep discarded %0d",
             model.flag_count[4], model.flag_count[5], model.flag_count[6]);
    $display("BENCH pairs measured %0d (cycles %0d to %0d), latency measured %0d (cycles %0d to %0d)",
             pairs_measured, pair_cycles_min, pair_cycles_max, latency_count, latency_min, latency_max);
    $display("BENCH ports open %0d to %0d cycles after reset", open_delay_min, open_delay_max);
    require(words_checked > 0, "no report word checked");
    require(sweeps_checked >= planned_sweeps,
            $sformatf("%0d sweeps checked, planned at least %0d", sweeps_checked, planned_sweeps));

    if (test_name == "workload") begin
      require(pairs_measured > 0, "no sweep pair measured");
      require(latency_count > 0, "no latency measured");
      require(depth_sweeps > 0, "no sweep with more candidates than any depth");
      $display("FIGURE cycles_per_pair %0d", pair_cycles_max);
      $display("FIGURE sorter_depth %0d", depth_seen);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (test_name == "stalls") require(pairs_measured > 0, "no sweep pair measured");
    $display("BENCH PASS");
    $finish;
  end

endmodule
