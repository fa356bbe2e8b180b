// Configuration packet decode, control registers and mask write requests.
module sed_config (
    input  logic              clk,
    input  logic              reset_in,
    input  logic              stall_in,
    input  logic              stall_possible,
    input  logic              scan_en,

    input  logic              beat_valid,
    input  logic              beat_first,
    input  logic              beat_last,
    input  logic [63:0]       beat_data,
    output logic              busy,
    output logic              busy_next,

    output logic [1:0][15:0]  gain,          // one copy per observation lane
    output logic [1:0][15:0]  margin,        // one copy per reference lane
    output logic [2:0]        avg_shift,
    output logic [7:0]        tolerance,
    output logic              mask_enable,
    output logic [3:0][11:0]  carrier_bin,
    output logic [3:0]        carrier_enable,
    output logic              targets_load,

    output logic              restart,
    output logic              packet_error,
    output logic              dump_start,

    output logic              mask_write,
    output logic [8:0]        mask_write_word,
    output logic [127:0]      mask_write_data
);

  localparam logic [3:0] OPCODE_REGISTER = 4'd1;
  localparam logic [3:0] OPCODE_MASK     = 4'd2;
  localparam logic [3:0] OPCODE_DUMP     = 4'd3;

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

  // BEAT REGISTER
  logic        beat_q_valid;
  logic        beat_q_first;
  logic        beat_q_last;
  logic [63:0] beat_q_data;
  logic        fire;
  logic        beat_valid_clk;
  logic        beat_data_clk;

  assign fire      = beat_q_valid & ~stall_q;
  assign busy      = beat_q_valid;
  assign busy_next = beat_valid | (beat_q_valid & stall_q);

  sed_clock_gate u_gate_beat_valid (
      .clk        (clk),
      .enable     (beat_valid | fire | reset_q),
      .test_enable(scan_en),
      .gated_clk  (beat_valid_clk)
  );

  always_ff @(posedge beat_valid_clk) begin
    if (reset_q) begin
      beat_q_valid <= 1'b0;
    end else begin
      beat_q_valid <= beat_valid;
    end
  end

  sed_clock_gate u_gate_beat_data (
      .clk        (clk),
      .enable     (beat_valid),
      .test_enable(scan_en),
      .gated_clk  (beat_data_clk)
  );

  always_ff @(posedge beat_data_clk) begin
    beat_q_first <= beat_first;
    beat_q_last  <= beat_last;
    beat_q_data  <= beat_data;
  end

  // DECODE
  logic [3:0] packet_kind;
  logic [3:0] kind;
  logic       is_register;
  logic       is_mask;
  logic       is_dump;
  logic [7:0] address;
  logic       address_known;

  assign kind        = beat_q_first ? beat_q_data[63:60] : packet_kind;
  assign is_register = fire & (kind == OPCODE_REGISTER);
  assign is_mask     = fire & (kind == OPCODE_MASK);
  assign is_dump     = fire & (kind == OPCODE_DUMP);
  assign address     = beat_q_data[39:32];

  assign address_known = (address <= 8'h04) | (address[7:2] == 6'b000100);

  logic write_gain;
  logic write_margin;
  logic write_shift;
  logic write_tolerance;
  logic write_control;
  logic [3:0] write_carrier;

  assign write_gain      = is_register & (address == 8'h00);
  assign write_margin    = is_register & (address == 8'h01);
  assign write_shift     = is_register & (address == 8'h02);
  assign write_tolerance = is_register & (address == 8'h03);
  assign write_control   = is_register & (address == 8'h04);

  for (genvar c = 0; c < 4; c++) begin : g_carrier_decode
    assign write_carrier[c] = is_register & (address == 8'h10 + 8'(c));
  end

  // MASK WORDS
  // The word counter is one bit wider than the address so that a pair past
  // word 511 can be recognised and dropped.
  logic [9:0]  word_count;
  logic        second_half;
  logic [63:0] low_half;
  logic        pair_done;
  logic        pair_in_range;

  assign pair_done     = is_mask & ~beat_q_first & second_half;
  assign pair_in_range = ~word_count[9];

  assign mask_write      = pair_done & pair_in_range;
  assign mask_write_word = word_count[8:0];
  assign mask_write_data = {beat_q_data, low_half};

  logic mask_state_clk;

  sed_clock_gate u_gate_mask_state (
      .clk        (clk),
      .enable     (is_mask | (fire & beat_q_first) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (mask_state_clk)
  );

  always_ff @(posedge mask_state_clk) begin
    if (reset_q) begin
      packet_kind <= 4'd0;
      word_count  <= 10'd0;
      second_half <= 1'b0;
    end else begin
      if (beat_q_first) begin
        packet_kind <= beat_q_data[63:60];
      end
      if (is_mask && beat_q_first) begin
        word_count  <= {1'b0, beat_q_data[8:0]};
        second_half <= 1'b0;
      end else if (is_mask) begin
        second_half <= ~second_half;
        if (second_half && pair_in_range) begin
          word_count <= word_count + 10'd1;
        end
      end
    end
  end

  logic low_half_clk;

  sed_clock_gate u_gate_low_half (
      .clk        (clk),
      .enable     (is_mask & ~beat_q_first & ~second_half),
      .test_enable(scan_en),
      .gated_clk  (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= beat_q_data;
  end

  // PACKET EVENTS
  logic reserved_opcode;
  logic half_dropped;
  logic long_dump;

  assign reserved_opcode = fire & beat_q_first & ~is_register & ~is_mask & ~is_dump;
  assign half_dropped    = is_mask & beat_q_last & ~beat_q_first & ~second_half;
  assign long_dump       = is_dump & beat_q_last & ~beat_q_first;

  assign packet_error = reserved_opcode | (is_register & ~address_known) | half_dropped
                      | (pair_done & ~pair_in_range) | long_dump;
  assign dump_start   = is_dump & beat_q_last;
  assign restart      = write_control & beat_q_data[1];

  // REGISTERS
  // Gain and margin are held once per lane, and each copy has its own
  // clock gate so that synthesis keeps the copies apart.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic gain_clk;
    logic margin_clk;

    sed_clock_gate u_gate_gain (
        .clk        (clk),
        .enable     (write_gain | reset_q),
        .test_enable(scan_en),
        .gated_clk  (gain_clk)
    );

    sed_clock_gate u_gate_margin (
        .clk        (clk),
        .enable     (write_margin | reset_q),
        .test_enable(scan_en),
        .gated_clk  (margin_clk)
    );

    (* keep *) logic [15:0] gain_q;
    (* keep *) logic [15:0] margin_q;

    always_ff @(posedge gain_clk) begin
      gain_q <= reset_q ? 16'd0 : beat_q_data[15:0];
    end

    always_ff @(posedge margin_clk) begin
      margin_q <= reset_q ? 16'd0 : beat_q_data[15:0];
    end

    assign gain[lane]   = gain_q;
    assign margin[lane] = margin_q;
  end

  logic setting_clk;

  sed_clock_gate u_gate_setting (
      .clk        (clk),
      .enable     (write_shift | write_tolerance | write_control | reset_q),
      .test_enable(scan_en),
      .gated_clk  (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset_q) begin
      avg_shift   <= 3'd0;
      tolerance   <= 8'd0;
      mask_enable <= 1'b0;
    end else begin
      if (write_shift) begin
        avg_shift <= beat_q_data[2:0];
      end
      if (write_tolerance) begin
        tolerance <= beat_q_data[7:0];
      end
      if (write_control) begin
        mask_enable <= beat_q_data[0];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic carrier_clk;

    sed_clock_gate u_gate_carrier (
        .clk        (clk),
        .enable     (write_carrier[c] | reset_q),
        .test_enable(scan_en),
        .gated_clk  (carrier_clk)
    );

    logic [11:0] bin_q;
    logic        enable_q;

    always_ff @(posedge carrier_clk) begin
      if (reset_q) begin
        bin_q    <= 12'd0;
        enable_q <= 1'b0;
      end else begin
        bin_q    <= beat_q_data[11:0];
        enable_q <= beat_q_data[16];
      end
    end

    assign carrier_bin[c]    = bin_q;
    assign carrier_enable[c] = enable_q;
  end

  // The target pulse follows the carrier write by one cycle, so the new
  // carrier value is already in place when the targets are computed.
  logic load_q;
  logic load_clk;

  sed_clock_gate u_gate_load (
      .clk        (clk),
      .enable     ((|write_carrier) | load_q | reset_q),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_q <= ~reset_q & (|write_carrier);
  end

  assign targets_load = load_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~beat_valid | ~stall_q);
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~beat_valid | ~beat_q_valid | fire);

endmodule
