Run r32: layouts of the sweep pairing mend
==========================================

Stage reached: sign-off of release 1.2 (the 1.125 GHz grade) and of
release 1.3 (the compact derivative) from the RTL of commit 643b326, the
sweep pairing mend, on the working build at eight threads, from the clock
tree databases of run r31. Release 1.0.1 was routed once, found to have
moved its scan pins, and laid out again from placement with its scan pins
held (section Release 1.0.1's scan pins).
The second layout of release 1.0.1 is signed off, and release 1.1's ECO on
it passes every check but the goal on rerouted nets.

.. code-block:: text

   make final; make views; signoff run signoff/phlox_sed.toml --record
   make eco-final; make eco-views; signoff run signoff/phlox_sed_eco1.toml --record
   make grade-final; make grade-views; signoff run signoff/phlox_sed_1125.toml --record
   make compact-final; make compact-views; signoff run signoff/phlox_sed_compact.toml --record
   then each release's own checks, as in tests/signoff.sh

The chains ran as ``tests/signoff.sh`` runs them, with the route, ECO and
ECO-layout stages one at a time under the stage lock, and the built views
copied into the checkout before each sign-off run. The largest process
seen was a detailed route, at 17.3 GB by the router's own figure.

Release 1.2: signed off
-----------------------

.. code-block:: text

   route: done in 2494 s      routed, extracted, ss setup 47.8 ps, ff hold 4.8 ps
   eco: done in 1567 s        after ECO, extracted, ss setup 47.7 ps, hold 29.3 ps, ff hold 9.3 ps
   SIGNOFF PASS phlox_sed_1125: 29 passed; not applicable: frozen, antenna, levels, faults, record
   insertion delay 231.7 ps (limit 350), skew 55.9 ps (limit 80)      SS
   insertion delay 151.7 ps (limit 350), skew 44.0 ps (limit 80)      FF
   worst output path    90.8 ps  u_sorter/g_entry[46].bin_q[7]$_DFF_P_/QN -> scan_out[3]   SS, margin 38 ps
   worst output path    42.2 ps  u_sorter/g_entry[46].bin_q[7]$_DFF_P_/QN -> scan_out[3]   FF, margin 32 ps
   scan-sim: PASS (chains of 724 and 725 flops)     xsim: PASS     vt mix 21.0% SLVT
   === grade-checks: PASS

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. Against run r22 (the RTL before the
mend):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r32
   * - setup WNS at SS, 888 ps
     - +26.4 ps
     - +47.7 ps
   * - hold at SS, TT, FF
     - +27.8, +16.8, +9.5 ps
     - +29.3, +16.4, +9.3 ps
   * - port-path hold at SS, FF
     - +86.6, +40.0 ps
     - +90.8, +42.2 ps
   * - insertion delay / skew at SS
     - 252.0 / 59.9 ps
     - 231.7 / 55.9 ps
   * - static drop VDD, VSS
     - 2.73%, 2.44%
     - 2.11%, 2.66%
   * - cells synthesized, placed
     - 42,719, 45,012
     - 43,224, 44,934
   * - cell area
     - 6,300 um2
     - 6,310.3 um2
   * - branch coverage
     - 99.2%
     - 98.8% (240 of 243)
   * - power on release 1.1's workload run
     - 56.4 mW
     - 56.4 mW

The grade keeps release 1.0.1's outline, pins and pin order: the
``rebuilt`` items for ``views/phlox_sed.lef`` and ``views/phlox_sed.pins``
passed. Three of the 243 branches are not taken, at lines 213, 215 and 228
of the patched ``sed_control.sv``:

.. code-block:: text

   obs_discard_start with obs_last    (a one-beat observation sweep discarded; not taken in run r30 either)
   obs_seek_packet without obs_last   (a packet of more than one beat among the dropped beats; new state)
   ref_discard_start with ref_last    (a one-beat reference sweep discarded; not taken in run r30 either)

``pairing_packet`` puts a one-beat packet among the dropped beats, so the
mended drop's ``OBS_SEEK_PACKET`` state, which holds a longer packet to its
``tlast``, is entered by no run.

.. image:: r32_grade_units.png

.. image:: r32_grade_routed.png

Release 1.3: sign-off passed, own clock checks failed
-----------------------------------------------------

.. code-block:: text

   route: done in 3518 s      after repair, ss setup -8.5 ps (TNS -45.0) at global route
   eco: done in 1979 s        after the swaps, SPEF before SDC, ss setup 35.9 ps, hold 26.9 ps, ff hold 9.4 ps
   SIGNOFF PASS phlox_sed_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   insertion delay 344.0 ps (limit 350), skew 90.3 ps (limit 80), earliest u_power_obs1/u_gate_pw1/u_icg_clone3/CLK   SS
   insertion delay 225.6 ps (limit 350), skew 65.8 ps (limit 80)      FF
   clock-report: FAILED
   [ERROR FLW-0997] specification figure 40 ps at SS is below the derived margin 51.1 ps
   port-hold: FAILED
   === compact-checks: FAIL

The sign-off command passed (setup +35.9 ps, hold +26.9, +15.5 and +9.4 ps,
drop 1.08% and 1.05%, 47,848 cells placed, 73.8% utilization), but the
project's own clock report gave 90.3 ps of skew at SS against the
specification's 80 ps, and the port hold check, which derives its margin
from that skew, failed with it. Run r28's tree had 273.7 ps of insertion
and 67.2 ps of skew.

Cause. The derivative's ``clock_balance.tcl`` delays the leaf buffers
whose sinks arrive early, as long as their latest flop stays before the
block's latest. Its log:

.. code-block:: text

   round 1: 199 leaf nets, earliest sink 218.8 ps, latest flop 295.9 ps, skew 77.1 ps
   round 2: 199 leaf nets, earliest sink 236.8 ps, latest flop 313.7 ps, skew 77.0 ps
   round 3: 199 leaf nets, earliest sink 253.1 ps, latest flop 335.7 ps, skew 82.6 ps
   round 4: 199 leaf nets, earliest sink 274.1 ps, latest flop 358.0 ps, skew 83.9 ps
   clock balance: 611 delay buffers

In run r30 the latest flop stayed at 299.5 to 302.3 ps over the four
rounds (144 delay buffers). A query of the tree after the balance found
one clock net driven by a tree buffer with both a clock pin and tree cells
on it:

.. code-block:: text

   clkbuf_4_0__f_core_clk BUFx12_ASAP7_75t_SL: 1 clock pins, 9 buffer inputs: clkbuf_leaf_155_core_clk ...
   mixed nets: 1

The script took that net for a leaf. Its one clock pin arrives early, so
each round put a delay buffer ahead of its driver, which delayed the nine
leaves below it, the block's latest flop among them.

Fix. A net that feeds tree cells is no longer a leaf (commit ddd1b6f). The
tree stage of the derivative, run again on a copy of this run's placed
database at four threads, then gives:

.. code-block:: text

   round 1: 198 leaf nets, earliest sink 221.2 ps, latest flop 295.9 ps, skew 74.7 ps
   round 4: 198 leaf nets, earliest sink 239.6 ps, latest flop 295.9 ps, skew 56.2 ps
   clock balance: 119 delay buffers

That trial stopped at the tree. The derivative was not routed again in
this run, so release 1.3 has no layout from the mended RTL that passes its
own checks, and its committed views and recorded figures remain those of
commit cf402e6 (run r30).

Release 1.0.1's scan pins
-------------------------

The first route of release 1.0.1 (2897 s) and its ECO stage (1483 s) gave
+35.1 ps of setup and +9.2 ps of hold at FF. Its built pin view differed
from the committed one in the 16 scan pins, which the chain stitching
puts under each chain's first and last flops:

.. code-block:: text

   scan_in[0]     9.9000 -> 4.9560 um      scan_in[3]   123.9000 -> 116.4600 um
   scan_in[1]    41.3880 -> 31.5000 um     scan_in[5]   153.8040 -> 148.6200 um
   scan_out[1]   61.9800 -> 63.9000 um     ... 16 pins moved, order unchanged

The committed pin view is an input of the grade's placement, which puts its
scan pins back at release 1.0.1's positions, and of the derivative's
floorplan, which scales them. Taken as it was, the new view would have
moved the SoC's scan pins of release 1.0.1 and made the grade and the
derivative be laid out again. The run was stopped before its sign-off
ended, and the committed view was kept. Release 1.0.1's place-detail stage
now runs ``scan_pins_fixed.tcl`` after stitching, as the grade's does, with
the committed view as its input (commit ddd1b6f):

.. code-block:: text

   scan_in[0]   x 9.9000 um (was 4.9560 um)
   scan_in[1]   x 41.3880 um (was 31.5000 um)
   ...

Release 1.0.1: signed off
-------------------------

The second layout ran from place-detail, on run r31's synthesis and
placement, with the scan pins held.

.. code-block:: text

   route: done in 3182 s      routed, extracted, ss setup 36.2 ps, ff hold 3.1 ps
   eco: done in 1802 s        after ECO, extracted, ss setup 36.2 ps, hold 30.1 ps, ff hold 9.6 ps
   same-pins: PASS            built pin view and LEF equal to the committed ones
   SIGNOFF PASS phlox_sed: 29 passed; not applicable: frozen, antenna, levels, faults, record
   insertion delay 238.5 ps (limit 350), skew 60.1 ps (limit 80)      SS
   insertion delay 155.9 ps (limit 350), skew 46.2 ps (limit 80)      FF
   worst input  path    89.7 ps  obs_tdata[17] -> u_obs_in/entry1[17]$_DFF_P_/D      SS, margin 38 ps
   worst input  path    38.2 ps  obs_tdata[17] -> u_obs_in/entry1[17]$_DFF_P_/D      FF, margin 32 ps
   scan, reset, vt (21.0% SLVT), floorplan: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (before the mend)
     - r32
   * - setup WNS at SS
     - +36.2 ps
     - +42.2 ps (``obs_tvalid`` into a stall copy)
   * - hold at SS, TT, FF
     - +24.4, +14.8, +8.7 ps
     - +30.1, +16.8, +9.6 ps
   * - port-path hold at SS, FF
     - +88.0, +40.4 ps
     - +89.7, +38.2 ps
   * - insertion delay / skew at SS
     - 240.1 / 59.0 ps
     - 238.5 / 60.1 ps
   * - static drop VDD, VSS
     - 2.35%, 2.72%
     - 1.99%, 2.61%
   * - cells synthesized, placed
     - 42,684, 44,753
     - 43,189, 44,866
   * - cell area
     - 6,281 um2
     - 6,303.8 um2
   * - branch coverage
     - 99.2%
     - 98.8% (240 of 243, the same three branches as the grade's)
   * - power on the workload run
     - 53.9 mW
     - 53.9 mW

.. image:: r32_units.png

.. image:: r32_routed.png

Release 1.1: one goal missed
----------------------------

The ECO of release 1.1 (``make eco-layout``) ran on the second layout of
release 1.0.1. The cone and the removed cells are those of run r19, under
the same names, so the ``[frozen]`` except list stands as it was.

.. code-block:: text

   cones: 40 cells added, 8 removed, 40 nets of the release database touched
   rerouting 281 nets: 80 new or changed, 197 near a new cell, 4 with a non-default rule
   detailed route: 0 DRC violations left by the router
   after the ECO, OpenRCX, ss setup 36.7 ps (TNS 0.0), hold 30.1 ps, ff hold 10.0 ps
   eco-layout: done in 1909 s
   FAIL  goals        5 of 6 items passed
         nets_rerouted fail 280 (at most 263)
   SIGNOFF FAIL phlox_sed_eco1 (not signed off): 29 passed; failed: goals

Every other group passed, the frozen table included: setup +42.0 ps at SS,
hold +30.1, +16.8 and +10.0 ps, drop 1.99% and 2.61%, port-path hold +88.5
ps at SS and +36.9 ps at FF, skew 60.1 ps at SS. In run r19 the same plan
routed 263 nets, 179 of them near a new cell. The new database has more
wires beside the new cells, so the neighbour set grew by 18. The goal is
the ECO plan's figure and was not raised. The miss stands in
``signoff/pending``, and the sign-off run again with that row gave:

.. code-block:: text

   SIGNOFF OPEN phlox_sed_eco1 (not signed off): 29 passed; open: goals

Tests of the mend
-----------------

The runs of ``tb/sweep_pairing_bench.patch`` were run on the RTL before
and after commit 643b326, each over 15 seeds on the benches of releases
1.0.1 and 1.1. On the RTL of commit cf402e6 all three fail:

.. code-block:: text

   framing: BENCH FAIL report word 1: expected summary ... candidates 0 flags 00, got peak rank 0 sweep 1 bin 2636
   shift_reset: assertion hold_done == (hold_count == 7'd0) fails in sed_control.sv

``pairing_packet`` fails on a report word of a sweep made from the beats
after the packet. On the mended RTL the three pass over the same seeds, and
every other run passes. The sign-off runs of this record ran ``framing``
in the bench group and on the synthesized and final netlists (gatesim).

Not run
-------

No release run from a clean checkout was made of these layouts, and
``tests/compare_builds.sh`` was not run. The grade's and the derivative's
tree databases come from run r31 on the same working build.
