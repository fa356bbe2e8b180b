// Two-entry input port register with a registered tready.
module sed_axis_in (
    input  logic        clk,
    input  logic        reset_in,
    input  logic        stall_in,
    input  logic        stall_possible,
    input  logic        scan_en,
    input  logic        port_open,
    input  logic [63:0] tdata,
    input  logic        tvalid,
    input  logic        tlast,
    input  logic        tuser,
    output logic        tready,
    input  logic        pop,
    input  logic        reading,           // the head is read in this cycle unless stalled
    output logic        head_valid,
    output logic [63:0] head_data,
    output logic        head_last,
    output logic        head_user,
    output logic        next_valid_pop,    // a head next cycle if the head is popped now
    output logic        next_valid_hold    // a head next cycle if it is not
);

  // RESET COPY
  logic reset_q;
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only
  logic reset_clk;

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

  // STALL COPY
  logic stall_q;
  logic stall_clk;

  sed_clock_gate u_gate_stall (
      .clk        (clk),
      .enable     (stall_possible | stall_q | reset_q),
      .test_enable(scan_en),
      .gated_clk  (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    stall_q <= stall_in;
  end

  // OCCUPANCY
  logic valid0;   // head entry
  logic valid1;   // second entry
  logic tready_q;
  logic push;
  logic valid0_next;
  logic valid1_next;
  logic tready_next;

  // The port-level reset drops tready one cycle ahead of the unit reset.
  // A register that holds a beat takes another only in a cycle in which its
  // head is read. It never keeps a spare beat while the block waits, so a
  // cycle that the source holds back with tready high always costs the
  // block exactly one cycle.
  assign tready = tready_q & ~reset_in & (~valid0 | (reading & ~stall_q));
  assign push   = tvalid & tready;

  assign valid0_next = valid1 | (valid0 & ~pop) | push;
  assign valid1_next = (valid1 & ~pop) | (valid0 & ~pop & push);
  assign tready_next = port_open & ~reset_q & ~valid1_next;

  // Without a push or a pop valid1 holds, so the tready term of the enable
  // is taken from valid1 itself, which keeps tvalid one gate from this ICG.
  logic tready_steady;
  logic state_clk;

  assign tready_steady = port_open & ~reset_q & ~valid1;

  sed_clock_gate u_gate_state (
      .clk        (clk),
      .enable     (push | pop | (tready_steady ^ tready_q) | reset_q),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset_q) begin
      valid0   <= 1'b0;
      valid1   <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      valid0   <= valid0_next;
      valid1   <= valid1_next;
      tready_q <= tready_next;
    end
  end

  // ENTRIES
  logic [65:0] entry0;
  logic [65:0] entry1;
  logic        entry0_from_input;
  logic        entry0_load;
  logic        entry1_load;

  assign entry0_from_input = push & (~valid0 | (pop & ~valid1));
  assign entry0_load       = entry0_from_input | (pop & valid1);
  assign entry1_load       = push & valid0 & ~pop;

  logic entry0_clk;
  logic entry1_clk;

  sed_clock_gate u_gate_entry0 (
      .clk        (clk),
      .enable     (entry0_load),
      .test_enable(scan_en),
      .gated_clk  (entry0_clk)
  );

  sed_clock_gate u_gate_entry1 (
      .clk        (clk),
      .enable     (entry1_load),
      .test_enable(scan_en),
      .gated_clk  (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= entry0_from_input ? {tuser, tlast, tdata} : entry1;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= {tuser, tlast, tdata};
  end

  // HEAD
  assign head_valid      = valid0;
  assign head_data       = entry0[63:0];
  assign head_last       = entry0[64];
  assign head_user       = entry0[65];
  assign next_valid_pop  = valid1 | push;
  assign next_valid_hold = valid0 | push;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~pop | valid0);
  assert property (@(posedge clk) disable iff (reset_q | ~checks_armed) ~push | ~valid1);

endmodule
