Run 19: release 1.1, the PEAKS_DROPPED ECO on the release 1.0.1 database
=========================================================================

Stage reached: the ECO's sign-off, SIGNOFF PASS, on the working build.
The working build holds release 1.0.1's build of run r18 (its
``6_final.odb`` has r18's hash, f2f0bb3ab6f202635c0c097ccfaf6f96), and
the ECO's stages ran on it at eight threads:

.. code-block:: text

   make eco-final NUM_CORES=8       # eco-src, eco-synth, eco-layout, eco-final
   make eco-views NUM_CORES=8
   signoff run signoff/phlox_sed_eco1.toml --record -j 6 --out build/signoff/phlox_sed_eco1
   make eco-checks NUM_CORES=8

The change and its plan are in the release 1.1 ECO plan. This record gives
what the run did and what it showed.

Patched synthesis
-----------------

The patched RTL, synthesised with the frozen settings, gave 42,719 cells
against release 1.0.1's 42,691 (synthesis report). With the source
attributes taken out, only the ``sed_report`` module differs, 830 cells
against 795: ABC rebuilt that module's logic, and every other module is
equal line for line.

The ECO
-------

The script's own lines (``build/eco/flow/reports/eco1_figures.txt``):

.. code-block:: text

   release database, OpenRCX, ss setup 44.6 ps (TNS 0.0), hold 24.4 ps (TNS 0.0), ff setup 216.4 ps (TNS 0.0), hold 8.7 ps (TNS 0.0)
   cones: 40 cells added, 8 removed, 40 nets of the release database touched
   placed, new nets without wires, ss setup 44.6 ps (TNS 0.0), hold 24.4 ps (TNS 0.0), ff setup 216.4 ps (TNS 0.0), hold 8.7 ps (TNS 0.0)
   repair: 0 cells added or resized
   rerouting 263 nets: 80 new or changed, 179 near a new cell, 4 with a non-default rule
   detailed route: 0 DRC violations left by the router
   after the ECO, OpenRCX, ss setup 43.4 ps (TNS 0.0), hold 24.2 ps (TNS 0.0), ff setup 216.6 ps (TNS 0.0), hold 7.4 ps (TNS 0.0)

The cone of ``word_data[7]`` in the patched netlist has 40 cells and reads
33 registers, the twelve ``sweep_candidates`` bits among them. Its cells
were legalized within 1.2 um of their start (16.2 um in all), between x =
167.8 and 183.3 um and y = 91.8 and 116.9 um, with every other cell
locked. Seven cells of the old cone in RP and one inverter of the
association stage then drove nothing and were removed. Nothing was
violated, so the repair did nothing. The stage took 16 minutes, 12 of them
in detailed routing. Its log here was overwritten by a later update of the
stage's stamp; the clean build of run r20 repeated the stage with equal
databases, and its router lines are:

.. code-block:: text

       elapsed time = 00:05:32, memory = 17027.58 (MB).
   [INFO DRT-0199]   Number of violations = 686.
       elapsed time = 00:05:37, memory = 17289.45 (MB).
   [INFO DRT-0199]   Number of violations = 26.
       elapsed time = 00:00:15, memory = 17275.85 (MB).
   [INFO DRT-0199]   Number of violations = 20.
       elapsed time = 00:00:04, memory = 17275.85 (MB).
   [INFO DRT-0199]   Number of violations = 0.

The worst new path at SS (``build/eco/flow/reports/eco1_paths.txt``):

