Run 11: clean make signoff with every check passing
====================================================

Stage reached: GDS and the whole sign-off. ``make signoff`` ran from a fresh
clone of commit 512af49 (RTL 9e79b06) with an empty build folder, eight
threads and ``SIGNOFF_ARGS=--record``, in 48 minutes (33 for the flow).
Every check of the sign-off command passed, in both modes, and so did the
project's own checks. The verdict line was still SIGNOFF FAIL, only because
four rows of ``signoff/pending`` (electrical, drc, rtl, record) had nothing
left to fail under them. Those rows were removed and the file of recorded
figures committed.

Changes since r10
-----------------

- The cts and route stages release ``scan_en`` around ``repair_design``.
  The tree stage then repaired 11 nets where r10 repaired 10.
- The macro-grid stacks are up to four cuts wide. The widest M7 pad of the
  grid is 0.374 um (read from the database after the power grid stage).

Results
-------

.. code-block:: text

   PASS  electrical   slew/func/FF: 0 pins over; worst u_sorter/_17574_/A2 0.3166 ns (at most 0.32)
   PASS  ir           drop/VDD: 1.992 % (at most 3), 13.9 mV at u_report/u_sram/u_macro
                      drop/VSS: 2.0497 % (at most 3), 14.3 mV at clkbuf_leaf_14_core_clk
   PASS  drc          0 markers beyond the 16 rules that stock blocks break
   PASS  rtl          7 of 7 items; 60 of 18675 points rest on random cycles
   PASS  slack        36 of 36 items
   figures: synth_cells=42684 cell_area_um2=6216.8 power_mw=53.68 setup_slack_ns=0.050265 hold_slack_ns=0.002643

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup WNS at SS, func
     - +50.0 ps
     - +50.3 ps
   * - Hold WNS at SS / TT / FF
     - not kept / not kept / +3.0 ps
     - +11.1 / +6.9 / +2.6 ps
   * - Pins over the slew limit
     - 27
     - 0 (worst 316.6 ps at FF)
   * - Static drop, VDD / VSS
     - 3.56% / not kept
     - 1.99% / 2.05%
   * - Insertion delay and skew, SS
     - 257.4 / 60.6 ps
     - 257.5 / 60.7 ps
   * - Insertion delay and skew, FF
     - 168.3 / 48.5 ps
     - 168.5 / 48.4 ps
   * - Clock slew at the registers, TT
     - not kept
     - 28.2 ps (limit 60)
   * - Placed cells, cell area, utilization
     - 43,840, 6,216 um2
     - 43,843, 6,217 um2, 57.1%
   * - SLVT share
     - 21.0%
     - 21.0%
   * - Wire length, vias
     - 230,470 um
     - 230,443 um, 466,858
   * - Power on the workload run (TT)
     - 53.68 mW
     - 53.68 mW (macros 37.5, clock 3.8, leakage 1.1)

Worst paths
-----------

The worst setup path at SS is inside the observation power/log lane, from
the power register to the first log-stage segment select (+50.3 ps):

.. code-block:: text

   Startpoint: u_power_obs0/pw2_power[30]$_DFF_P_
   Endpoint: u_power_obs0/lg1_segment[0]$_DFF_P_
        0.2363 ^ u_power_obs0/pw2_power[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.3358 ^ u_power_obs0/pw2_power[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        ...     23 cells of the leading-one search and segment select
        1.0672 ^ u_power_obs0/lg1_segment[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        1.1175   data required time

The worst hold paths are the spectrum data inputs into the port registers
at FF (``obs_tdata[15]`` to ``u_obs_in/entry1[15]``, +2.6 ps) and the scan
inputs into the first flop of a chain at SS (+11.1 ps). Both start at ports
whose budget allows an arrival at the clock edge.

Open
----

- The sign-off line of this run was not PASS, as explained above. Run r12
  repeats ``make signoff`` from a clean checkout with the pending rows
  removed.
- Hold at FF has 2.6 ps of margin, and the worst slew at FF is 3.4 ps under
  its limit. Neither is a fail, but the next change to the tree or the
  ports can break them.
- The flow has no post-route ECO stage (run r10).
