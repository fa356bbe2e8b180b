// Observation against reference and mask, giving a saturated excess per bin.
module sed_mask_compare (
    input  logic              clk,
    input  logic              reset_in,
    input  logic              stall_in,
    input  logic              stall_possible,
    input  logic              scan_en,

    input  logic              first_valid,   // beat 0 of a sweep in PW1
    input  logic [1:0][15:0]  gain,
    input  logic [1:0][15:0]  margin,
    input  logic              mask_enable,

    input  logic              mask_clear,
    input  logic [7:0]        mask_clear_address,
    input  logic              mask_write,
    input  logic [8:0]        mask_write_word,
    input  logic [127:0]      mask_write_data,

    input  logic              select_valid,  // LG3 stage marker
    input  logic [10:0]       select_beat,

    input  logic              in_valid,
    input  logic [10:0]       in_beat,
    input  logic              in_last,
    input  logic [1:0][15:0]  obs_average,
    input  logic [1:0][15:0]  ref_average,

    output logic              out_valid,
    output logic [10:0]       out_beat,
    output logic              out_last,
    output logic [1:0][16:0]  out_excess     // signed, [0] is bin 2j
);

  localparam logic [15:0]  MASK_FLOOR = 16'h8000;
  localparam logic [127:0] CLEAR_WORD = {8{MASK_FLOOR}};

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

  sed_clock_gate u_gate_stall (
      .clk        (clk),
      .enable     (stall_possible | stall_q | reset_q),
      .test_enable(scan_en),
      .gated_clk  (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    stall_q <= stall_in;
  end

  // STAGE VALIDS
  // The mask value is taken from the capture register when the beat leaves
  // LG3 and travels beside AV1 and AV2, so MC1 starts from registers.
  logic prefetch;
  logic select_advance;
  logic in_advance;
  logic av1_valid;
  logic av1_advance;
  logic mc1_valid;
  logic mc1_advance;
  logic mc2_valid;
  logic valid_clk;

  assign prefetch       = first_valid & ~stall_q;
  assign select_advance = select_valid & ~stall_q;
  assign in_advance     = in_valid & ~stall_q;
  assign av1_advance    = av1_valid & ~stall_q;
  assign mc1_advance    = mc1_valid & ~stall_q;

  sed_clock_gate u_gate_valid (
      .clk        (clk),
      .enable     ((~stall_q & (select_valid | av1_valid | in_valid | mc1_valid | mc2_valid))
                   | reset_q),
      .test_enable(scan_en),
      .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset_q) begin
      av1_valid <= 1'b0;
      mc1_valid <= 1'b0;
      mc2_valid <= 1'b0;
    end else begin
      av1_valid <= select_valid;
      mc1_valid <= in_valid;
      mc2_valid <= mc1_valid;
    end
  end

  // SRAM SCHEDULE
  // Same scheme as the averagers, one stage later: beat 0 leaving PW1 reads
  // mask words 0 and 1, each beat takes its mask values when it leaves LG3,
  // and the last beat of word m leaving AV1 reads word m+2 into the capture
  // register that word m has finished with. Writes come only from mask
  // packets and the clear after reset, never during a sweep.
  logic [10:0]  av1_beat;
  logic         refill;
  logic [8:0]   refill_word;
  logic [1:0]   read_request;
  logic [1:0]   write_request;
  logic [7:0]   read_address;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  assign refill      = av1_advance & (av1_beat[1:0] == 2'd3) & (av1_beat[10:2] < 9'd510);
  assign refill_word = av1_beat[10:2] + 9'd2;

  assign read_request[0] = prefetch | (refill & ~refill_word[0]);
  assign read_request[1] = prefetch | (refill & refill_word[0]);
  assign read_address    = prefetch ? 8'd0 : refill_word[8:1];

  assign write_request[0] = mask_clear | (mask_write & ~mask_write_word[0]);
  assign write_request[1] = mask_clear | (mask_write & mask_write_word[0]);
  assign write_address    = mask_clear ? mask_clear_address : mask_write_word[8:1];
  assign write_data       = mask_clear ? CLEAR_WORD : mask_write_data;

  // CAPTURE REGISTERS
  logic [1:0]        read_issued;
  logic [1:0][127:0] read_data;
  logic [1:0][127:0] capture;
  logic              issued_clk;

  // The word tags exist for the capture check only.
  logic [1:0][8:0] issued_word;
  logic [1:0][8:0] capture_word;

  sed_clock_gate u_gate_issued (
      .clk        (clk),
      .enable     ((|read_request) | (|read_issued) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    read_issued <= reset_q ? 2'b00 : read_request;
    for (int e = 0; e < 2; e++) begin
      if (read_request[e]) begin
        issued_word[e] <= prefetch ? 9'(e) : refill_word;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_bank
    logic         capture_clk;
    logic [127:0] capture_q;
    logic [8:0]   capture_word_q;

    sed_clock_gate u_gate_capture (
        .clk        (clk),
        .enable     (read_issued[e]),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q      <= read_data[e];
      capture_word_q <= issued_word[e];
    end

    assign capture[e]      = capture_q;
    assign capture_word[e] = capture_word_q;
  end

  sed_sram_256x128 u_sram_even (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (read_request[0] | write_request[0]),
      .write_enable(write_request[0]),
      .address     (write_request[0] ? write_address : read_address),
      .write_data  (write_data),
      .read_data   (read_data[0])
  );

  sed_sram_256x128 u_sram_odd (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (read_request[1] | write_request[1]),
      .write_enable(write_request[1]),
      .address     (write_request[1] ? write_address : read_address),
      .write_data  (write_data),
      .read_data   (read_data[1])
  );

  // MASK VALUE, WITH AV1
  logic [1:0][31:0] slot_mask;
  logic [31:0]      select_mask;
  logic [1:0][15:0] av1_mask;
  logic             av1_clk;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      slot_mask[e] = capture[e][32 * select_beat[1:0] +: 32];
    end
  end

  assign select_mask = mask_enable ? slot_mask[select_beat[2]] : {2{MASK_FLOOR}};

  sed_clock_gate u_gate_av1 (
      .clk        (clk),
      .enable     (select_advance),
      .test_enable(scan_en),
      .gated_clk  (av1_clk)
  );

  always_ff @(posedge av1_clk) begin
    av1_beat <= select_beat;
    av1_mask <= select_mask;
  end

  // OFFSETS, WITH AV2
  // M - MARGIN, GAIN - M and GAIN - MARGIN are formed here, so that MC1
  // compares Ar against M - MARGIN instead of comparing Ar + MARGIN
  // against M.
  logic [1:0][16:0] av2_floor;
  logic [1:0][16:0] av2_gain_over_mask;
  logic [1:0][16:0] av2_offset;
  logic             av2_clk;

  sed_clock_gate u_gate_av2 (
      .clk        (clk),
      .enable     (av1_advance),
      .test_enable(scan_en),
      .gated_clk  (av2_clk)
  );

  always_ff @(posedge av2_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      av2_floor[lane]          <= 17'($signed(av1_mask[lane])) - 17'($signed(margin[lane]));
      av2_gain_over_mask[lane] <= 17'($signed(gain[lane])) - 17'($signed(av1_mask[lane]));
      av2_offset[lane]         <= 17'($signed(gain[lane])) - 17'($signed(margin[lane]));
    end
  end

  // MC1 OFFSET SUMS AND COMPARE
  // The excess is Ao + GAIN - max(Ar + MARGIN, M). MC1 adds the offsets to
  // Ao and decides which term wins. MC2 subtracts Ar, selects and
  // saturates, so each stage has a single two-input adder in series.
  logic [1:0][18:0] observed_offset;
  logic [1:0][18:0] over_mask;
  logic [1:0]       reference_wins;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      observed_offset[lane] = {3'b000, obs_average[lane]} + 19'($signed(av2_offset[lane]));
      over_mask[lane]       = {3'b000, obs_average[lane]} + 19'($signed(av2_gain_over_mask[lane]));
      reference_wins[lane]  = $signed({2'b00, ref_average[lane]}) >= $signed(18'($signed(av2_floor[lane])));
    end
  end

  logic [10:0]      mc1_beat;
  logic             mc1_last;
  logic [1:0][18:0] mc1_observed_offset;
  logic [1:0][18:0] mc1_over_mask;
  logic [1:0][15:0] mc1_reference;
  logic [1:0]       mc1_reference_wins;
  logic             mc1_clk;

  sed_clock_gate u_gate_mc1 (
      .clk        (clk),
      .enable     (in_advance),
      .test_enable(scan_en),
      .gated_clk  (mc1_clk)
  );

  always_ff @(posedge mc1_clk) begin
    mc1_beat            <= in_beat;
    mc1_last            <= in_last;
    mc1_observed_offset <= observed_offset;
    mc1_over_mask       <= over_mask;
    mc1_reference       <= ref_average;
    mc1_reference_wins  <= reference_wins;
  end

  // MC2 EXCESS
  logic [1:0][18:0] raw_excess;
  logic [1:0][16:0] excess;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      raw_excess[lane] = mc1_reference_wins[lane]
                       ? mc1_observed_offset[lane] - {3'b000, mc1_reference[lane]}
                       : mc1_over_mask[lane];
      if ($signed(raw_excess[lane]) > 19'sd65535) begin
        excess[lane] = 17'h0ffff;
      end else if ($signed(raw_excess[lane]) < -19'sd65536) begin
        excess[lane] = 17'h10000;
      end else begin
        excess[lane] = raw_excess[lane][16:0];
      end
    end
  end

  logic [10:0]      mc2_beat;
  logic             mc2_last;
  logic [1:0][16:0] mc2_excess;
  logic             mc2_clk;

  sed_clock_gate u_gate_mc2 (
      .clk        (clk),
      .enable     (mc1_advance),
      .test_enable(scan_en),
      .gated_clk  (mc2_clk)
  );

  always_ff @(posedge mc2_clk) begin
    mc2_beat   <= mc1_beat;
    mc2_last   <= mc1_last;
    mc2_excess <= excess;
  end

  assign out_valid  = mc2_valid;
  assign out_beat   = mc2_beat;
  assign out_last   = mc2_last;
  assign out_excess = mc2_excess;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~(read_request[0] & write_request[0]));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~(read_request[1] & write_request[1]));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~(mask_clear & mask_write));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed)
                   ~select_advance | (capture_word[select_beat[2]] == select_beat[10:2]));

endmodule
