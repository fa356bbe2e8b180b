Run 12: SIGNOFF PASS from a clean checkout
==========================================

Stage reached: GDS and the whole sign-off. ``make signoff`` ran from a fresh
clone of commit b3a9041 (RTL 9e79b06, the flow of run r11, the pending rows
of r11 removed and ``runs/signoff.csv`` committed) with an empty build
folder and eight threads, in 57 minutes. The flow gave the same database as
r11, and the sign-off command's figures equal r11's to the last digit.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=42684 die_area_um2=28553 core_area_um2=27083 cell_area_um2=6216.8
            wire_length_um=2.3044e+05 power_mw=53.68 period_ns=0.941
            setup_slack_ns=0.050265 hold_slack_ns=0.002643
   SIGNOFF PASS phlox_sed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff: PASS
   === clock: PASS
   === scan: PASS
   === reset: PASS
   === vt: PASS
   === floorplan: PASS
   7 passed, 0 failed

The five checks that do not apply: nothing is frozen for an ECO, the kit
has no antenna rules, no view is committed to compare with a rebuilt one,
the block has no hardened level below it, and no fault is listed.

The final DEF and netlist of this run are byte for byte those of r11. The
two GDS files differ in their bytes. A GDS stream carries its write time,
and the difference was not examined further. The figures, the worst paths
and the picture are those of run r11 (its record, "Run 11: clean make
signoff with every check passing", and its picture).

Still open: the locked planned cell count (``lock:cells`` in
``signoff/pending``), 2.6 ps of hold margin at FF, no post-route ECO stage,
and no hand-off views beyond the GDS and the netlist.