.. code-block:: text

   Startpoint: u_report/sweep_candidates[0]$_SDFF_PP0_
   Endpoint: u_report/word_data[7]$_DFF_P_
        304.3 ^ u_report/sweep_candidates[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        342.2 ^ eco1_cell27/Y (AND4x1_ASAP7_75t_SL)
        ...
        536.7 v eco1_cell0/Y (AO21x1_ASAP7_75t_L)
        537.1   data arrival time
       1106.9   data required time
        569.8   slack (MET)

Three faults of the script's first versions were found on this build and
fixed before the run above:

- ``global_route`` routes no net that already has a wire, so the first
  version's global route of the whole block gave no guides at all, and
  neither did ``-start_incremental`` and ``-end_incremental`` to the nets
  near the new cells. The script now removes the wires of exactly the nets
  to route again and then runs one global route, which routes those and
  nothing else. It checks that each of them got guides.
- The release database still held the guides of the 641 nets that its own
  ECO stage routed again, which the detailed router would have routed a
  second time. The script clears every guide first.
- ``dbWire getBBox`` returns a type that Tcl cannot use. The script reads
  every wire instead.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 186 s
           note: placement: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed, 162 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 922 s
           note: not a full proof: 60 of 18675 compare points rest on 20000 random cycles
   PASS  bench        14 of 14 items passed, 493 s
   PASS  gatesim      22 of 22 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phlox_sed_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen table's figures: 40 cells added, 8 removed, 0 resized, 0
moved, 262 nets rerouted, each within its goal (40, 8 and 263). The eight
removed cells are the ones under ``except``. Ports, pins, pin order,
outline and clock tree show no change. The fill cells that gave way to the
new cells are not counted by the check.

The bench ran eleven runs, the nine of release 1.0.1 and ``dropped`` and
``dropped_reset``, on the RTL and on the synthesized and final netlists.
Coverage is 100% of lines and 99.2% of branches, and mutants 30 of 30 and
19 of 20 in control, with release 1.0.1's survivor. None of the drawn
mutants fell in the new decode, so the mutant figures say nothing about
it; the bench's new runs were seen to fail on release 1.0.1's RTL and on
eight faulty versions of the model (a flag at ``>= D``, a flag carried into
the next summary, a count taken before the last bin, and others).

The own checks on the ECO's final database (``make eco-checks``):

.. code-block:: text

   insertion delay 241.2 ps (limit 350), skew 59.9 ps (limit 80)      SS
   insertion delay 161.0 ps (limit 350), skew 50.0 ps (limit 80)      FF
   scan-sim: chain 0: 723 flops ... chain 7: 724 flops, scan-sim: PASS
   xsim: PASS, obs_tready first high at edge 264
   PASS vt mix: 9230 of 44785 cells SLVT, 20.6% (at most 35%)
   PASS scan chains  lengths 723 724 724 724 724 724 724 724 (spread 1), 5791 of 5791 scan flops chained
   all checks passed

The floorplan check first failed on this database: its chain trace looked
only one buffer ahead, and the routed block has runs of hold buffers on its
chains. It now follows such runs. It passes on the release 1.0.1 placed
and final databases and on the ECO's, and fails on a copy of the ECO's
database with one SI pin cut (chain 7 not traced, 5,318 of 5,791 flops).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r18)
     - Release 1.1 (r19)
   * - Setup WNS at SS (``rpt_tready`` to ``u_obs_in/stall_q``)
     - +36.2 ps
     - +41.7 ps
   * - Hold WNS at SS, TT, FF
     - +24.4, +14.8, +8.7 ps
     - +24.2, +14.6, +7.4 ps
   * - Insertion delay and skew at SS
     - 240.1, 59.0 ps
     - 241.2, 59.9 ps
   * - Mean clock arrival at SS, TT, FF
     - 204.5, 155.3, 128.9 ps
     - 204.1, 154.8, 128.4 ps
   * - Static drop VDD, VSS
     - 2.35%, 2.72%
     - 2.33%, 2.72%
   * - SLVT share
     - 20.6% (9,215 of 44,753)
     - 20.6% (9,230 of 44,785)
   * - Placed cells, cell area
     - 44,753, 6,281.3 um2
     - 44,785, 6,283.9 um2
   * - Wire, vias
     - 230,408 um, 466,207
     - 230,587 um, 466,498
   * - Cycles per pair, latency
     - 2,112, 18 cycles
     - 2,112, 18 cycles
   * - Power on the workload run at TT
     - 53.9 mW
     - 53.3 mW

The power figures are not of one workload: release 1.1's workload run has
six more sweeps after the 36 of release 1.0.1, alternating sparse and
dense, so that it sees the flag clear as well as set. The setup and hold
figures moved by the routing again of the four clock nets with a
non-default rule and of the 179 nets near the new cells, which also moved
the mean clock arrival and the port timing by up to 17 ps
(``eco/views/port_timing.txt`` against ``views/port_timing.txt``). The LEF
and the pin order are equal to release 1.0.1's.

.. image:: r19_units.png

.. image:: r19_routed.png

Not checked
-----------

- 187 of the 294 DRC windows. The sign-off's draw and two more on the
  same GDS (``--only drc --seed 2`` and ``--seed 3``, each with its own
  ``--out``) covered 107 windows with no violation, five of the six over
  the new cells among them; the sixth (x 166.6 to 177.7 um, y 98.2 to
  109.2 um) was not checked. The rules that stock blocks break were not
  judged (16,279 markers in 17 rules in the default draw, 15,958 in 17 with
  seed 2, 16,279 in 18 with seed 3). The windows were told apart by the
  clip of each window's GDS (a scratch script, not part of the project).
- The notes of the sign-off command listed in the README for release 1.0.1
  apply here too: equivalence with ``scan_en`` at 0 only, no LVS deck,
  typical-only SRAM views, static drop with ideal supplies.
- The decode at a sorter depth other than 48.
- Whether ``rpt_tdata`` after a reset matches the interface's corrected
  rule: ``dropped_reset`` prints the word after each reset but does not
  check it (design review E11).
