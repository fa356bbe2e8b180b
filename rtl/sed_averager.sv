// Running average of one spectrum, two bins a beat, held in two SRAM macros.
module sed_averager (
    input  logic              clk,
    input  logic              reset_in,
    input  logic              stall_in,
    input  logic              stall_possible,
    input  logic              scan_en,

    input  logic              first_valid,   // beat 0 of a sweep in PW1
    input  logic              direct_mode,
    input  logic [2:0]        avg_shift,

    input  logic              select_valid,  // LG2 stage marker
    input  logic [10:0]       select_beat,

    input  logic              in_valid,
    input  logic [10:0]       in_beat,
    input  logic              in_last,
    input  logic [1:0][15:0]  in_log,

    output logic              out_valid,
    output logic [10:0]       out_beat,
    output logic              out_last,
    output logic [1:0][15:0]  out_average
);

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

  // SWEEP SETTINGS
  // Direct mode and the shift are taken with beat 0 of each sweep, because
  // direct mode may end while the last beats of the previous sweep are
  // still in flight.
  logic       prefetch;
  logic       sweep_direct;
  logic [2:0] sweep_shift;
  logic       setting_clk;

  assign prefetch = first_valid & ~stall_q;

  sed_clock_gate u_gate_setting (
      .clk        (clk),
      .enable     (prefetch | reset_q),
      .test_enable(scan_en),
      .gated_clk  (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset_q) begin
      sweep_direct <= 1'b1;
      sweep_shift  <= 3'd0;
    end else begin
      sweep_direct <= direct_mode;
      sweep_shift  <= direct_mode ? 3'd0 : avg_shift;
    end
  end

  // STAGE VALIDS
  logic select_advance;
  logic in_advance;
  logic av1_valid;
  logic av2_valid;
  logic av1_advance;
  logic av2_advance;
  logic valid_clk;

  assign select_advance = select_valid & ~stall_q;
  assign in_advance     = in_valid & ~stall_q;
  assign av1_advance    = av1_valid & ~stall_q;
  assign av2_advance    = av2_valid & ~stall_q;

  sed_clock_gate u_gate_valid (
      .clk        (clk),
      .enable     ((~stall_q & (in_valid | av1_valid | av2_valid)) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset_q) begin
      av1_valid <= 1'b0;
      av2_valid <= 1'b0;
    end else begin
      av1_valid <= in_valid;
      av2_valid <= av1_valid;
    end
  end

  // SRAM SCHEDULE
  // Word m (beats 4m to 4m+3) sits in macro m[0] at address m[8:1]. Beat 0
  // leaving PW1 reads words 0 and 1. Each beat takes its old values from
  // the capture register when it leaves LG2. The last beat of word m
  // leaving AV1 reads word m+2 into the capture register that word m has
  // finished with, and the last beat of a word leaving AV2 writes the word
  // back. Reads and writes are both made by beats that end a word, four
  // beats apart, from adjacent stages, so they never fall in one cycle.
  // The last beat of a sweep may write a partial word, and no read of
  // that sweep follows it.
  logic [10:0] av1_beat;
  logic        av1_last;
  logic        refill;
  logic [8:0]  refill_word;
  logic [1:0]  read_request;
  logic [1:0]  write_request;
  logic [7:0]  read_address;

  assign refill      = av1_advance & (av1_beat[1:0] == 2'd3) & (av1_beat[10:2] < 9'd510);
  assign refill_word = av1_beat[10:2] + 9'd2;

  assign read_request[0] = prefetch | (refill & ~refill_word[0]);
  assign read_request[1] = prefetch | (refill & refill_word[0]);
  assign read_address    = prefetch ? 8'd0 : refill_word[8:1];

  // The write decision has its own registers, apart from the AV2 beat that
  // fans out to the mask compare.
  logic [8:0] write_word;
  logic [1:0] write_slot;
  logic       write_end;
  logic       write_fire;
  logic       write_clk;

  sed_clock_gate u_gate_write (
      .clk        (clk),
      .enable     (av1_advance),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= av1_beat[10:2];
    write_slot <= av1_beat[1:0];
    write_end  <= (av1_beat[1:0] == 2'd3) | av1_last;
  end

  assign write_fire       = av2_advance & write_end;
  assign write_request[0] = write_fire & ~write_word[0];
  assign write_request[1] = write_fire & write_word[0];

  // CAPTURE REGISTERS
  // The macro output is valid only in the cycle after the read, so each
  // capture register loads then, whatever the stall.
  logic [1:0]        read_issued;
  logic [1:0][127:0] read_data;
  logic [1:0][127:0] capture;
  logic [3:0][31:0]  write_data;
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
      .address     (write_request[0] ? write_word[8:1] : read_address),
      .write_data  (write_data),
      .read_data   (read_data[0])
  );

  sed_sram_256x128 u_sram_odd (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (read_request[1] | write_request[1]),
      .write_enable(write_request[1]),
      .address     (write_request[1] ? write_word[8:1] : read_address),
      .write_data  (write_data),
      .read_data   (read_data[1])
  );

  // OLD VALUES, WITH LG3
  // In direct mode the old value is replaced here, so an unwritten SRAM
  // word never reaches the arithmetic.
  logic [1:0][31:0] slot_old;
  logic [31:0]      select_old;
  logic [1:0][15:0] lg3_base;
  logic             base_clk;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      slot_old[e] = capture[e][32 * select_beat[1:0] +: 32];
    end
  end

  assign select_old = sweep_direct ? 32'd0 : slot_old[select_beat[2]];

  sed_clock_gate u_gate_base (
      .clk        (clk),
      .enable     (select_advance),
      .test_enable(scan_en),
      .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    lg3_base <= select_old;
  end

  // AV1 DIFFERENCE AND SHIFT
  logic [1:0][15:0] av1_base;
  logic [1:0][16:0] av1_step;
  logic [1:0][16:0] difference;
  logic             av1_clk;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      difference[lane] = {1'b0, in_log[lane]} - {1'b0, lg3_base[lane]};
    end
  end

  sed_clock_gate u_gate_av1 (
      .clk        (clk),
      .enable     (in_advance),
      .test_enable(scan_en),
      .gated_clk  (av1_clk)
  );

  always_ff @(posedge av1_clk) begin
    av1_beat <= in_beat;
    av1_last <= in_last;
    av1_base <= lg3_base;
    for (int lane = 0; lane < 2; lane++) begin
      av1_step[lane] <= $signed(difference[lane]) >>> sweep_shift;
    end
  end

  // AV2 UPDATE
  // The new average lies between the old one and the input, so the sum is
  // exact in 16 bits.
  logic [10:0]      av2_beat;
  logic             av2_last;
  logic [1:0][15:0] av2_average;
  logic             av2_clk;

  sed_clock_gate u_gate_av2 (
      .clk        (clk),
      .enable     (av1_advance),
      .test_enable(scan_en),
      .gated_clk  (av2_clk)
  );

  always_ff @(posedge av2_clk) begin
    av2_beat <= av1_beat;
    av2_last <= av1_last;
    for (int lane = 0; lane < 2; lane++) begin
      av2_average[lane] <= av1_base[lane] + av1_step[lane][15:0];
    end
  end

  // WRITE-BACK WORD
  // Slots before the current beat come from the word buffer and slots after
  // it from the captured old word, which matters only for the last word of
  // a sweep that ended early.
  logic [2:0][31:0] word_buffer;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_q;

    sed_clock_gate u_gate_slot (
        .clk        (clk),
        .enable     (av2_advance & (write_slot == 2'(slot))),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= av2_average;
    end

    assign word_buffer[slot] = slot_q;
  end

  logic [3:0][31:0] old_word;

  assign old_word = capture[write_word[0]];

  // Every slot has its own mux with a constant index. Yosys writes a
  // variable part-select on the left-hand side as an indexed select with a
  // negative base, and Verilator reads that select as zero, so the netlist
  // form would drop the current beat from the word.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (slot == 32'(write_slot)) begin
        write_data[slot] = av2_average;
      end else if (slot < 32'(write_slot)) begin
        write_data[slot] = word_buffer[slot];
      end else begin
        write_data[slot] = old_word[slot];
      end
    end
    write_data[3] = (write_slot == 2'd3) ? av2_average : old_word[3];
  end

  assign out_valid   = av2_valid;
  assign out_beat    = av2_beat;
  assign out_last    = av2_last;
  assign out_average = av2_average;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~(read_request[0] & write_request[0]));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~(read_request[1] & write_request[1]));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~(prefetch & refill));
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed)
                   ~select_advance | (capture_word[select_beat[2]] == select_beat[10:2]));

endmodule
