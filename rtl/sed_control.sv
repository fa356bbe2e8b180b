// Input join, sweep framing, stall source and block-level sequencing.
module sed_control #(
    parameter int SORT_DEPTH = 32
) (
    input  logic        clk,
    input  logic        reset_in,
    input  logic        scan_en,

    input  logic        obs_valid,
    input  logic        obs_last,
    input  logic        obs_user,
    input  logic        obs_next_pop,
    input  logic        obs_next_hold,
    output logic        obs_pop,
    output logic        obs_reading,
    input  logic        ref_valid,
    input  logic        ref_last,
    input  logic        ref_next_pop,
    input  logic        ref_next_hold,
    output logic        ref_pop,
    output logic        ref_reading,
    output logic        port_open,

    input  logic        report_valid,
    input  logic        report_held,
    output logic        stall_next,
    output logic        stall_possible,

    output logic        join_valid,
    output logic        first_valid,
    output logic        lg2_valid,
    output logic [10:0] lg2_beat,
    output logic        lg3_valid,
    output logic [10:0] lg3_beat,
    output logic        lg3_last,

    output logic        packet_valid,
    output logic        packet_first,
    input  logic        config_busy,
    input  logic        config_busy_next,
    input  logic        restart,
    input  logic        packet_error,
    input  logic        dump_start,

    input  logic        sorter_busy,
    input  logic        sweep_done,
    input  logic        dump_done,
    output logic        summary_load,
    output logic [15:0] summary_sweep,
    output logic [7:0]  summary_flags,
    output logic        direct_mode,

    output logic        mask_clear,
    output logic [7:0]  mask_clear_address
);

  localparam logic [6:0] HOLD_CYCLES = 7'(16 + SORT_DEPTH);

  typedef enum logic [2:0] {
    OBS_IDLE,
    OBS_SWEEP,
    OBS_SWEEP_PACKET,
    OBS_PACKET,
    OBS_SEEK,
    OBS_SEEK_PACKET,
    OBS_DISCARD,
    OBS_DISCARD_PACKET
  } obs_state_t;

  typedef enum logic [1:0] {
    REF_IDLE,
    REF_SWEEP,
    REF_SEEK,
    REF_DISCARD
  } ref_state_t;

  // RESET AND STALL COPIES
  logic reset_q;
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only
  logic stall_q;
  logic reset_clk;
  logic stall_clk;

  sed_clock_gate u_gate_reset (
      .clk        (clk),
      .enable     (reset_in | reset_q),
      .test_enable(scan_en),
      .gated_clk  (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    reset_q      <= reset_in;
    checks_armed <= ~scan_en & (checks_armed | reset_q);
  end

  // The stall copy is enabled from registered state only, so the input
  // ports reach its data pin and never its gate.
  logic stall_enable;

  assign stall_enable = stall_possible | stall_q | reset_q;

  sed_clock_gate u_gate_stall (
      .clk        (clk),
      .enable     (stall_enable),
      .test_enable(scan_en),
      .gated_clk  (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    stall_q <= stall_next;
  end

  // STATE
  obs_state_t  obs_state;
  ref_state_t  ref_state;
  logic [10:0] beat_count;
  logic        beat_at_end;      // the next beat is beat 2047
  logic [10:0] obs_drop_count;
  logic [10:0] ref_drop_count;
  logic        obs_past_end;     // the port has dropped its own beat 2047
  logic        ref_past_end;
  logic [1:0]  obs_discards;     // sweeps still to discard on the port
  logic [1:0]  ref_discards;
  logic [6:0]  hold_count;
  logic        hold_done;
  logic        sorter_busy_q;
  logic        start_ready;      // a sweep may start in this cycle
  logic        summary_pending;
  logic        dump_active;
  logic        port_open_q;

  // ACTIONS
  logic active;
  logic sweep_open;
  logic join_start;
  logic join_next_beat;
  logic sweep_ends;
  logic sweep_last;
  logic obs_sweep_packet_start;
  logic obs_sweep_packet_beat;
  logic packet_start;
  logic packet_beat;
  logic obs_drop;
  logic ref_drop;
  logic obs_seek_packet;
  logic obs_discard_packet;
  logic obs_drop_counted;
  logic ref_drop_counted;
  logic obs_discard_start;
  logic ref_discard_start;
  logic obs_long_drop;
  logic ref_long_drop;

  assign active     = ~reset_q & ~stall_q & port_open_q;
  assign sweep_open = (obs_state == OBS_SWEEP) | (obs_state == OBS_SWEEP_PACKET);

  assign join_start     = active & start_ready & obs_valid & ~obs_user & ref_valid;
  assign join_next_beat = active & (obs_state == OBS_SWEEP) & obs_valid & ~obs_user & ref_valid;
  assign join_valid     = join_start | join_next_beat;
  assign sweep_ends     = obs_last | ref_last | beat_at_end;
  assign sweep_last     = join_valid & sweep_ends;

  // A packet that starts inside a sweep is read to its tlast and dropped.
  assign obs_sweep_packet_start = active & (obs_state == OBS_SWEEP) & obs_valid & obs_user;
  assign obs_sweep_packet_beat  = obs_sweep_packet_start
                                | (active & (obs_state == OBS_SWEEP_PACKET) & obs_valid);

  // A packet after a sweep waits for that sweep's summary to leave the report stage.
  assign packet_start = active & (obs_state == OBS_IDLE) & obs_valid & obs_user
                      & ~summary_pending & ~dump_active & ~config_busy;
  assign packet_beat  = packet_start | (active & (obs_state == OBS_PACKET) & obs_valid);

  assign obs_drop = active & obs_valid & ((obs_state == OBS_SEEK) | (obs_state == OBS_SEEK_PACKET)
                                         | (obs_state == OBS_DISCARD) | (obs_state == OBS_DISCARD_PACKET));
  assign ref_drop = active & ref_valid & ((ref_state == REF_SEEK) | (ref_state == REF_DISCARD));

  // A port that drops after an early tlast is still in its own sweep up to
  // its beat 2047. Until then a packet is dropped to its own tlast, and only
  // the sweep's tlast ends the drop. Past beat 2047 every beat counts and
  // any tlast ends the drop.
  assign obs_seek_packet  = obs_drop & ((obs_state == OBS_SEEK_PACKET)
                                        | ((obs_state == OBS_SEEK) & ~obs_past_end & obs_user));
  assign obs_drop_counted = obs_drop & (obs_state == OBS_SEEK) & (obs_past_end | ~obs_user);
  assign ref_drop_counted = ref_drop & (ref_state == REF_SEEK);

  // A packet inside a discarded sweep is discarded to its own tlast, and
  // only the sweep's tlast ends the discard.
  assign obs_discard_packet = obs_drop & ((obs_state == OBS_DISCARD_PACKET)
                                          | ((obs_state == OBS_DISCARD) & obs_user));

  assign obs_discard_start = active & (obs_state == OBS_IDLE) & (obs_discards != 2'd0)
                           & obs_valid & ~obs_user;
  assign ref_discard_start = active & (ref_state == REF_IDLE) & (ref_discards != 2'd0) & ref_valid;

  // Every 2048th beat dropped past beat 2047 costs the other port one sweep.
  assign obs_long_drop = obs_drop_counted & obs_past_end & (&obs_drop_count);
  assign ref_long_drop = ref_drop_counted & ref_past_end & (&ref_drop_count);

  assign obs_pop = join_valid | obs_sweep_packet_beat | packet_beat | obs_drop | obs_discard_start;
  assign ref_pop = join_valid | ref_drop | ref_discard_start;

  assign packet_valid = packet_beat;
  assign packet_first = packet_start;

  // NEXT PORT STATE
  obs_state_t obs_state_next;
  ref_state_t ref_state_next;

  always_comb begin
    obs_state_next = obs_state;
    if (sweep_last) begin
      obs_state_next = obs_last ? OBS_IDLE : OBS_SEEK;
    end else if (join_start) begin
      obs_state_next = OBS_SWEEP;
    end else if (obs_sweep_packet_beat) begin
      obs_state_next = obs_last ? OBS_SWEEP : OBS_SWEEP_PACKET;
    end else if (packet_beat) begin
      obs_state_next = obs_last ? OBS_IDLE : OBS_PACKET;
    end else if (obs_discard_start) begin
      obs_state_next = obs_last ? OBS_IDLE : OBS_DISCARD;
    end else if (obs_seek_packet) begin
      obs_state_next = obs_last ? OBS_SEEK : OBS_SEEK_PACKET;
    end else if (obs_discard_packet) begin
      obs_state_next = obs_last ? OBS_DISCARD : OBS_DISCARD_PACKET;
    end else if (obs_drop && obs_last) begin
      obs_state_next = OBS_IDLE;
    end
  end

  always_comb begin
    ref_state_next = ref_state;
    if (sweep_last) begin
      ref_state_next = ref_last ? REF_IDLE : REF_SEEK;
    end else if (join_start) begin
      ref_state_next = REF_SWEEP;
    end else if (ref_discard_start) begin
      ref_state_next = ref_last ? REF_IDLE : REF_DISCARD;
    end else if (ref_drop && ref_last) begin
      ref_state_next = REF_IDLE;
    end
  end

  logic [1:0] obs_discards_next;
  logic [1:0] ref_discards_next;

  always_comb begin
    obs_discards_next = obs_discards;
    if (ref_long_drop && !obs_discard_start && obs_discards != 2'd3) begin
      obs_discards_next = obs_discards + 2'd1;
    end else if (obs_discard_start && !ref_long_drop) begin
      obs_discards_next = obs_discards - 2'd1;
    end

    ref_discards_next = ref_discards;
    if (obs_long_drop && !ref_discard_start && ref_discards != 2'd3) begin
      ref_discards_next = ref_discards + 2'd1;
    end else if (ref_discard_start && !obs_long_drop) begin
      ref_discards_next = ref_discards - 2'd1;
    end
  end

  // PORT STATE BANK
  logic port_clk;

  sed_clock_gate u_gate_port (
      .clk        (clk),
      .enable     (obs_pop | ref_pop | reset_q),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset_q) begin
      obs_state      <= OBS_IDLE;
      ref_state      <= REF_IDLE;
      beat_count     <= 11'd0;
      beat_at_end    <= 1'b0;
      obs_drop_count <= 11'd0;
      ref_drop_count <= 11'd0;
      obs_past_end   <= 1'b0;
      ref_past_end   <= 1'b0;
      obs_discards   <= 2'd0;
      ref_discards   <= 2'd0;
    end else begin
      obs_state <= obs_state_next;
      ref_state <= ref_state_next;

      if (sweep_last) begin
        beat_count  <= 11'd0;
        beat_at_end <= 1'b0;
      end else if (join_valid) begin
        beat_count  <= beat_count + 11'd1;
        beat_at_end <= (beat_count == 11'd2046);
      end

      // The count starts at the port's own next beat, which wraps to 0
      // after beat 2047.
      if (sweep_last) begin
        obs_drop_count <= beat_count + 11'd1;
        ref_drop_count <= beat_count + 11'd1;
        obs_past_end   <= beat_at_end;
        ref_past_end   <= beat_at_end;
      end else begin
        if (obs_drop_counted) begin
          obs_drop_count <= obs_drop_count + 11'd1;
          obs_past_end   <= obs_past_end | (&obs_drop_count);
        end
        if (ref_drop_counted) begin
          ref_drop_count <= ref_drop_count + 11'd1;
          ref_past_end   <= ref_past_end | (&ref_drop_count);
        end
      end

      obs_discards <= obs_discards_next;
      ref_discards <= ref_discards_next;
    end
  end

  // STALL SOURCE
  // A gap stalls the block only while a sweep or packet is open. The
  // next-cycle occupancy of the port registers counts this edge's
  // transfers, so a gap freezes the block instead of making a bubble. While
  // a sweep is open and unstalled, both heads hold a beat and their flags
  // alone tell a join from a packet beat, which keeps the join logic off
  // this path. A report word held back for one cycle stops the block for
  // the next one.
  logic gap_open;
  logic gap_start;
  logic gap_packet;
  logic gap_next;

  always_comb begin
    if (stall_q) begin
      gap_open = ~(obs_next_hold & ref_next_hold);
    end else if (obs_user || obs_state == OBS_SWEEP_PACKET) begin
      gap_open = ~(obs_next_pop & ref_next_hold);
    end else begin
      gap_open = ~sweep_ends & ~(obs_next_pop & ref_next_pop);
    end

    if (obs_state == OBS_PACKET) begin
      if (stall_q || !obs_valid) begin
        gap_packet = ~obs_next_hold;
      end else begin
        gap_packet = ~obs_last & ~obs_next_pop;
      end
    end else begin
      gap_packet = packet_start & ~obs_last & ~obs_next_pop;
    end
  end

  assign gap_start  = join_start & ~obs_last & ~ref_last & ~(obs_next_pop & ref_next_pop);
  assign gap_next   = ~reset_q & (sweep_open ? gap_open : (gap_start | gap_packet));
  assign stall_next = gap_next | report_held;

  // STALL CHANGE WINDOW
  // stall_next can only be high while a sweep or packet is open, while a
  // join or a packet start is possible, or while a report word is offered.
  // This term covers those cases from registers alone and for any register
  // state, so a copy enabled by it, by its own set value and by reset loads
  // at every edge at which stall_next differs from the copy.
  assign stall_possible = report_valid | sweep_open | (obs_state == OBS_PACKET)
                        | (obs_valid & (start_ready | ((obs_state == OBS_IDLE) & obs_user)));

  // SWEEP RECORD
  logic        obs_early;
  logic        obs_late;
  logic        ref_early;
  logic        ref_late;
  logic        packet_in_sweep_flag;
  logic        packet_error_flag;
  logic        discarded_flag;
  logic [15:0] sweep_number;
  logic        direct_q;

  assign obs_early = obs_last & ~beat_at_end;
  assign obs_late  = ~obs_last & beat_at_end;
  assign ref_early = ref_last & ~beat_at_end;
  assign ref_late  = ~ref_last & beat_at_end;

  assign summary_load  = sweep_last;
  assign summary_sweep = sweep_number;
  assign summary_flags = {1'b0, discarded_flag, packet_error_flag, packet_in_sweep_flag,
                          ref_late, ref_early, obs_late, obs_early};

  logic record_clk;

  sed_clock_gate u_gate_record (
      .clk        (clk),
      .enable     (sweep_last | obs_sweep_packet_start | packet_error | obs_long_drop
                   | ref_long_drop | restart | sweep_done | dump_start | dump_done | reset_q),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
  );

  // Direct mode ends with a sweep that carries no error flag, so every bin
  // of both averages has been written once by a complete sweep.
  always_ff @(posedge record_clk) begin
    if (reset_q) begin
      packet_in_sweep_flag <= 1'b0;
      packet_error_flag    <= 1'b0;
      discarded_flag       <= 1'b0;
      direct_q             <= 1'b1;
      summary_pending      <= 1'b0;
      dump_active          <= 1'b0;
    end else begin
      packet_in_sweep_flag <= (packet_in_sweep_flag & ~sweep_last) | obs_sweep_packet_start;
      packet_error_flag    <= (packet_error_flag & ~sweep_last) | packet_error;
      discarded_flag       <= (discarded_flag & ~sweep_last) | obs_long_drop | ref_long_drop;

      if (restart) begin
        direct_q <= 1'b1;
      end else if (sweep_last && summary_flags == 8'd0) begin
        direct_q <= 1'b0;
      end

      summary_pending <= (summary_pending & ~sweep_done) | sweep_last;
      dump_active     <= (dump_active & ~dump_done) | dump_start;
    end
  end

  assign direct_mode = direct_q;

  // The sweep number has its own gate, so the increment does not wait for
  // the join decision.
  logic number_clk;

  sed_clock_gate u_gate_number (
      .clk        (clk),
      .enable     (sweep_last | reset_q),
      .test_enable(scan_en),
      .gated_clk  (number_clk)
  );

  always_ff @(posedge number_clk) begin
    sweep_number <= reset_q ? 16'd0 : sweep_number + 16'd1;
  end

  // HOLD AFTER A SWEEP
  // The next beat 0 is joined 16 + D unstalled cycles after the last beat,
  // which leaves the sorter time to drain. The start condition uses only
  // registered inputs because it feeds the stall. The sorter becomes busy
  // only inside the hold, so its registered busy is safe to use.
  logic hold_clk;

  sed_clock_gate u_gate_hold (
      .clk        (clk),
      .enable     (sweep_last | (~stall_q & (hold_count != 7'd0)) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
  );

  logic hold_done_next;

  always_comb begin
    if (sweep_last) begin
      hold_done_next = 1'b0;
    end else if (~stall_q && hold_count != 7'd0) begin
      hold_done_next = (hold_count == 7'd1);
    end else begin
      hold_done_next = hold_done;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (reset_q) begin
      hold_count <= 7'd0;
      hold_done  <= 1'b1;
    end else if (sweep_last) begin
      hold_count <= HOLD_CYCLES;
      hold_done  <= 1'b0;
    end else begin
      hold_count <= hold_count - 7'd1;
      hold_done  <= hold_done_next;
    end
  end

  logic busy_clk;

  sed_clock_gate u_gate_busy (
      .clk        (clk),
      .enable     ((sorter_busy ^ sorter_busy_q) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    sorter_busy_q <= ~reset_q & sorter_busy;
  end

  // START CONDITION
  // The start condition is registered, so that the port registers can open
  // tready in the cycle of the start without a long path.
  logic dump_active_next;
  logic start_ready_next;
  logic start_clk;

  assign dump_active_next = (dump_active & ~dump_done) | dump_start;
  assign start_ready_next = (obs_state_next == OBS_IDLE) & (ref_state_next == REF_IDLE)
                          & (obs_discards_next == 2'd0) & (ref_discards_next == 2'd0)
                          & hold_done_next & ~sorter_busy & ~config_busy_next & ~dump_active_next;

  sed_clock_gate u_gate_start (
      .clk        (clk),
      .enable     ((start_ready_next ^ start_ready) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_ready <= reset_q | start_ready_next;
  end

  // PORT READING
  // A port is read in every unstalled cycle of a sweep, packet or drop, and
  // in the cycle in which a sweep may start.
  assign obs_reading = (obs_state != OBS_IDLE) | start_ready;
  assign ref_reading = (ref_state != REF_IDLE) | start_ready;

  // MASK CLEAR AFTER RESET
  logic       clear_active;
  logic [7:0] clear_address;
  logic       clear_clk;

  assign mask_clear         = clear_active & ~stall_q & ~reset_q;
  assign mask_clear_address = clear_address;
  assign port_open          = port_open_q;

  sed_clock_gate u_gate_clear (
      .clk        (clk),
      .enable     (mask_clear | reset_q),
      .test_enable(scan_en),
      .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset_q) begin
      clear_active  <= 1'b1;
      clear_address <= 8'd0;
      port_open_q   <= 1'b0;
    end else begin
      clear_address <= clear_address + 8'd1;
      if (&clear_address) begin
        clear_active <= 1'b0;
        port_open_q  <= 1'b1;
      end
    end
  end

  // STAGE MARKERS PW1 TO LG3
  // The power units carry only a valid, so the beat index and the sweep
  // markers travel here. The averagers take LG2 and LG3, the mask compare
  // takes LG3.
  logic [5:1]        stage_valid;
  logic [5:1][10:0]  stage_beat;
  logic [5:1]        stage_last;
  logic              pw1_first;
  logic              valid_clk;

  sed_clock_gate u_gate_valid (
      .clk        (clk),
      .enable     ((~stall_q & (join_valid | (|stage_valid))) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], join_valid};
    end
  end

  logic pw1_clk;

  sed_clock_gate u_gate_pw1 (
      .clk        (clk),
      .enable     (~stall_q & join_valid),
      .test_enable(scan_en),
      .gated_clk  (pw1_clk)
  );

  always_ff @(posedge pw1_clk) begin
    stage_beat[1] <= beat_count;
    stage_last[1] <= sweep_last;
    pw1_first     <= (beat_count == 11'd0);
  end

  for (genvar s = 2; s <= 5; s++) begin : g_stage
    logic stage_clk;

    sed_clock_gate u_gate_stage (
        .clk        (clk),
        .enable     (~stall_q & stage_valid[s-1]),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_beat[s] <= stage_beat[s-1];
      stage_last[s] <= stage_last[s-1];
    end
  end

  assign first_valid = stage_valid[1] & pw1_first;
  assign lg2_valid   = stage_valid[4];
  assign lg2_beat    = stage_beat[4];
  assign lg3_valid   = stage_valid[5];
  assign lg3_beat    = stage_beat[5];
  assign lg3_last    = stage_last[5];

  // CHECKS
  // Reference form of the gap, from the next state and the next occupancy.
  logic obs_valid_next;
  logic ref_valid_next;
  logic sweep_open_next;
  logic packet_open_next;

  assign obs_valid_next   = obs_pop ? obs_next_pop : obs_next_hold;
  assign ref_valid_next   = ref_pop ? ref_next_pop : ref_next_hold;
  assign sweep_open_next  = (sweep_open | join_valid) & ~sweep_last;
  assign packet_open_next = obs_state_next == OBS_PACKET;

  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed)
                   gap_next == ((sweep_open_next & ~(obs_valid_next & ref_valid_next))
                                | (packet_open_next & ~obs_valid_next)));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~join_valid | ~stall_q);
  // The report holds one summary, so the next summary may only arrive once
  // the previous one leaves the report stage.
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~sweep_last | ~summary_pending | sweep_done);
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed)
                   ~(sweep_open & ~stall_q) | (obs_valid & ref_valid));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed)
                   ((obs_state == OBS_SWEEP) | (obs_state == OBS_SWEEP_PACKET))
                   == (ref_state == REF_SWEEP));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~join_start | ~sorter_busy);
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) hold_done == (hold_count == 7'd0));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed)
                   start_ready == ((obs_state == OBS_IDLE) & (ref_state == REF_IDLE)
                                   & (obs_discards == 2'd0) & (ref_discards == 2'd0) & hold_done
                                   & ~sorter_busy_q & ~config_busy & ~dump_active));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) beat_at_end == (&beat_count));
  // A stall copy with its gate closed must already hold the next stall.
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) stall_enable | (stall_next == stall_q));

endmodule
