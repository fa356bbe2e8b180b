// Sorted list of the largest candidates of a sweep, drained best first.
module sed_sorter #(
    parameter int DEPTH = 32
) (
    input  logic               clk,
    input  logic               reset_in,
    input  logic               stall_in,
    input  logic               scan_en,
    input  logic               insert_valid,
    input  logic [11:0]        insert_bin,
    input  logic signed [16:0] insert_excess,
    input  logic               drain_start,
    output logic               out_valid,
    output logic               out_peak,
    output logic [5:0]         out_rank,
    output logic [11:0]        out_bin,
    output logic signed [16:0] out_excess,
    output logic               busy
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  logic advance;
  assign advance = ~stall_in;

  // CANDIDATE REGISTER COPIES
  // One copy per group of eight entries limits the fan-out of the
  // comparison inputs. The registers and their processes carry keep, so
  // that synthesis does not merge the copies back into one register.
  logic               group_valid  [GROUPS];
  logic [11:0]        group_bin    [GROUPS];
  logic signed [16:0] group_excess [GROUPS];
  logic               candidate_present;
  logic               candidate_valid_clk;
  logic               candidate_clk;

  // any copy valid
  always_comb begin
    candidate_present = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      candidate_present = candidate_present | group_valid[g];
    end
  end

  sed_clock_gate u_gate_candidate_valid (
      .clk        (clk),
      .enable     ((advance & (insert_valid | candidate_present)) | reset_in),
      .test_enable(scan_en),
      .gated_clk  (candidate_valid_clk)
  );

  sed_clock_gate u_gate_candidate (
      .clk        (clk),
      .enable     (advance & insert_valid),
      .test_enable(scan_en),
      .gated_clk  (candidate_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_candidate
    (* keep *) logic               valid_q;
    (* keep *) logic [11:0]        bin_q;
    (* keep *) logic signed [16:0] excess_q;

    (* keep *) always_ff @(posedge candidate_valid_clk) begin
      if (reset_in) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= insert_valid;
      end
    end

    (* keep *) always_ff @(posedge candidate_clk) begin
      bin_q    <= insert_bin;
      excess_q <= insert_excess;
    end

    assign group_valid[g]  = valid_q;
    assign group_bin[g]    = bin_q;
    assign group_excess[g] = excess_q;
  end

  // ENTRIES
  logic               entry_valid  [DEPTH];
  logic [11:0]        entry_bin    [DEPTH];
  logic signed [16:0] entry_excess [DEPTH];
  logic               list_valid_clk;
  logic               list_clk;

  // INSERT
  // A newcomer beats an entry that is empty or has a strictly smaller
  // excess, so it lands below every entry of equal excess. The beat vector
  // is monotonic over the sorted list.
  logic               beats        [DEPTH];
  logic               beats_above  [DEPTH];
  logic               post_valid   [DEPTH];
  logic [11:0]        post_bin     [DEPTH];
  logic signed [16:0] post_excess  [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = group_valid[i / GROUP_SIZE]
               && (!entry_valid[i] || group_excess[i / GROUP_SIZE] > entry_excess[i]);
    end

    beats_above[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      beats_above[i] = beats[i - 1];
    end

    post_valid[0]  = beats[0] ? 1'b1 : entry_valid[0];
    post_bin[0]    = beats[0] ? group_bin[0] : entry_bin[0];
    post_excess[0] = beats[0] ? group_excess[0] : entry_excess[0];
    for (int i = 1; i < DEPTH; i++) begin
      post_valid[i]  = entry_valid[i];
      post_bin[i]    = entry_bin[i];
      post_excess[i] = entry_excess[i];
      if (beats[i] && beats_above[i]) begin
        post_valid[i]  = entry_valid[i - 1];
        post_bin[i]    = entry_bin[i - 1];
        post_excess[i] = entry_excess[i - 1];
      end else if (beats[i]) begin
        post_valid[i]  = 1'b1;
        post_bin[i]    = group_bin[i / GROUP_SIZE];
        post_excess[i] = group_excess[i / GROUP_SIZE];
      end
    end
  end

  // Drain step: the list moves up by one entry.
  logic               shifted_valid  [DEPTH];
  logic [11:0]        shifted_bin    [DEPTH];
  logic signed [16:0] shifted_excess [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i]  = post_valid[i + 1];
      shifted_bin[i]    = post_bin[i + 1];
      shifted_excess[i] = post_excess[i + 1];
    end
    shifted_valid[DEPTH - 1]  = 1'b0;
    shifted_bin[DEPTH - 1]    = post_bin[DEPTH - 1];
    shifted_excess[DEPTH - 1] = post_excess[DEPTH - 1];
  end

  // DRAIN CONTROL
  // The first drain cycle can still hold the last candidate of the sweep in
  // the candidate registers, so the drain always takes the list after the
  // insert.
  logic       draining;
  logic [5:0] rank;
  logic       emit;

  assign emit = drain_start || draining;

  logic drain_clk;

  sed_clock_gate u_gate_drain (
      .clk        (clk),
      .enable     ((advance & (emit | out_valid)) | reset_in),
      .test_enable(scan_en),
      .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (reset_in) begin
      draining  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        draining <= post_valid[0];
      end
    end
  end

  logic out_clk;

  sed_clock_gate u_gate_out (
      .clk        (clk),
      .enable     (advance & emit),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rank       <= (drain_start ? 6'd0 : rank) + 6'd1;
    out_peak   <= post_valid[0];
    out_rank   <= drain_start ? 6'd0 : rank;
    out_bin    <= post_bin[0];
    out_excess <= post_excess[0];
  end

  assign busy = drain_start || draining || (out_valid && !out_peak);

  // LIST UPDATE
  // Without a drain or a candidate the insert leaves every entry as it is.
  sed_clock_gate u_gate_list_valid (
      .clk        (clk),
      .enable     ((advance & (emit | candidate_present)) | reset_in),
      .test_enable(scan_en),
      .gated_clk  (list_valid_clk)
  );

  sed_clock_gate u_gate_list (
      .clk        (clk),
      .enable     (advance & (emit | candidate_present)),
      .test_enable(scan_en),
      .gated_clk  (list_clk)
  );

  // Each entry has registers of its own, so that they keep one name per
  // entry through synthesis.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               valid_q;
    logic [11:0]        bin_q;
    logic signed [16:0] excess_q;

    always_ff @(posedge list_valid_clk) begin
      if (reset_in) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= emit ? shifted_valid[i] : post_valid[i];
      end
    end

    always_ff @(posedge list_clk) begin
      bin_q    <= emit ? shifted_bin[i] : post_bin[i];
      excess_q <= emit ? shifted_excess[i] : post_excess[i];
    end

    assign entry_valid[i]  = valid_q;
    assign entry_bin[i]    = bin_q;
    assign entry_excess[i] = excess_q;
  end

  // CHECKS
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only

  always_ff @(posedge clk) begin
    checks_armed <= ~scan_en & (checks_armed | reset_in);
  end

  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~advance | ~(drain_start & insert_valid));
  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~advance | ~(draining & insert_valid));
  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~advance | ~(draining & drain_start));

endmodule
