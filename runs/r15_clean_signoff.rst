Run 15: clean make signoff with the pin order and port margin, rebuilt views differ
===================================================================================

Stage reached: GDS and the whole sign-off. ``make signoff`` ran from a
fresh clone of commit f8012a1 with an empty build folder and eight threads,
with a CI run at three threads beside it for its first quarter hour. It
took 98 minutes: 65 for the flow (routing 35, ECO stage 20), and the rest
for the views, the sign-off command (16 minutes) and the own checks. Verdict: SIGNOFF FAIL on one check, 29 passed
and four not applicable, and every own check passed (the views step
included).

.. code-block:: text

   FAIL  rebuilt      4 of 9 items passed, 0 s
           fail views/phlox_sed_FF.lib: 164 entries differ from build/views/phlox_sed_FF.lib: phlox_sed/obs_tlast/timing/rise_constraint/values (30.84171 against 31.61945), ...
           fail views/phlox_sed_func_SS.sdc: differs from build/views/phlox_sed_func_SS.sdc
           fail views/phlox_sed_shift_SS.sdc: differs from build/views/phlox_sed_shift_SS.sdc
   SIGNOFF FAIL phlox_sed (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Cause
-----

The committed views were those of run r14, built in the working tree from
the same inputs. Both runs' databases are equal up to scan stitching
(``3_5_scan.odb`` is the same file), and the first difference between the
two clock-tree logs is the mirroring pass after detailed placement:

.. code-block:: text

   r15: [INFO DPL-0020] Mirrored 14027 instances
   r14: [INFO DPL-0020] Mirrored 14025 instances

From there the two runs' routing differs a little. The SS mean clock
arrival moved from 205.7 to 205.6 ps, which changes every SS number of the
hand-off SDC, and the port nets' wiring moved the models' constraints by up
to 1.5 ps, beyond the check's 0.5 ps. The LEF, the pin order and the FF
SDC came out equal. ``optimize_mirroring`` does not repeat exactly at a
fixed thread count here, so two clean builds of one commit need not give
equal views. We did not change the flow in this run.

Fix that followed
-----------------

The views of this run were committed (commit 4872bc5), and run r16 ran
``make signoff`` and the release run on this run's build at that commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r14
     - r15
   * - Setup WNS at SS, func
     - +41.3 ps
     - +37.9 ps
   * - Hold WNS at SS / TT / FF
     - +28.1 / +16.9 / +9.8 ps
     - +28.0 / +16.9 / +9.7 ps
   * - Port-path hold at SS / FF
     - +87.4 / +40.6 ps
     - +86.9 / +40.6 ps
   * - Insertion delay and skew, SS / FF (own report)
     - 246.3 / 63.4, 164.5 / 51.8 ps
     - 245.9 / 62.9, 164.3 / 51.6 ps
   * - Static drop, VDD / VSS
     - 2.41% / 2.70%
     - 2.42% / 2.70%
   * - Wire length, vias
     - 233,017 um, 472,135
     - 233,047 um, 472,532
   * - Placed cells, power
     - 44,768, 53.90 mW
     - 44,768, 53.90 mW

.. image:: r15_routed.png
