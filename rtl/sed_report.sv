// Report words, the peak-list ring and its dump.
module sed_report (
    input  logic               clk,
    input  logic               reset_in,
    input  logic               stall_in,
    input  logic               scan_en,
    input  logic               item_valid,
    input  logic               item_peak,
    input  logic [5:0]         item_rank,
    input  logic [11:0]        item_bin,
    input  logic signed [16:0] item_excess,
    input  logic [19:0]        item_match,
    input  logic               summary_load,
    input  logic [15:0]        summary_sweep,
    input  logic [7:0]         summary_flags,
    input  logic               count_load,
    input  logic [11:0]        candidate_count,
    input  logic               dump_start,
    output logic               word_valid,
    output logic [63:0]        word_data,
    output logic               word_last,
    output logic               word_user,
    output logic               sweep_done,
    output logic               dump_done
);

  localparam logic [1:0] KIND_PEAK    = 2'b01;
  localparam logic [1:0] KIND_SUMMARY = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  logic advance;
  assign advance = ~stall_in;

  // SUMMARY REGISTERS
  logic [15:0] sweep_number;
  logic [7:0]  sweep_flags;
  logic [11:0] sweep_candidates;
  logic [5:0]  peaks_reported;
  logic        summary_clk;
  logic        count_clk;

  sed_clock_gate u_gate_summary (
      .clk        (clk),
      .enable     (summary_load | reset_in),
      .test_enable(scan_en),
      .gated_clk  (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    if (reset_in) begin
      sweep_number <= '0;
      sweep_flags  <= '0;
    end else begin
      sweep_number <= summary_sweep;
      sweep_flags  <= summary_flags;
    end
  end

  sed_clock_gate u_gate_count (
      .clk        (clk),
      .enable     (count_load | reset_in),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset_in) begin
      sweep_candidates <= '0;
    end else begin
      sweep_candidates <= candidate_count;
    end
  end

  // WORD FORMATS
  logic [63:0] peak_word, summary_word, trailer_word;

  assign peak_word    = {KIND_PEAK, item_rank, sweep_number[3:0], item_bin, item_match,
                         3'd0, item_excess};
  assign summary_word = {KIND_SUMMARY, peaks_reported, sweep_number, sweep_candidates,
                         20'd0, sweep_flags};

  // PEAK LIST
  // The write pointer is the address of the next write. The entry count
  // saturates at 256, when the oldest entry is the one at the write pointer.
  logic [7:0] write_pointer;
  logic [8:0] entry_count;
  logic       write_pending;   // the word register holds a new peak report
  logic       ring_clk;

  sed_clock_gate u_gate_ring (
      .clk        (clk),
      .enable     (write_pending | reset_in),
      .test_enable(scan_en),
      .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (reset_in) begin
      write_pointer <= '0;
      entry_count   <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      entry_count   <= entry_count[8] ? entry_count : entry_count + 9'd1;
    end
  end

  assign trailer_word = {KIND_TRAILER, 53'd0, entry_count};

  // DUMP READS
  // A read issued in one cycle is captured at the end of the next cycle
  // whatever the stall, because the macro output is not held. A read is
  // issued only when the two capture entries can take its data even if no
  // entry leaves in the next cycle, which still allows one read per cycle
  // while the report path is not stalled.
  logic        dumping;
  logic [8:0]  reads_remaining;
  logic [8:0]  words_remaining;
  logic [7:0]  read_address;
  logic        read_issue, read_in_flight;
  logic [1:0]  capture_count;
  logic        capture_pop;
  logic        capture_write_index, capture_read_index;
  logic [63:0] capture_data [2];
  logic [63:0] read_data;

  assign capture_pop = dumping && advance && (words_remaining != '0) && (capture_count != '0);
  assign read_issue  = dumping && (reads_remaining != '0)
                    && ({1'b0, capture_count} + 3'(read_in_flight) - 3'(capture_pop) < 3'd2);

  // dump control
  logic dump_clk;

  sed_clock_gate u_gate_dump (
      .clk        (clk),
      .enable     (dump_start | read_issue | read_in_flight | capture_pop
                   | (dumping & advance & (words_remaining == '0)) | reset_in),
      .test_enable(scan_en),
      .gated_clk  (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (reset_in) begin
      dumping             <= 1'b0;
      reads_remaining     <= '0;
      words_remaining     <= '0;
      read_in_flight      <= 1'b0;
      capture_count       <= '0;
      capture_write_index <= 1'b0;
      capture_read_index  <= 1'b0;
    end else begin
      if (dump_start) begin
        dumping         <= 1'b1;
        reads_remaining <= entry_count;
        words_remaining <= entry_count;
        read_address    <= write_pointer - entry_count[7:0];
      end else begin
        if (read_issue) begin
          reads_remaining <= reads_remaining - 9'd1;
          read_address    <= read_address + 8'd1;
        end
        if (capture_pop) begin
          words_remaining <= words_remaining - 9'd1;
        end
        if (dumping && advance && words_remaining == '0) begin
          dumping <= 1'b0;
        end
      end

      read_in_flight <= read_issue;
      capture_count  <= capture_count + 2'(read_in_flight) - 2'(capture_pop);
      if (read_in_flight) begin
        capture_write_index <= ~capture_write_index;
      end
      if (capture_pop) begin
        capture_read_index <= ~capture_read_index;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_capture
    logic         capture_clk;
    logic [63:0]  capture_q;

    sed_clock_gate u_gate_capture (
        .clk        (clk),
        .enable     (read_in_flight & (capture_write_index == 1'(e))),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= read_data;
    end

    assign capture_data[e] = capture_q;
  end

  // SRAM
  // The chip enable is high only for a ring write or a dump read.
  logic       sram_enable;
  logic [7:0] sram_address;

  assign sram_enable  = write_pending || read_issue;
  assign sram_address = write_pending ? write_pointer : read_address;

  sed_sram_256x64 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .chip_enable (sram_enable),
      .write_enable(write_pending),
      .address     (sram_address),
      .write_data  (word_data),
      .read_data   (read_data)
  );

  // RP WORD REGISTER
  logic load_peak, load_summary, load_stored, load_trailer;

  assign load_peak    = item_valid && item_peak;
  assign load_summary = item_valid && !item_peak;
  assign load_stored  = capture_pop;
  assign load_trailer = dumping && (words_remaining == '0);

  // write_pending clears one cycle after it is set, stalled or not, so it
  // opens the gate itself.
  logic word_control_clk;

  sed_clock_gate u_gate_word_control (
      .clk        (clk),
      .enable     ((advance & (item_valid | load_stored | load_trailer | word_valid))
                   | write_pending | reset_in),
      .test_enable(scan_en),
      .gated_clk  (word_control_clk)
  );

  always_ff @(posedge word_control_clk) begin
    if (reset_in) begin
      word_valid     <= 1'b0;
      write_pending  <= 1'b0;
      peaks_reported <= '0;
    end else begin
      write_pending <= advance && load_peak;
      if (advance) begin
        word_valid <= load_peak || load_summary || load_stored || load_trailer;
        if (load_peak) begin
          peaks_reported <= peaks_reported + 6'd1;
        end else if (load_summary) begin
          peaks_reported <= '0;
        end
      end
    end
  end

  logic word_clk;

  sed_clock_gate u_gate_word (
      .clk        (clk),
      .enable     (advance & (load_stored | load_trailer | load_peak | load_summary)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (load_stored) begin
      word_data <= capture_data[capture_read_index];
      word_last <= 1'b0;
      word_user <= 1'b1;
    end else if (load_trailer) begin
      word_data <= trailer_word;
      word_last <= 1'b1;
      word_user <= 1'b1;
    end else if (load_peak) begin
      word_data <= peak_word;
      word_last <= 1'b0;
      word_user <= 1'b0;
    end else begin
      word_data <= summary_word;
      word_last <= 1'b1;
      word_user <= 1'b0;
    end
  end

  // DONE PULSES
  // High in the cycle at whose end the word moves from RP into OUT.
  assign sweep_done = advance && word_valid && word_last && !word_user;
  assign dump_done  = advance && word_valid && word_last && word_user;

  // CHECKS
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only

  always_ff @(posedge clk) begin
    checks_armed <= ~scan_en & (checks_armed | reset_in);
  end

  // The control keeps dumps and sweep drains apart, so the ring needs no
  // arbitration.
  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~(write_pending & read_issue));
  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~(dumping & item_valid));
  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed)
                   ~(dump_start & (dumping | write_pending | (word_valid & ~word_user))));

endmodule
