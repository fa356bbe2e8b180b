Run r31: the sweep pairing mend through the clock tree
======================================================

Stage reached: the clock tree of release 1.0.1, the grade and the
derivative, from the RTL of commit 643b326 (the sweep pairing mend), on
the working build at eight threads. Nothing was routed, so no release is
laid out from this RTL yet.

.. code-block:: text

   make synth; make cts NUM_CORES=8
   make compact-cts NUM_CORES=8
   make grade-cts NUM_CORES=8

The three flows ran one after another beside the release run r30 (commit
cf402e6, the RTL before the mend), whose databases of the same stages are
the reference below. Release 1.1's ECO needs release 1.0.1's final
database and was not run.

Synthesis
---------

The mend adds two flip-flops and an observation-port state to
``sed_control``, which grows from 718 to 786 cells. The flat mapping of the
untouched units moves too, so the netlist grows by 505 cells. A synthesis
of the assertion change alone (the drop rule left as it was) gives 42,926
cells with the same 5,791 flip-flops as before, so the mapping moves even
where no logic changes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Yosys chip area (um2)
   * - cf402e6, release 1.0.1 (run r30)
     - 42,691
     - 5,791
     - 14,449.2
   * - assertion change alone
     - 42,926
     - 5,791
     - 14,475.8
   * - 643b326, release 1.0.1
     - 43,196
     - 5,793
     - 14,503.0
   * - 643b326, release 1.1's function (grade and derivative)
     - 43,231
     -
     -

The chip area includes the seven SRAMs. The ``total`` row of
``synth_units.txt`` takes its area from Yosys's hierarchy table, which
prints four significant digits, so that row moves in steps of 100 um2 and
reads 5,431.9 and 5,531.9 um2 for the first and third netlists. The unit
rows and the cell counts are exact.

Timing
------

.. list-table::
   :header-rows: 1

   * - Flow
     - WNS after placement, mend / r30 (ps)
     - SS setup after the tree, mend / r30 (ps)
     - FF hold after the tree, mend / r30 (ps)
   * - release 1.0.1
     - +45.0 / +63.3
     - +8.6 / +11.4
     - +9.8 / +6.3
   * - grade (888 ps)
     - +22.8 / +55.9
     - +5.0 / +4.6
     - +10.0 / +9.9
   * - derivative
     - +81.2 / +91.2
     - +25.9 / +12.6
     - +8.4 / -4.1

After placement the worst path of release 1.0.1 is now the stall broadcast
from ``obs_tvalid`` into the stall copies, eight cells deep, where run r30
had ``rpt_tready`` into the same copies five cells deep:

.. code-block:: text

   top   45.0   0.0 port   8  obs_tvalid -> g_unit_copy[7].stall_q$_DFF_P_/D   (mend)
   top   63.3   0.0 port   5  rpt_tready -> g_unit_copy[7].stall_q$_DFF_P_/D   (r30)

The stall logic itself did not change, so this is the moved mapping. After
the tree the setup margins of all three flows are within 3 ps of run r30's
or better, and the route and ECO stages of run r30 took release 1.0.1 from
+11.4 ps to its final figure. The layouts are the next run. The databases
of this run are in the working build only.
