Run 22: the 1.125 GHz grade signed off
======================================

Stage reached: final database, the grade's views, SIGNOFF PASS of
``signoff/phlox_sed_1125.toml`` in both modes and every own check of the
grade, on the working build.

The run is run r21 with two scripts of the grade's own, named in
``flow/grade_1125.mk`` (commit a81bf5a):

- ``scan_pins_fixed.tcl`` after the chains are stitched: every scan pin
  back at its position in ``views/phlox_sed.pins``, and its port buffer
  beside it. The pins moved by 0.05 to 8.4 um.
- ``clock_buffer_rails.tcl`` after the tree is built: every tree buffer
  whose VDD or VSS rail has no via within 6 um is moved along its row
  toward it. Ten of the 85 tree buffers moved, by 0.57 to 1.40 um, among
  them ``clkbuf_leaf_26`` and ``clkbuf_sram_4`` of r21's worst drop.

A first try with the scan pin script alone was stopped in detailed routing
once r21's sign-off showed the drop. Its place-detail stage is this run's.

.. code-block:: text

   make grade-final grade-views grade-checks NUM_CORES=8
   signoff run signoff/phlox_sed_1125.toml -j 6 --record --out build/signoff/phlox_sed_1125

Flow
----

.. list-table::
   :header-rows: 1

   * - Point (SS setup, FF hold)
     - r21
     - r22
   * - Tree, after repair
     - +4.6 ps, +9.9 ps
     - +4.6 ps, +9.9 ps
   * - Global route, after repair
     - +7.8 ps, +7.5 ps
     - +6.7 ps, +7.7 ps
   * - Routed and extracted
     - +34.3 ps, +7.8 ps
     - +33.5 ps, +7.3 ps
   * - ECO stage
     - 71 cells, 529 nets rerouted
     - 67 cells, 500 nets rerouted
   * - Final (flow)
     - +22.2 ps, +9.9 ps
     - +22.9 ps, +9.5 ps

The router's passes went from 730 violations to 13 and none. The stages
from the tree on took 52 minutes at eight threads beside the clean build of
run r23 (routing 30, the ECO stage 19).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  clocks       10 of 10 items passed, 509 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  gatesim      22 of 22 items passed, 1308 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phlox_sed_1125: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, TT, FF
     - +26.4, +118.5, +168.0 ps
   * - Hold at SS, TT, FF
     - +27.8, +16.8, +9.5 ps
   * - Shift mode setup at SS
     - +6,481 ps
   * - Port registers about the mean
     - 22.7 ps (limit 44.4 ps)
   * - Static drop
     - VDD 2.73% at ``clkbuf_leaf_26`` (136.94, 115.29), VSS 2.44%
   * - Power on the workload run
     - 56.4 mW (SRAMs 39.7 mW, clock 4.0 mW)
   * - Cells, cell area, utilization
     - 45,012 placed, 6,300.3 um2, 57.4% of the core
   * - Wire, vias
     - 228,601 um, 467,802
   * - DRC
     - none in the default draw of 59 windows
   * - Die
     - 206.55 x 138.24 um, the goals' width and height

The LEF and the pin order that ``make grade-views`` built equal release
1.0.1's committed ones, and the ``rebuilt`` group checks them and the
grade's own Liberty, SDC and port timing files in ``grade_1125/views/``.
``make views`` in the grade's folder found 0 of 2,640 model figures
optimistic.

Own checks
----------

``make grade-checks`` passed every check:

.. code-block:: text

   insertion delay 252.0 ps (limit 350), skew 59.9 ps (limit 80)     SS
   insertion delay 164.3 ps (limit 350), skew 47.6 ps (limit 80)     FF
   skew 59.9 ps, derived margin 35.9 ps, specification 38 ps
   worst input  path    86.6 ps  rpt_tready -> u_rpt_out/u_gate_occupancy/u_icg/ENA
   worst output path    91.9 ps  u_sorter/g_entry[47].bin_q[2]$_DFF_P_/QN -> scan_out[3]
   skew 47.6 ps, derived margin 29.8 ps, specification 32 ps
   worst input  path    40.0 ps  rpt_tready -> u_rpt_out/spare_valid$_SDFF_PP0_/D
   worst output path    42.5 ps  u_sorter/g_entry[47].bin_q[2]$_DFF_P_/QN -> scan_out[3]
   scan-sim: shift PASS
   xsim: PASS
   PASS vt mix: 9224 of 45012 cells SLVT, 20.5% (at most 35%)
   PASS scan chains            lengths 723 724 724 724 724 724 724 724 (spread 1), 5791 of 5791 scan flops chained

What is weak
------------

- The rail script takes any via from a rail upward as a feed point,
  the rails' own M1-to-M2 via arrays among them. Those arrays join the two
  rail layers only. For ``clkbuf_leaf_26`` it found the centre of such an
  array 7.4 um away, not the VDD stack 9.5 um away, and moved the buffer
  1.4 um. The drop passed at 2.73%. With the buffer 6 um from the stack,
  the sign-off's IR script on a copy of r21 read 2.21%.
- The worst setup path, ``rpt_tready`` into ``u_rpt_out``, still runs
  through two port hold buffers ahead of the input buffer (64.6 ps).
- DRC: beside the default draw (59 of the die's 294 windows, no
  violation, 15,783 markers in 16 rules that stock blocks break), two more
  draws on the same GDS (``signoff run signoff/phlox_sed_1125.toml --only
  drc --seed 2`` and ``--seed 3``, ``-j 3``) found no violation either
  (15,639 markers in 17 rules, 894 s; 15,777 in 16 rules, 982 s). How many
  different windows the three draws covered was not counted, and the other
  windows were not checked.

.. image:: r22_routed.png
   :width: 600
