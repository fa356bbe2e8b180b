Phlox-SED 1.125 GHz grade: closure plan
=======================================

The 1.125 GHz grade is release 1.1's netlist function closed at 888 ps on
release 1.0.1's outline and pins (Phlox-SED specification, section Speed
grade 1.125 GHz). Release 1.1 met 941 ps with +41.7 ps of setup slack at SS
and +7.4 ps of hold slack at FF (run r20). If every path lost the 53 ps of
period, the grade would start about 11 ps short. The port paths into the
stall registers lose 35 ps, 53 ps of period less the 18 ps cut from their
input budgets, so the worst of them, +36.2 ps in release 1.0.1 and +41.7 ps
in release 1.1, would keep +1 to +7 ps.

First run at 888 ps
-------------------

Run r21 took the release flow and settings unchanged, with only the grade's
SDC, and ran synthesis, placement and the clock tree, then global route.

.. list-table::
   :header-rows: 1

   * - Point (SS setup, FF hold)
     - 941 ps, release 1.0.1
     - 888 ps, run r21
   * - Synthesis of release 1.1's patched RTL
     - 42,726 cells (release 1.1's ECO netlist)
     - the same netlist, bit for bit without source attributes
   * - Placement, ideal clocks
     - +63.3 ps
     - +55.9 ps, no endpoint failing
   * - After the tree, before repair
     - -159.4 ps, hold -32.1 ps
     - -109.0 ps, hold -49.5 ps
   * - After the tree's repair
     - +11.4 ps, hold +6.3 ps
     - +4.6 ps, hold +9.9 ps
   * - Global route, before repair
     - +18.3 ps, hold +3.0 ps
     - -13.4 ps (TNS -206.3 ps), hold +7.3 ps
   * - Global route, after repair
     - +13.4 ps, hold +8.3 ps
     - +7.8 ps, hold +7.5 ps

Synthesis gives nothing at the new period. ABC's speed script maps the
same netlist at 888 ps as at 941 ps, because its mapping does not read the
delay target. Another mapping script would change every cone of the block,
and we have not tried one.

Path classes
~~~~~~~~~~~~

On the repaired tree (``4_2_cts_repaired.odb``), with propagated clocks,
placement parasitics and SS alone loaded, the worst path of each class is
as below. The stage's own figure (+4.6 ps) has SS and FF loaded together,
which moves the port budgets' reference register, so the two differ by a
few ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack
   * - Spectrum handshakes into the stall registers
     - ``ref_tvalid`` to ``g_unit_copy[5].stall_q``
     - -0.9 ps (3 endpoints, TNS -2.6 ps)
   * - Same, other units' stall registers
     - ``ref_tvalid`` to ``u_mask/stall_q``, ``u_config/stall_q``
     - +8.5 to +33.1 ps
   * - Report ``tready`` into the output port
     - ``rpt_tready`` to ``u_rpt_out/rpt_tdata[27]``
     - +57.0 ps
   * - Power and log lanes
     - ``u_ref_in/entry0`` to ``u_power_ref0/pw1_cross_q``
     - +55.0 to +70.0 ps
   * - Sorter clock-gate enables
     - ``u_peak/sweep_end`` to ``u_sorter/u_gate_list`` clone 14
     - +93.3 ps
   * - Report and peak clock-gate enables
     - ``u_config/beat_q_data[60]`` to ``u_report/u_gate_dump``
     - +139.0 ps

At global route after repair the worst setup paths at SS are the stall
registers from ``ref_tvalid`` (+7.8 ps) and ``rpt_tready`` into
``u_rpt_out`` (+9.7 ps). The worst hold paths at FF are the scan inputs of
the SRAM capture registers of ``u_avg_ref`` and ``u_mask`` (+7.5 to
+8.8 ps).

The expected limits were the sorter's clock-gate enables and the
``rpt_tready`` path into the stall registers. The sorter's enables keep
93 ps and do not bind. ``rpt_tready`` reaches the stall registers through
the same join as the spectrum handshakes and is not among the worst paths
of this run. The class that binds is the stall path from the spectrum
handshakes, which loses 35 ps like ``rpt_tready``.

Causes
~~~~~~

The worst stall path takes 312 ps of input budget, two hold buffers (39 ps)
that the port hold repair put between ``ref_tvalid`` and its input buffer,
the input buffer with seven loads (53 ps), the join in ``u_ref_in`` and
``u_control`` (290 ps) and a buffer to seven of the 16 ``stall_q``
registers (80 ps with the wire). The hold buffers sit ahead of the input
buffer because the port net has one load, so they delay the stall cone as
well as the port register that needed them.

The budget counts from the late arrival at the reference register
(295.1 ps, with the 5% late derate), and the capture register's early
arrival is 244.0 ps (5% early derate), 51.1 ps apart. In nominal terms
they are 281.0 and 256.8 ps, so 24 ps of the gap is skew and the rest is
derate, which no change to the tree removes. The sign-off holds the port
registers within 44.4 ps of the mean arrival at 888 ps (5% of the period),
and release 1.1 had 15.8 ps.

Fixes, by cause
---------------

Each fix is judged at placement or global route before routing, and used
only where the routed run misses. Every setting goes into the grade's
settings file with the release value as default, and every new method into
a script of the grade's own, so that the release stages keep their inputs.

- Port hold buffers. The port hold repair buffers the port net ahead of the
  input buffer. Buffering only the branches to the port registers, after the
  input buffer, gives the stall cone back up to 39 ps on ``ref_tvalid`` and
  53 ps on ``rpt_tready``.
- Stall logic placement. The join and stall logic of ``u_control`` lies
  between the two spectrum port registers near the west edge, and the stall
  registers are spread over the die. Driving the stall net from the centroid
  of its loads shortens the longest branch.
- Setup margin of the repair. The repair already swaps Vt and sizes, but it
  stops at zero slack. Release 1.1 has 20.6% SLVT against the 35% cap, so a
  setup margin on the grade's repair can buy the stall and enable cones
  more speed within the cap.
- Clock-gate cloning. The gates are cloned at 12 flops or 30 um of spread.
  A smaller span puts the clones nearer their flops, which shortens the
  gated nets and lets the gates be clocked later, at the cost of clock cells
  and power in the channels where the IR drop is worst.
- Useful skew within the skew cap. Only the 24 ps of true skew between the
  stall registers and the reference can be given back, and the grade's own
  skew, not release 1.1's, sets the headroom under the 80 ps cap. Delaying
  the stall registers also delays every path that they launch, and it moves
  the port hold margins, which the grade derives from its own skew.
- Power grid. The VSS drop was 2.72% at 941 ps; scaled with the clock it
  comes to 2.88% at 888 ps, before any extra clock cells or SLVT. The worst
  point in release 1.0.1 is a clock leaf buffer in the channel between the
  ``u_avg_obs`` macros. The M9 straps carry the block's power pins, which
  the grade keeps, and M3 to M7 carry no power. If the drop passes 3%, the
  cell power in that channel is cut first, then the channel's rail stacks
  are added below M9.

Result
------

The grade closed without any of the timing fixes above. The first run
(r21) met 888 ps with the release flow and settings: +25.8 ps of setup
slack at SS and +9.9 ps of hold slack at FF at sign-off. It failed two
items that are not timing. Its scan pins had moved with its own chains,
and VDD dropped 3.14% under two tree buffers at the east end of the
``u_mask`` channel, whose rails reach a single VDD stack. Run r22 put the
scan pins back at release 1.0.1's positions and moved the tree buffers
along their rows toward the rail vias, and gave SIGNOFF PASS in both
modes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 at 941 ps (r19)
     - Grade at 888 ps (r22)
     - Grade at 888 ps, mended RTL (r32)
   * - Setup at SS
     - +41.7 ps
     - +26.4 ps
     - +47.7 ps
   * - Hold at SS, TT, FF
     - +24.2, +14.6, +7.4 ps
     - +27.8, +16.8, +9.5 ps
     - +29.3, +16.4, +9.3 ps
   * - Insertion delay and skew at SS (project's clock report)
     - 241.2 ps, 59.9 ps
     - 252.0 ps, 59.9 ps
     - 231.7 ps, 55.9 ps
   * - Insertion delay and skew at FF
     - 161.0 ps, 50.0 ps
     - 164.3 ps, 47.6 ps
     - 151.7 ps, 44.0 ps
   * - Port registers about the mean (sign-off, limit 47.1 and 44.4 ps)
     - 15.8 ps
     - 22.7 ps
     - 16.4 ps
   * - Static drop, VDD and VSS
     - 2.33%, 2.72%
     - 2.73%, 2.44%
     - 2.11%, 2.66%
   * - SLVT share
     - 20.6%
     - 20.5%
     - 21.0%
   * - Placed cells, cell area
     - 44,785, 6,284 um2
     - 45,012, 6,300 um2
     - 44,934, 6,310 um2
   * - Power on the workload run
     - 53.3 mW
     - 56.4 mW
     - 56.4 mW

In run r22 the worst setup path at SS is ``rpt_tready`` into the report port's data
registers (+26.4 ps at sign-off), through the two port hold buffers. The
stall paths from the spectrum handshakes, the sorter's clock-gate enables
and the power and log lanes all keep more. No RTL change would be needed
for the grade. The drop moved from VSS to VDD and stays highest in the
``u_mask`` channel (2.73% at ``clkbuf_leaf_26``), because the rail script
counted the rails' M1-to-M2 via arrays as feed points and moved that buffer
only 1.4 um (README, Open items).
