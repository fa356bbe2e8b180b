Run 24: compact derivative, floorplan trials
============================================

Stage reached: the tree with its repair and global route on the stitched
placement, in three trial builds of the compact derivative. Nothing was
routed.

The trials took release 1.1's netlist (42,726 cells with the macros) into
the derivative's slot of 185.00 x 123.30 um at 941 ps, with the scan flops,
the clock gates, the 5% OCV derates and the SDC's uncertainty, in three
macro arrangements:

- A (``north_row``): the peak list at the north-east corner, in the row.
- B (``south_east``): the peak list at the south-east corner, its pins
  facing west into the band.
- C: B with the M9 strap pitch at 8.64 um instead of 10.8 um.

A ran at eight threads and B and C at four, with the same netlist and
settings otherwise. B and C ran in ``build/trial_b`` and ``build/trial_c``.
None of the trials had spare cells or leaf delay buffers. The comparison
and the choice are in the Phlox-SED compact derivative floorplan.

.. code-block:: text

   die 185.000 x 123.300 um, core 180.630 x 118.800 um, aspect 1.5205, utilization 68.21%
   west column 2.430 to 43.614 um, band under the row 2.160 to 36.960 um

Cause and fix
-------------

A failed setup after the tree by 2.4 ps. Its worst path runs from
``obs_tvalid`` into ``g_unit_copy[0].stall_q`` through ``u_control``, which
the placer put at the top of the strip west of the row, and a ``BUFx12f``
driving the long wire from there takes 142.8 ps. A's VSS drop estimate,
4.73% at ``clkbuf_leaf_14`` (27.5, 105.3) at the top of the obs channel,
lies far over the specification's 3%. With the peak list at the south-east
corner (B) the association and report logic takes the free rows north of
it, and the worst placed path is the plain stall path from ``ref_tvalid``,
with no stage over 92 ps:

.. code-block:: text

   330.0  330.0 v input external delay
     3.8  333.8 v ref_tvalid (in)
    50.5  384.3 v input133/Y (BUFx2_ASAP7_75t_L)
   ...
    91.7  701.5 ^ u_control/_0969_/Y (AO21x2_ASAP7_75t_L)
    77.1  778.5 ^ place1979/Y (BUFx2_ASAP7_75t_L)
    23.1  801.7 ^ g_unit_copy[1].stall_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 66.1   slack (MET)

B's first tree missed the skew limit at SS. The tree builder balances its
leaves by wire length, and the leaves far from the clock pin, at the tops
of the west channels, arrived up to 50 ps after those near it. Every clock
gate sits at a depth of four buffers, and the west ones arrive latest. The
project's clock report on the repaired tree:

.. code-block:: text

   kind    sinks     min ps     max ps  latest sink
   flop     5791      220.9      282.2  u_power_obs1/lg2_base\[7\]$_DFF_P_/CLK
   gate      634      199.8      249.6  u_ref_in/u_gate_entry1/u_icg/CLK
   macro       7      219.1      250.1  u_avg_obs/u_sram_even/u_macro/clk
   insertion delay 282.2 ps (limit 350), skew 82.5 ps (limit 80), earliest u_avg_ref/u_gate_av2/u_icg_clone2/CLK

``flow/scripts/clock_balance.tcl``, tried on B's repaired tree, put 51
delay buffers (``BUFx4_ASAP7_75t_SL``) ahead of early leaf buffers. The
skew fell to 55.0 ps at SS and 47.6 ps at FF, the latest flop stayed at
282.2 ps, and the drop estimate did not change. The script is now the
derivative's ``CTS_EXTRA_SCRIPT``.

The drop was estimated with ``flow/scripts/ir_estimate.tcl`` on each
tree-stage database. On release 1.1's final database it reads 2.33% VDD
and 2.72% VSS, equal to that release's sign-off, and on release 1.0.1's
tree-stage database 2.36% and 2.72%, against 2.35% and 2.72% at its final
sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - A
     - B
     - C
   * - Placement, global placement and after stitching
     - -29.7 ps, +1.2 ps
     - +67.7 ps, +66.1 ps
     - as B
   * - After the tree
     - -2.4 ps (TNS -6.4 ps), hold +10.0 ps
     - +9.0 ps, hold +9.9 ps
     - as B
   * - Global route at placement, overflow and usage
     - 0, 15.44%
     - 0, 14.98%
     - 0, 14.98%
   * - Routed wire length, half-perimeter wire length
     - 304,239 um, 192,380 um
     - 297,287 um, 186,454 um
     - 297,313 um, as B
   * - Density in 10 um bins, mean, 90th percentile, highest
     - 53.9%, 62.0%, 68.8%
     - 55.0%, 62.4%, 65.6%
     - not examined
   * - Drop estimate at the tree, VDD and VSS
     - 2.13%, 4.73%
     - 1.99%, 2.25%
     - 2.15%, 2.58%
   * - Placed cells, cell area
     - 41,632 (taps and endcaps 3,928 more), 6,032.4 um2
     - 41,652 (taps and endcaps 3,927 more), 6,032.7 um2
     - as B

.. list-table::
   :header-rows: 1

   * - B's tree
     - As built
     - With 51 delay buffers
   * - Skew at SS, FF (limit 80 ps)
     - 82.5 ps, 66.4 ps
     - 55.0 ps, 47.6 ps
   * - Latest flop at SS, FF (limit 350 ps)
     - 282.2 ps, 183.8 ps
     - 282.2 ps at SS
   * - Drop estimate, VDD and VSS
     - 1.99%, 2.25%
     - unchanged

C's worst drop lies at the row ends at the top of the obs channel
(38.8, 113.4), where the shorter pitch moved the straps away, so C was not
taken. B's worst VDD point is the peak-list SRAM and its
worst VSS point ``clkbuf_3_6_0`` (132.7, 83.7).

The derivative's sign-off configuration with ``--early`` on B's stitched
database (``build/trial_b/flow/3_5_scan.odb``) passed the five groups that
it ran: lock, placement (taps only, 41,652 of 41,652 cells on a tapped
row), exceptions, constrained and SDC.

What failed or went unchecked
-----------------------------

- With the libraries loaded, the IR solver read a drop of 86% on release
  1.1's final database, where the sign-off reads 2.72%. Without them it
  reads 2.72%, so ``ir_estimate.tcl`` reads no Liberty.
- The 8.64 um strap pitch (C) raised the drop on both rails against B.
- A's VSS estimate (4.73%) lies over the limit, and A's tree was left as
  built, since the delay buffers were tried on B only.
- A ran at eight threads and B and C at four. A build repeats exactly only
  at a fixed thread count, so B's and C's figures are not those of a build
  at the pinned count of eight, and the difference between A and B also
  holds whatever the thread count moves.
- C's placement reports equal B's, and C's placement was not otherwise
  examined.
- No trial was routed, DRC was not run, and the sign-off ran only in early
  mode on B. The spare cells came later and were in no trial.

.. image:: r24_north_row.png
   :width: 600

.. image:: r24_south_east.png
   :width: 600
