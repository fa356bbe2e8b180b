// Two-entry output register of the report port.
module sed_axis_out (
    input  logic        clk,
    input  logic        reset_in,
    input  logic        stall_in,
    input  logic        scan_en,
    input  logic        push_valid,
    input  logic [63:0] push_data,
    input  logic        push_last,
    input  logic        push_user,
    output logic        full_next,
    output logic [63:0] rpt_tdata,
    output logic        rpt_tvalid,
    output logic        rpt_tlast,
    output logic        rpt_tuser,
    input  logic        rpt_tready,
    input  logic        port_reset
);

  // The head entry drives the port directly. The second entry takes the
  // push that arrives while the head is held.
  logic        head_valid, spare_valid;
  logic [63:0] spare_data;
  logic        spare_last, spare_user;

  logic push, pop;
  assign push = push_valid && !stall_in;
  assign pop  = rpt_tvalid && rpt_tready;

  assign rpt_tvalid = head_valid && !port_reset;

  // OCCUPANCY
  logic head_load_push, head_load_spare, spare_load;

  assign head_load_spare = pop && spare_valid;
  assign head_load_push  = push && (!head_valid || (pop && !spare_valid));
  assign spare_load      = push && head_valid && (spare_valid ? pop : !pop);

  // The spare entry is never valid while the head is empty, so nothing
  // changes here without a push or a pop.
  logic occupancy_clk;

  sed_clock_gate u_gate_occupancy (
      .clk        (clk),
      .enable     (push | pop | reset_in),
      .test_enable(scan_en),
      .gated_clk  (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (reset_in) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= push || spare_valid || (head_valid && !pop);
      spare_valid <= spare_load || (spare_valid && !pop);
    end
  end

  // Two entries are held after this edge only if one stays and one arrives
  // without a pop, or both stay. The control registers this into the stall,
  // so a push can still come in the next cycle only when an entry is free.
  assign full_next = !pop && ((head_valid && spare_valid) || ((head_valid || spare_valid) && push));

  // DATA
  logic head_clk;
  logic spare_clk;

  sed_clock_gate u_gate_head (
      .clk        (clk),
      .enable     (head_load_spare | head_load_push),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load_spare) begin
      rpt_tdata <= spare_data;
    end else begin
      rpt_tdata <= push_data;
    end
  end

  // The two flags are control outputs, so they reset with the unit and are
  // never unknown once a reset has passed.
  logic flags_clk;

  sed_clock_gate u_gate_flags (
      .clk        (clk),
      .enable     (head_load_spare | head_load_push | reset_in),
      .test_enable(scan_en),
      .gated_clk  (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (reset_in) begin
      rpt_tlast <= 1'b0;
      rpt_tuser <= 1'b0;
    end else if (head_load_spare) begin
      rpt_tlast <= spare_last;
      rpt_tuser <= spare_user;
    end else begin
      rpt_tlast <= push_last;
      rpt_tuser <= push_user;
    end
  end

  sed_clock_gate u_gate_spare (
      .clk        (clk),
      .enable     (spare_load),
      .test_enable(scan_en),
      .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
    spare_last <= push_last;
    spare_user <= push_user;
  end

  // CHECKS
  logic checks_armed;   // set by a reset, cleared in scan shift, used by the checks only

  always_ff @(posedge clk) begin
    checks_armed <= ~scan_en & (checks_armed | reset_in);
  end

  assert property (@(posedge clk) disable iff (reset_in | ~checks_armed) ~(push & head_valid & spare_valid & ~pop));

endmodule
