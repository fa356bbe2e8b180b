// Phlox-SED transmit spurious-emission detector, block top level.
module phlox_sed (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic [63:0] obs_tdata,
    input  logic        obs_tvalid,
    input  logic        obs_tlast,
    input  logic        obs_tuser,
    output logic        obs_tready,

    input  logic [63:0] ref_tdata,
    input  logic        ref_tvalid,
    input  logic        ref_tlast,
    output logic        ref_tready,

    output logic [63:0] rpt_tdata,
    output logic        rpt_tvalid,
    output logic        rpt_tlast,
    output logic        rpt_tuser,
    input  logic        rpt_tready,

    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,     // connected by scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

  localparam int SORT_DEPTH = 48;

  assign scan_out = 8'd0;

  // PORT RESET
  // rst_n is registered once here. The port register drops the three port
  // handshakes at once and feeds the reset copy of every unit.
  logic port_reset;
  logic port_reset_clk;
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only

  sed_clock_gate u_gate_port_reset (
      .clk        (core_clk),
      .enable     (~rst_n | port_reset),
      .test_enable(scan_en),
      .gated_clk  (port_reset_clk)
  );

  always_ff @(posedge port_reset_clk) begin
    port_reset   <= ~rst_n;
    checks_armed <= ~scan_en & (checks_armed | port_reset);
  end

  // INPUT PORTS
  logic        stall_next;
  logic        stall_possible;
  logic        port_open;

  logic        obs_pop;
  logic        obs_reading;
  logic        obs_valid;
  logic [63:0] obs_data;
  logic        obs_last;
  logic        obs_user;
  logic        obs_next_pop;
  logic        obs_next_hold;

  logic        ref_pop;
  logic        ref_reading;
  logic        ref_valid;
  logic [63:0] ref_data;
  logic        ref_last;
  logic        ref_user;
  logic        ref_next_pop;
  logic        ref_next_hold;

  sed_axis_in u_obs_in (
      .clk            (core_clk),
      .reset_in       (port_reset),
      .stall_in       (stall_next),
      .stall_possible (stall_possible),
      .scan_en        (scan_en),
      .port_open      (port_open),
      .tdata          (obs_tdata),
      .tvalid         (obs_tvalid),
      .tlast          (obs_tlast),
      .tuser          (obs_tuser),
      .tready         (obs_tready),
      .pop            (obs_pop),
      .reading        (obs_reading),
      .head_valid     (obs_valid),
      .head_data      (obs_data),
      .head_last      (obs_last),
      .head_user      (obs_user),
      .next_valid_pop (obs_next_pop),
      .next_valid_hold(obs_next_hold)
  );

  sed_axis_in u_ref_in (
      .clk            (core_clk),
      .reset_in       (port_reset),
      .stall_in       (stall_next),
      .stall_possible (stall_possible),
      .scan_en        (scan_en),
      .port_open      (port_open),
      .tdata          (ref_tdata),
      .tvalid         (ref_tvalid),
      .tlast          (ref_tlast),
      .tuser          (1'b0),
      .tready         (ref_tready),
      .pop            (ref_pop),
      .reading        (ref_reading),
      .head_valid     (ref_valid),
      .head_data      (ref_data),
      .head_last      (ref_last),
      .head_user      (ref_user),
      .next_valid_pop (ref_next_pop),
      .next_valid_hold(ref_next_hold)
  );

  // CONTROL
  // The report side of the stall comes from the port itself, so every
  // cycle in which a report word is held back stops the block for exactly
  // one cycle. The output register can only fill up in such a cycle (see
  // the checks), so its two entries never overflow.
  logic        full_next;
  logic        report_held;

  assign report_held = rpt_tvalid & ~rpt_tready;

  logic        join_valid;
  logic        first_valid;
  logic        lg2_valid;
  logic [10:0] lg2_beat;
  logic        lg3_valid;
  logic [10:0] lg3_beat;
  logic        lg3_last;
  logic        packet_valid;
  logic        packet_first;
  logic        config_busy;
  logic        config_busy_next;
  logic        restart;
  logic        packet_error;
  logic        dump_start;
  logic        sorter_busy;
  logic        sweep_done;
  logic        dump_done;
  logic        summary_load;
  logic [15:0] summary_sweep;
  logic [7:0]  summary_flags;
  logic        direct_mode;
  logic        mask_clear;
  logic [7:0]  mask_clear_address;

  sed_control #(
      .SORT_DEPTH(SORT_DEPTH)
  ) u_control (
      .clk               (core_clk),
      .reset_in          (port_reset),
      .scan_en           (scan_en),
      .obs_valid         (obs_valid),
      .obs_last          (obs_last),
      .obs_user          (obs_user),
      .obs_next_pop      (obs_next_pop),
      .obs_next_hold     (obs_next_hold),
      .obs_pop           (obs_pop),
      .obs_reading       (obs_reading),
      .ref_valid         (ref_valid),
      .ref_last          (ref_last),
      .ref_next_pop      (ref_next_pop),
      .ref_next_hold     (ref_next_hold),
      .ref_pop           (ref_pop),
      .ref_reading       (ref_reading),
      .port_open         (port_open),
      .report_valid      (rpt_tvalid),
      .report_held       (report_held),
      .stall_next        (stall_next),
      .stall_possible    (stall_possible),
      .join_valid        (join_valid),
      .first_valid       (first_valid),
      .lg2_valid         (lg2_valid),
      .lg2_beat          (lg2_beat),
      .lg3_valid         (lg3_valid),
      .lg3_beat          (lg3_beat),
      .lg3_last          (lg3_last),
      .packet_valid      (packet_valid),
      .packet_first      (packet_first),
      .config_busy       (config_busy),
      .config_busy_next  (config_busy_next),
      .restart           (restart),
      .packet_error      (packet_error),
      .dump_start        (dump_start),
      .sorter_busy       (sorter_busy),
      .sweep_done        (sweep_done),
      .dump_done         (dump_done),
      .summary_load      (summary_load),
      .summary_sweep     (summary_sweep),
      .summary_flags     (summary_flags),
      .direct_mode       (direct_mode),
      .mask_clear        (mask_clear),
      .mask_clear_address(mask_clear_address)
  );

  // CONFIGURATION
  logic [1:0][15:0]  gain;
  logic [1:0][15:0]  margin;
  logic [2:0]        avg_shift;
  logic [7:0]        tolerance;
  logic              mask_enable;
  logic [3:0][11:0]  carrier_bin;
  logic [3:0]        carrier_enable;
  logic              targets_load;
  logic              mask_write;
  logic [8:0]        mask_write_word;
  logic [127:0]      mask_write_data;

  sed_config u_config (
      .clk            (core_clk),
      .reset_in       (port_reset),
      .stall_in       (stall_next),
      .stall_possible (stall_possible),
      .scan_en        (scan_en),
      .beat_valid     (packet_valid),
      .beat_first     (packet_first),
      .beat_last      (obs_last),
      .beat_data      (obs_data),
      .busy           (config_busy),
      .busy_next      (config_busy_next),
      .gain           (gain),
      .margin         (margin),
      .avg_shift      (avg_shift),
      .tolerance      (tolerance),
      .mask_enable    (mask_enable),
      .carrier_bin    (carrier_bin),
      .carrier_enable (carrier_enable),
      .targets_load   (targets_load),
      .restart        (restart),
      .packet_error   (packet_error),
      .dump_start     (dump_start),
      .mask_write     (mask_write),
      .mask_write_word(mask_write_word),
      .mask_write_data(mask_write_data)
  );

  // STALL AND RESET COPIES OF THE BACK-END UNITS
  // The power, peak, sorter, association, report and output units use
  // stall_in and reset_in as their own registered copies, so those copies
  // are made here, one pair per unit.
  localparam int UNIT_POWER_OBS0 = 0;
  localparam int UNIT_POWER_OBS1 = 1;
  localparam int UNIT_POWER_REF0 = 2;
  localparam int UNIT_POWER_REF1 = 3;
  localparam int UNIT_PEAK       = 4;
  localparam int UNIT_SORTER     = 5;
  localparam int UNIT_ASSOCIATE  = 6;
  localparam int UNIT_REPORT     = 7;
  localparam int UNIT_OUT        = 8;
  localparam int UNITS           = 9;

  logic [UNITS-1:0] unit_stall;
  logic [UNITS-1:0] unit_reset;
  logic [UNITS-1:0] unit_enable;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_copy
    logic copy_clk;
    logic stall_q;
    logic reset_q;

    assign unit_enable[unit] = stall_possible | stall_q | port_reset | reset_q;

    sed_clock_gate u_gate_copy (
        .clk        (core_clk),
        .enable     (unit_enable[unit]),
        .test_enable(scan_en),
        .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      stall_q <= stall_next;
      reset_q <= port_reset;
    end

    assign unit_stall[unit] = stall_q;
    assign unit_reset[unit] = reset_q;
  end

  // PW1 TO LG3
  // Lanes 0 and 1 carry observation bins 2j and 2j+1, lanes 2 and 3 the
  // reference bins. The power units take the port register heads directly.
  logic [3:0]       log_valid;
  logic [1:0][15:0] obs_log;
  logic [1:0][15:0] ref_log;

  sed_power_log u_power_obs0 (
      .clk      (core_clk),
      .reset_in (unit_reset[UNIT_POWER_OBS0]),
      .stall_in (unit_stall[UNIT_POWER_OBS0]),
      .scan_en  (scan_en),
      .in_valid (join_valid),
      .in_i     (obs_data[15:0]),
      .in_q     (obs_data[31:16]),
      .out_valid(log_valid[0]),
      .out_log  (obs_log[0])
  );

  sed_power_log u_power_obs1 (
      .clk      (core_clk),
      .reset_in (unit_reset[UNIT_POWER_OBS1]),
      .stall_in (unit_stall[UNIT_POWER_OBS1]),
      .scan_en  (scan_en),
      .in_valid (join_valid),
      .in_i     (obs_data[47:32]),
      .in_q     (obs_data[63:48]),
      .out_valid(log_valid[1]),
      .out_log  (obs_log[1])
  );

  sed_power_log u_power_ref0 (
      .clk      (core_clk),
      .reset_in (unit_reset[UNIT_POWER_REF0]),
      .stall_in (unit_stall[UNIT_POWER_REF0]),
      .scan_en  (scan_en),
      .in_valid (join_valid),
      .in_i     (ref_data[15:0]),
      .in_q     (ref_data[31:16]),
      .out_valid(log_valid[2]),
      .out_log  (ref_log[0])
  );

  sed_power_log u_power_ref1 (
      .clk      (core_clk),
      .reset_in (unit_reset[UNIT_POWER_REF1]),
      .stall_in (unit_stall[UNIT_POWER_REF1]),
      .scan_en  (scan_en),
      .in_valid (join_valid),
      .in_i     (ref_data[47:32]),
      .in_q     (ref_data[63:48]),
      .out_valid(log_valid[3]),
      .out_log  (ref_log[1])
  );

  // AV1, AV2
  logic             average_valid;
  logic [10:0]      average_beat;
  logic             average_last;
  logic [1:0][15:0] obs_average;
  logic             ref_average_valid;
  logic [10:0]      ref_average_beat;
  logic             ref_average_last;
  logic [1:0][15:0] ref_average;

  sed_averager u_avg_obs (
      .clk           (core_clk),
      .reset_in      (port_reset),
      .stall_in      (stall_next),
      .stall_possible(stall_possible),
      .scan_en       (scan_en),
      .first_valid   (first_valid),
      .direct_mode   (direct_mode),
      .avg_shift     (avg_shift),
      .select_valid  (lg2_valid),
      .select_beat   (lg2_beat),
      .in_valid      (lg3_valid),
      .in_beat       (lg3_beat),
      .in_last       (lg3_last),
      .in_log        (obs_log),
      .out_valid     (average_valid),
      .out_beat      (average_beat),
      .out_last      (average_last),
      .out_average   (obs_average)
  );

  sed_averager u_avg_ref (
      .clk           (core_clk),
      .reset_in      (port_reset),
      .stall_in      (stall_next),
      .stall_possible(stall_possible),
      .scan_en       (scan_en),
      .first_valid   (first_valid),
      .direct_mode   (direct_mode),
      .avg_shift     (avg_shift),
      .select_valid  (lg2_valid),
      .select_beat   (lg2_beat),
      .in_valid      (lg3_valid),
      .in_beat       (lg3_beat),
      .in_last       (lg3_last),
      .in_log        (ref_log),
      .out_valid     (ref_average_valid),
      .out_beat      (ref_average_beat),
      .out_last      (ref_average_last),
      .out_average   (ref_average)
  );

  // MC1, MC2
  logic             excess_valid;
  logic [10:0]      excess_beat;
  logic             excess_last;
  logic [1:0][16:0] excess;

  sed_mask_compare u_mask (
      .clk               (core_clk),
      .reset_in          (port_reset),
      .stall_in          (stall_next),
      .stall_possible    (stall_possible),
      .scan_en           (scan_en),
      .first_valid       (first_valid),
      .gain              (gain),
      .margin            (margin),
      .mask_enable       (mask_enable),
      .mask_clear        (mask_clear),
      .mask_clear_address(mask_clear_address),
      .mask_write        (mask_write),
      .mask_write_word   (mask_write_word),
      .mask_write_data   (mask_write_data),
      .select_valid      (lg3_valid),
      .select_beat       (lg3_beat),
      .in_valid          (average_valid),
      .in_beat           (average_beat),
      .in_last           (average_last),
      .obs_average       (obs_average),
      .ref_average       (ref_average),
      .out_valid         (excess_valid),
      .out_beat          (excess_beat),
      .out_last          (excess_last),
      .out_excess        (excess)
  );

  // LM
  logic               candidate_valid;
  logic [11:0]        candidate_bin;
  logic signed [16:0] candidate_excess;
  logic               sweep_end;
  logic [11:0]        candidate_count;

  sed_peak_detect u_peak (
      .clk             (core_clk),
      .reset_in        (unit_reset[UNIT_PEAK]),
      .stall_in        (unit_stall[UNIT_PEAK]),
      .scan_en         (scan_en),
      .in_valid        (excess_valid),
      .in_excess       (excess),
      .in_beat         (excess_beat),
      .in_last         (excess_last),
      .candidate_valid (candidate_valid),
      .candidate_bin   (candidate_bin),
      .candidate_excess(candidate_excess),
      .sweep_end       (sweep_end),
      .candidate_count (candidate_count)
  );

  // SI
  logic               sorted_valid;
  logic               sorted_peak;
  logic [5:0]         sorted_rank;
  logic [11:0]        sorted_bin;
  logic signed [16:0] sorted_excess;

  sed_sorter #(
      .DEPTH(SORT_DEPTH)
  ) u_sorter (
      .clk          (core_clk),
      .reset_in     (unit_reset[UNIT_SORTER]),
      .stall_in     (unit_stall[UNIT_SORTER]),
      .scan_en      (scan_en),
      .insert_valid (candidate_valid),
      .insert_bin   (candidate_bin),
      .insert_excess(candidate_excess),
      .drain_start  (sweep_end),
      .out_valid    (sorted_valid),
      .out_peak     (sorted_peak),
      .out_rank     (sorted_rank),
      .out_bin      (sorted_bin),
      .out_excess   (sorted_excess),
      .busy         (sorter_busy)
  );

  // AS1, AS2
  logic               item_valid;
  logic               item_peak;
  logic [5:0]         item_rank;
  logic [11:0]        item_bin;
  logic signed [16:0] item_excess;
  logic [19:0]        item_match;

  sed_associate u_associate (
      .clk           (core_clk),
      .reset_in      (unit_reset[UNIT_ASSOCIATE]),
      .stall_in      (unit_stall[UNIT_ASSOCIATE]),
      .scan_en       (scan_en),
      .carrier_bin   (carrier_bin),
      .carrier_enable(carrier_enable),
      .tolerance     (tolerance),
      .targets_load  (targets_load),
      .in_valid      (sorted_valid),
      .in_peak       (sorted_peak),
      .in_rank       (sorted_rank),
      .in_bin        (sorted_bin),
      .in_excess     (sorted_excess),
      .out_valid     (item_valid),
      .out_peak      (item_peak),
      .out_rank      (item_rank),
      .out_bin       (item_bin),
      .out_excess    (item_excess),
      .out_match     (item_match)
  );

  // RP
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_user;

  sed_report u_report (
      .clk            (core_clk),
      .reset_in       (unit_reset[UNIT_REPORT]),
      .stall_in       (unit_stall[UNIT_REPORT]),
      .scan_en        (scan_en),
      .item_valid     (item_valid),
      .item_peak      (item_peak),
      .item_rank      (item_rank),
      .item_bin       (item_bin),
      .item_excess    (item_excess),
      .item_match     (item_match),
      .summary_load   (summary_load),
      .summary_sweep  (summary_sweep),
      .summary_flags  (summary_flags),
      .count_load     (sweep_end),
      .candidate_count(candidate_count),
      .dump_start     (dump_start),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_last      (word_last),
      .word_user      (word_user),
      .sweep_done     (sweep_done),
      .dump_done      (dump_done)
  );

  // OUT
  sed_axis_out u_rpt_out (
      .clk       (core_clk),
      .reset_in  (unit_reset[UNIT_OUT]),
      .stall_in  (unit_stall[UNIT_OUT]),
      .scan_en   (scan_en),
      .push_valid(word_valid),
      .push_data (word_data),
      .push_last (word_last),
      .push_user (word_user),
      .port_reset(port_reset),
      .full_next (full_next),
      .rpt_tdata (rpt_tdata),
      .rpt_tvalid(rpt_tvalid),
      .rpt_tlast (rpt_tlast),
      .rpt_tuser (rpt_tuser),
      .rpt_tready(rpt_tready)
  );

  // CHECKS
  // The power units and the stage markers must agree on every valid, and
  // the two averagers must run in step.
  assert property (@(posedge core_clk) disable iff (port_reset | ~checks_armed) log_valid == {4{lg3_valid}});
  assert property (@(posedge core_clk) disable iff (port_reset | ~checks_armed) ref_average_valid == average_valid);
  assert property (@(posedge core_clk) disable iff (port_reset | ~checks_armed)
                   ~average_valid | ({ref_average_beat, ref_average_last} == {average_beat, average_last}));
  assert property (@(posedge core_clk) disable iff (port_reset | ~checks_armed) ~ref_valid | ~ref_user);
  assert property (@(posedge core_clk) disable iff (port_reset | ~checks_armed) ~full_next | report_held);

  // A stall copy with its gate closed must already hold the next stall.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_copy_check
    assert property (@(posedge core_clk) disable iff (port_reset | ~checks_armed)
                     unit_enable[unit] | (stall_next == unit_stall[unit]));
  end

endmodule
