Run 18: release 1.0.1, two builds of the release commit from empty folders
=========================================================================

Stage reached: the whole sign-off, in two builds, and the release run.
Commit e892f3f was cloned twice (``rel_a`` and ``rel_b``), and each clone
ran ``make signoff`` from an empty build folder at eight threads, the two
side by side, with the CI run (three threads) beside them for its first
12 minutes. The two builds were then compared stage by stage, the release
run ran on ``rel_a``'s build, and the sign-off command's DRC group ran twice
more on the same GDS with other draws of windows.

.. code-block:: text

   git clone REPO rel_a; cd rel_a; git checkout e892f3f; make signoff NUM_CORES=8     (and the same in rel_b, at once)
   tests/compare_builds.sh rel_a/build rel_b/build
   signoff run signoff/phlox_sed.toml --release -j 8 --out build/signoff/release
   signoff run signoff/phlox_sed.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2
   signoff run signoff/phlox_sed.toml --only drc --seed 3 -j 4 --out build/signoff/drc_seed3

Both builds
-----------

.. code-block:: text

   rel_a: PASS  rebuilt      15 of 15 items passed
          PASS  record       18 of 18 items passed
          SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
          8 passed, 0 failed
          make signoff exit 0, 1:28:54
   rel_b: PASS  rebuilt      15 of 15 items passed
          PASS  record       18 of 18 items passed
          SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
          8 passed, 0 failed
          make signoff exit 0, 1:29:03

Each ``make signoff`` took 89 minutes: 57 for the flow (synthesis 1.7,
floorplan 1.0, placement 1.6, detailed placement 1.2, clock tree 1.6,
routing 31.2, ECO 17.0, finishing 1.5) and 32 for the views, the sign-off
command (about 16) and the own checks. The eight steps of ``make
signoff`` are the build, the views, the sign-off command and the own
checks: the clock report (insertion delay 240.1 ps and skew 59.0 ps at SS,
160.5 and 48.8 ps at FF), the scan shift simulation through all eight
chains, the four-state reset simulation (no X on the control outputs from
edge 5, both ``tready`` outputs first high at edge 264), the Vt mix (9,215
of 44,753 cells SLVT, 20.6%) and the floorplan and scan targets.

The two builds set against each other with ``tests/compare_builds.sh``:

.. code-block:: text

   equal    3_5_scan.odb  b9ab1152215d7b9a3d52121448889bb6
   equal    4_2_cts_repaired.odb  7173ecf69c39e720675edd653de49f03
   equal    5_1_grt.odb  4196f5b8388aa5909cf0c5a3506a744b
   equal    5_2_route.odb  d28ae8c03ee7781616f1ad11eee9bacd
   equal    5_3_eco.odb  179e553a99238b8bc5f9b205b18dd131
   equal    6_final.odb  f2f0bb3ab6f202635c0c097ccfaf6f96
   equal    6_final.spef (dates out)  2049f11af3e0c5692da3b47a5fe10a7e
   equal    6_final.gds (dates out)  8b8167903c2cdad3dcc3cde49ce9cd49
   equal    6_final.def  2e13506ee5b97839305b9576778fe48e
   120 equal, 0 differ or missing

(excerpt; the 120 items are every database file, the netlists, the
guides, every view, the flow's reports and the stage logs with run times
taken out). The first comparison of ``rel_a`` with run r17's build
``rep_a`` failed on one item, the ORFS summary row of the synthesis log,
which carries the stage's seconds (5 against 4). The script now takes that
row out as a run time; with it out, ``rel_a`` against ``rep_a`` gave 120
equal as well. All three builds have the same database hashes as in the
r17 record, and the sign-off command's 90 figures were equal in all three
but for the RTL simulation's run time.

Release run
-----------

.. code-block:: text

   signoff run signoff/phlox_sed.toml --release -j 8 --out build/signoff/release
   PASS  rebuilt      15 of 15 items passed, 0 s
   PASS  drc          3 of 3 items passed, 786 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 16269 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   release exit 0 after 825 s

``signoff/pending`` and ``tb/pending`` were empty. The 30 groups that
passed are lock, rebuilt, size, structure, design, placement, crossings,
parasitics, electrical, slack, corners, grid, equiv, lvs, coverage,
exceptions, constrained, clocks, sdc, routing, power, bench, macros,
gatesim, ir, rtl, drc, mutants, goals and record. Not applicable: frozen
(no frozen design), antenna (the kit has no antenna rules), levels (one
flat level) and faults (none configured).

DRC in three draws
------------------

The DRC group ran twice more on ``rel_a``'s GDS, each with its own
``--out`` and four threads, beside the release run:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Violations
     - Markers in rules that stock blocks break
     - Time
   * - release run (default draw, the same 59 windows as ``make signoff``'s)
     - 59 of 294
     - 0
     - 16,269 in 17 rules
     - 786 s
   * - ``--only drc --seed 2``
     - 59 of 294, 24 shared with the default draw
     - 0
     - 15,943 in 17 rules
     - 668 s
   * - ``--only drc --seed 3``
     - 59 of 294, 31 shared with the default draw and 28 with seed 2
     - 0
     - 16,263 in 18 rules
     - 666 s

Together the three draws covered 108 different windows of 294 (37% of the
die); the other 186 were not checked by the deck. The windows were told
apart by the clip of each window's GDS, mapped onto a grid of 21 by 14
windows over the die (a scratch script, not part of the project). The
``--seed 3`` draw counts one more rule among those that stock blocks
break; that rule was not looked into.

Figures
-------

Equal to run r17's, listed in its record and in the README's targets
table: setup WNS +36.2 ps at SS, hold +24.4 / +14.8 / +8.7 ps at SS / TT /
FF, static drop 2.35% on VDD and 2.72% on VSS, 44,753 placed cells, 230,408
um of wire and 466,207 vias, 53.9 mW on the workload at TT. ``make views``
judged 2,640 model figures at three corners, none optimistic.

.. image:: r18_routed.png

Not checked
-----------

- Builds at a thread count other than eight, and on another machine.
- 186 of the 294 DRC windows, and the rules that stock blocks break.
- The notes of the sign-off command listed in the README, section What
  release 1.0.1 checked and what it did not.
