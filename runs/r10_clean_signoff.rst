Run 10: first make signoff from a clean checkout
=================================================

Stage reached: GDS and the whole sign-off. ``make signoff`` ran from a fresh
clone of commit 9e79b06 with an empty build folder, eight threads and
``SIGNOFF_ARGS=--record``. It took 55 minutes: 38 for the flow, of which 28
in routing, and 12 for the sign-off command. Verdict: SIGNOFF FAIL, with
electrical and ir failing and four rows of ``signoff/pending`` that no longer
fail. The project's own checks (clock report, scan shift, reset simulation,
Vt mix, floorplan) passed.

Changes since r09
-----------------

Three faults of r09 were fixed before this run.

- Slew. r09 had 24 pins of one high-fanout sorter net over 320 ps after
  extraction (353 ps at SS). Every ``repair_design`` now aims 20% under the
  Liberty limit (``SLEW_MARGIN``).
- M7.W.2. The macro grid's M4-to-M9 stacks were full width and left 1.6 um
  pads on M7. They were made one cut wide, like the core stacks.
- rtl check. The sorter's entry arrays were taken as memories by the
  synthesis front end, and their flops came out named by memory word
  (``entry_bin[0][100]``), so the check paired them with the wrong RTL bits.
  The sorter now has one generate block of registers per entry
  (``g_entry[i].valid_q``, ``bin_q``, ``excess_q``), and synthesis reads the
  RTL with ``--no-implicit-memories``. This is the last RTL change before
  the freeze. Bench, coverage and mutants passed unchanged on it.

Before this run, the first two fixes were tried stage by stage on the r09
RTL in a scratch build, and ``signoff run --only electrical,drc,slack``
passed on its GDS. The third was tried with ``--only rtl`` on the
synthesized netlist of the new RTL (7 of 7 items, where r09 had 114
registers different).

Results
-------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 716 s
           fail drop/VDD: 3.555 % (at most 3), 24.9 mV at u_report/u_sram/u_macro (196.01, 115.248)
   OPEN  electrical   11 of 13 items passed, 102 s
           fail slew/func/SS: 27 pins over; worst u_sorter/u_gate_list/u_icg_clone1/SE 0.3499 ns (at most 0.32)
   FAIL  rtl          7 of 8 items passed    (nothing fails under its pending row)
   FAIL  drc          3 of 4 items passed    (nothing fails under its pending row)
   figures: synth_cells=42684 cell_area_um2=6215.5 power_mw=53.684 setup_slack_ns=0.050024 hold_slack_ns=0.003037

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup WNS at SS (sign-off)
     - +59.8 ps
     - +50.0 ps
   * - Hold WNS (sign-off, worst corner)
     - +1.0 ps
     - +3.0 ps
   * - Pins over the slew limit at SS
     - 24 (sorter data net)
     - 27 (scan_en at cloned clock gates)
   * - M7.W.2 markers
     - 31
     - 0
   * - rtl check, registers that differ
     - 114
     - 0
   * - Static drop, VDD
     - 2.59%
     - 3.56%
   * - Insertion delay and skew, SS
     - 245.8 / 51.0 ps
     - 257.4 / 60.6 ps
   * - Insertion delay and skew, FF
     - 154.7 / 36.7 ps
     - 168.3 / 48.5 ps
   * - Placed cells, SLVT share
     - 43,584, 18.7%
     - 43,840, 21.0%

Causes and fixes
----------------

- The new slew failures are the test-enable pins of the sorter's cloned
  clock gates. ``scan_en`` is under case analysis, which ``repair_design``
  leaves alone. Its nets were repaired in detailed placement only, before
  the clock tree cloned the gates. The cts and route stages now release
  ``scan_en`` around ``repair_design`` as well.
- The drop rose because the one-cut stacks cut the current paths into the
  macros' M4 pins to a single via each. The worst point is the peak-list
  SRAM at the north-east corner, farthest from the supply pins. The macro
  stacks are now up to four cuts wide, which keeps the widest M7 pad at
  0.374 um (read from the new grid), under the 640 nm rule.

Not done
--------

A post-route ECO stage (hold and slew repair on the extracted routed block,
then incremental routing) was tried on the r09 RTL's routed database. It
added 22 hold buffers and resized 62 cells, but the detailed router then
assigned every guide again and its first pass climbed past a million
violations, so it was stopped. The flow has no ECO stage yet.
