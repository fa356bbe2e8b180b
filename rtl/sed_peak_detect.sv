// Local-maximum detection over the excess of two bins per beat.
module sed_peak_detect (
    input  logic                    clk,
    input  logic                    reset_in,
    input  logic                    stall_in,
    input  logic                    scan_en,
    input  logic                    in_valid,
    input  logic signed [1:0][16:0] in_excess,
    input  logic [10:0]             in_beat,
    input  logic                    in_last,
    output logic                    candidate_valid,
    output logic [11:0]             candidate_bin,
    output logic signed [16:0]      candidate_excess,
    output logic                    sweep_end,
    output logic [11:0]             candidate_count
);

  logic advance;
  assign advance = ~stall_in;

  // Elements of a signed packed array are unsigned, so the two bins are
  // copied into signed variables before any comparison.
  logic signed [16:0] current_even, current_odd;
  assign current_even = in_excess[0];
  assign current_odd  = in_excess[1];

  // PREVIOUS BEAT
  logic signed [16:0] previous_even;   // bin 2j-2
  logic signed [16:0] previous_odd;    // bin 2j-1
  logic [10:0]        previous_beat;
  logic               previous_clk;

  sed_clock_gate u_gate_previous (
      .clk        (clk),
      .enable     (advance & in_valid),
      .test_enable(scan_en),
      .gated_clk  (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_even <= current_even;
    previous_odd  <= current_odd;
    previous_beat <= in_beat;
  end

  // DECISIONS
  // On beat j, bin 2j-1 and bin 2j are decided. Bin 2j+1 of the last beat
  // is decided in the flush cycle that follows, because it can be a
  // candidate together with bin 2j-1.
  logic flush_pending;
  logic odd_candidate, even_candidate, flush_candidate;

  assign odd_candidate = in_valid && (in_beat != '0)
                      && (previous_odd > 0)
                      && (previous_odd > previous_even)
                      && (previous_odd >= current_even);

  assign even_candidate = in_valid
                       && (current_even > 0)
                       && ((in_beat == '0) || (current_even > previous_odd))
                       && (current_even >= current_odd);

  assign flush_candidate = flush_pending
                        && (previous_odd > 0)
                        && (previous_odd > previous_even);

  // CONTROL GATE
  // One gate serves the LM valid, the sweep-end chain and the candidate
  // count. Each of them can change only on an unstalled cycle with a beat,
  // a pending flush step or a set flag.
  logic flush_done;
  logic control_clk;

  sed_clock_gate u_gate_control (
      .clk        (clk),
      .enable     ((advance & (in_valid | candidate_valid | flush_pending | flush_done | sweep_end))
                   | reset_in),
      .test_enable(scan_en),
      .gated_clk  (control_clk)
  );

  // LM REGISTER
  always_ff @(posedge control_clk) begin
    if (reset_in) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= odd_candidate || even_candidate || flush_candidate;
    end
  end

  logic candidate_clk;

  sed_clock_gate u_gate_candidate (
      .clk        (clk),
      .enable     (advance & (odd_candidate | even_candidate | flush_candidate)),
      .test_enable(scan_en),
      .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (flush_candidate) begin
      candidate_bin    <= {previous_beat, 1'b1};
      candidate_excess <= previous_odd;
    end else if (odd_candidate) begin
      candidate_bin    <= {in_beat - 11'd1, 1'b1};
      candidate_excess <= previous_odd;
    end else begin
      candidate_bin    <= {in_beat, 1'b0};
      candidate_excess <= current_even;
    end
  end

  // SWEEP END
  // The flush cycle loads the last decision, and sweep_end follows one
  // cycle later, so that it never meets a candidate in the sorter.
  always_ff @(posedge control_clk) begin
    if (reset_in) begin
      flush_pending <= 1'b0;
      flush_done    <= 1'b0;
      sweep_end     <= 1'b0;
    end else begin
      flush_pending <= in_valid && in_last;
      flush_done    <= flush_pending;
      sweep_end     <= flush_done;
    end
  end

  // CANDIDATE COUNT
  always_ff @(posedge control_clk) begin
    if (reset_in) begin
      candidate_count <= '0;
    end else begin
      candidate_count <= (sweep_end ? 12'd0 : candidate_count)
                       + 12'(odd_candidate || even_candidate || flush_candidate);
    end
  end

  // CHECKS
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only

  always_ff @(posedge clk) begin
    checks_armed <= ~scan_en & (checks_armed | reset_in);
  end

  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~advance | ~(flush_pending & in_valid));
  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~advance | ~(odd_candidate & even_candidate));

endmodule
