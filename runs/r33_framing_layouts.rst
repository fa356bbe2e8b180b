Run r33: layouts of the framing mends
=====================================

Stage reached: every release laid out from synthesis with the RTL of
commit 46ef2e3, which adds the discard mend to the sweep pairing mend of
commit 643b326, on the working build at eight threads. Every release is
signed off with every own check passing. Release 1.0.1's first layout
missed the static drop on VSS. Its second, from the tree stage with its
tree buffers moved to the rail stacks, first stopped in the ECO stage at a
pin without access point, and passed once that net was routed again in
the ECO (section Release 1.0.1). Release 1.1's ECO ran on the first layout
and then on the second, which is the one signed off.

.. code-block:: text

   make final; make views; signoff run signoff/phlox_sed.toml --record
   make eco-final; make eco-views; signoff run signoff/phlox_sed_eco1.toml --record
   make grade-final; make grade-views; signoff run signoff/phlox_sed_1125.toml --record
   make compact-final; make compact-views; signoff run signoff/phlox_sed_compact.toml --record
   then each release's own checks, as in tests/signoff.sh

The chains ran as ``tests/signoff.sh`` runs them, in a copy of the checkout,
with the built views copied into it before each sign-off run. Route, ECO
and ECO-layout stages took one of two slots, so that two of them, and never
three, were in memory at once.

Lost time. At 17:34 the derivative's detailed route was killed by the
kernel, 61 minutes in, while two sign-off runs had started beside the two
routes in memory. Its route was run again from the start. Later sign-off
runs were started by hand, one beside a heavy stage at most.

Release 1.2: signed off
-----------------------

.. code-block:: text

   route: done in 3318 s      after repair, ss setup 10.6 ps, ff hold 0.2 ps at global route
   eco: done in 1765 s        after ECO, extracted, ss setup 61.7 ps, hold 25.8 ps, ff hold 9.8 ps
   SIGNOFF PASS phlox_sed_1125: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   insertion delay 255.6 ps (limit 350), skew 58.7 ps (limit 80)      SS
   insertion delay 168.3 ps (limit 350), skew 48.4 ps (limit 80)      FF
   skew 58.7 ps, derived margin 35.3 ps, specification 38 ps          port hold at SS
   skew 48.4 ps, derived margin 30.2 ps, specification 32 ps          port hold at FF
   PASS vt mix: 9512 of 45189 cells SLVT, 21.0% (at most 35%)
   === grade-checks: PASS

``lock`` is not applicable in the copy of the checkout, which has no lock
folder beside it, and ``record`` in a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r33
   * - setup WNS at SS, 888 ps
     - +47.7 ps
     - +65.7 ps
   * - hold at SS, TT, FF
     - +29.3, +16.4, +9.3 ps
     - +25.8, +15.6, +9.8 ps
   * - insertion delay / skew at SS
     - 231.7 / 55.9 ps
     - 255.6 / 58.7 ps
   * - static drop VDD, VSS
     - 2.11%, 2.66%
     - 2.11%, 2.77%
   * - cells synthesized, placed
     - 43,224, 44,934
     - 43,228, 45,189
   * - cell area
     - 6,310.3 um2
     - 6,329.4 um2
   * - branch coverage
     - 240 of 243
     - 244 of 246

.. image:: r33_grade_units.png

.. image:: r33_grade_routed.png

Release 1.0.1
-------------

.. code-block:: text

   route: done, eco: done      after ECO, extracted, ss setup 34.9 ps, hold 29.5 ps, ff hold 9.9 ps
   SIGNOFF FAIL phlox_sed (not signed off): 27 passed; failed: ir
   drop/VSS 3.2734 % (at most 3), 22.9 mV at clkbuf_leaf_22_core_clk (123.552, 83.16)
   drop/VDD 2.0173 % (at most 3), 14.1 mV at clkbuf_leaf_39_core_clk (138.348, 83.97)

Every own check of this first layout passed (clock report, port hold, scan
and reset simulations, Vt mix, floorplan). The worst VSS node is a leaf
buffer at the west row end of a macro channel. The grade, on the same die
and grid, has moved its tree buffers to the rail stacks since run r22 and
read 2.77% on VSS in this run. Release 1.0.1's settings now run
``clock_buffer_rails.tcl`` in its tree stage as well (commit 2e89cc6). It
moved nine of 87 buffers, ``clkbuf_leaf_22_core_clk`` 1.4 um. The drop
estimate (``ir_estimate.tcl``, with the sign-off's instance power of the
first layout) read the first layout's final database as the sign-off did,
2.02% and 3.27%, and the new tree stage at 1.99% and 2.56%.

The second layout's ECO stage stopped in the detailed route at pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_config/low_half\[7\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 238 DRT-1231

The pin's net (``net3360``, a scan-enable branch of 12 pins) keeps its
wires in the ECO. A retry in ``eco.tcl`` (commit 2a9f33c) read the pin from
the stage's log when the router stopped so, removed that net's wires, gave
it guides by an incremental global route and routed again in the same
session. Its first run was killed by the kernel for memory beside another
ECO stage. Its second got past pin access, and then:

.. code-block:: text

   rerouting 593 nets: 143 changed, 446 near a changed cell, 4 with a non-default rule, and 1 for pin access (net3360)
   detailed route: 29 DRC violations left by the router
   [INFO RCX-0045] Extract 45795 nets, 12059 rsegs, 12059 caps, 4950 ccs
   [ERROR FLW-0981] the ECO route left 29 DRC violations

The extraction after the second route read 37,265 wires against 410,031
after the first, with the database's warnings of unrouted nets that the
ECO had not touched, so the second ``detailed_route`` of the session did
not keep the block's wires. The stage failed on its own check, and the
retry was taken out again (commit ca2943a).

The ECO stage now routes the nets named in ``ECO_ACCESS_NETS`` again with
the others, before the only detailed route, and release 1.0.1 names
``net3360``. The grade and the derivative name none. The stage then ended
clean:

.. code-block:: text

   rerouting 594 nets: 143 changed, 446 near a changed cell, 4 with a non-default rule, 1 for pin access
   detailed route: 0 DRC violations left by the router
   after ECO, extracted, ss setup 37.8 ps (TNS 0.0), hold 29.9 ps (TNS 0.0), ff setup 204.6 ps (TNS 0.0), hold 8.7 ps (TNS 0.0)
   eco: done in 1740 s

The finish stage then ran, and the drop estimate on its final database,
with the first layout's sign-off instance power, read 1.99% on VDD and
2.56% on VSS (the same estimate read the first layout's 2.02% and 3.27%,
as the sign-off did). The views, the sign-off and the own checks of this
second layout followed in the next session, on the same working build:

.. code-block:: text

   SIGNOFF PASS phlox_sed: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   setup/func/SS  +40.8 ps   ref_tvalid to g_unit_copy[2].stall_q$_DFF_P_/D
   hold/func/SS   +29.9 ps   TT +16.8 ps   FF +8.7 ps
   drop/VDD 1.992 % (at most 3), 13.9 mV at u_report/u_sram/u_macro
   drop/VSS 2.5296 % (at most 3), 17.7 mV at clkload8 (124.146, 83.16)
   insertion delay 231.4 ps (limit 350), skew 53.8 ps (limit 80)      SS
   insertion delay 149.3 ps (limit 350), skew 40.7 ps (limit 80)      FF
   skew 53.8 ps, derived margin 32.9 ps, specification 38 ps          port hold at SS
   worst input  path    77.2 ps  rpt_tready -> u_rpt_out/u_gate_occupancy/u_icg/ENA
   skew 40.7 ps, derived margin 26.3 ps, specification 32 ps          port hold at FF
   worst input  path    37.2 ps  obs_tdata[38] -> u_obs_in/entry1[38]$_DFF_P_/D
   scan-sim: PASS    xsim: PASS    check-floorplan: every line PASS
   PASS vt mix: 9512 of 44828 cells SLVT, 21.2% (at most 35%)

``make views`` judged 2,640 model figures, none optimistic. The LEF and
the pin order are equal to the committed ones, and the Liberty, SDC and
port timing files were committed with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (sweep pairing mend)
     - r33 (both mends)
   * - setup WNS at SS
     - +42.2 ps
     - +40.8 ps
   * - hold at SS, TT, FF
     - +30.1, +16.8, +9.6 ps
     - +29.9, +16.8, +8.7 ps
   * - insertion delay / skew at SS
     - 238.5 / 60.1 ps
     - 231.4 / 53.8 ps
   * - static drop VDD, VSS
     - 1.99%, 2.61%
     - 1.99%, 2.53%
   * - cells synthesized, placed
     - 43,189, 44,866
     - 43,193, 44,828
   * - cell area
     - 6,303.8 um2
     - 6,306.4 um2
   * - power on the workload run at TT
     - 53.9 mW
     - 54.0 mW

.. image:: r33_units.png

.. image:: r33_routed.png

Release 1.1
-----------

Release 1.1's ECO ran first on the first layout of release 1.0.1, with
``eco_function.tcl`` routing again only the M1 to M3 wires within one track
(36 nm) of a new cell (commit c878792):

.. code-block:: text

   cones: 40 cells added, 8 removed, 39 nets of the release database touched
   rerouting 225 nets: 79 new or changed, 142 near a new cell, 4 with a non-default rule
   detailed route: 0 DRC violations left by the router
   after the ECO, OpenRCX, ss setup 36.8 ps (TNS 0.0), hold 29.5 ps (TNS 0.0), ff setup 203.6 ps, hold 9.1 ps

Read back on run r32's release 1.1 (the same 40 new cells on release
1.0.1's wires), the count near a new cell was 212 with the 0.1 um halo and
141 with one track.

It then ran on the second layout, the signed-off one, in 1,554 s:

.. code-block:: text

   cones: 40 cells added, 8 removed, 39 nets of the release database touched
   repair: 0 cells added or resized
   rerouting 225 nets: 79 new or changed, 142 near a new cell, 4 with a non-default rule
   detailed route: 0 DRC violations left by the router
   after the ECO, OpenRCX, ss setup 35.9 ps (TNS 0.0), hold 30.0 ps (TNS 0.0), ff setup 204.7 ps (TNS 0.0), hold 8.7 ps (TNS 0.0)
   SIGNOFF PASS phlox_sed_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   goals: cells_added 40 (at most 40), cells_removed 8 (at most 8), nets_rerouted 226 (at most 263)
   setup/func/SS +38.8 ps; hold +30.0 ps at SS, +16.9 ps at TT, +8.7 ps at FF
   drop/VDD 1.992 %, drop/VSS 2.5077 % (at most 3)
   insertion delay 231.3 ps (limit 350), skew 53.8 ps (limit 80)      SS
   insertion delay 149.0 ps (limit 350), skew 40.7 ps (limit 80)      FF
   skew 53.8 ps, derived margin 32.9 ps, specification 38 ps          port hold at SS
   worst input  path    77.5 ps  rpt_tready -> u_rpt_out/u_gate_occupancy/u_icg/ENA
   skew 40.7 ps, derived margin 26.4 ps, specification 32 ps          port hold at FF
   worst input  path    38.0 ps  obs_tdata[38] -> u_obs_in/entry1[38]$_DFF_P_/D
   scan-sim: PASS    xsim: PASS    check-floorplan: every line PASS
   PASS vt mix: 9527 of 44860 cells SLVT, 21.2% (at most 35%)
   eco-checks rc 0

The removed cells have the names of run r32, so the [frozen] except list
stands. The ECO's LEF and pin order are equal to ``views/``, and its
Liberty, SDC and port timing files (2,640 figures, none optimistic) were
committed to ``eco/views/`` with this run. The sign-off counts 226 rerouted nets where the ECO script counts 225;
with either against the plan's 263, the goal row of run r32 left
``signoff/pending``, which is now empty.

Lost time. ``make eco-checks`` was first started with ``NUM_CORES=4``.
The ECO-layout stage's key holds the thread count, so the target began the
ECO again, into the folder that the sign-off run was reading. It was
stopped after seven minutes, before it wrote a database (every file of
``build/eco/flow`` kept its time), and the stage's stamp was written again
from the eight-thread settings, with which ``eco-final`` read up to date.
That run overwrote the ECO stage's log, so the ECO lines above come from
its report ``eco1_figures.txt`` and its time from the stage's
``eco-layout.seconds``, which the stopped run had not reached. The checks then ran at eight
threads.

.. image:: r33_eco_units.png

.. image:: r33_eco_routed.png


Release 1.3
-----------

.. code-block:: text

   clock balance: 260 delay buffers     round 4: skew 54.9 ps at the tree stage
   route: killed by the kernel at 17:34, 61 minutes in; run again, done
   eco: after the swaps, SPEF before SDC, ss setup 31.6 ps, hold 29.9 ps, ff hold 9.4 ps
   SIGNOFF PASS phlox_sed_compact: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   insertion delay 276.6 ps (limit 350), skew 59.7 ps (limit 80)      SS
   insertion delay 172.9 ps (limit 350), skew 38.6 ps (limit 80)      FF
   skew 59.7 ps, derived margin 35.8 ps, specification 40 ps          port hold at SS
   skew 38.6 ps, derived margin 25.3 ps, specification 34 ps          port hold at FF
   PASS vt mix: 9996 of 46774 cells SLVT, 21.4% (at most 35%)
   compact checks status 0

The corrected clock balance kept the latest flop at 315.9 ps over its
rounds and put in 260 delay buffers (run r32: 611, and 90.3 ps of skew).
The own checks ran as the recipe of ``make compact-checks`` without its
final prerequisite, because ``eco.tcl`` had changed in the copy of the
checkout after the derivative's ECO stage ran (commit of the pin-access
retry), and that target would have run the stage again.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (RTL before the mends)
     - r33
   * - setup WNS at SS
     - +41.4 ps
     - +31.6 ps
   * - hold at SS, TT, FF
     - +22.6, +14.4, +9.4 ps
     - +29.9, +16.8, +9.4 ps
   * - insertion delay / skew at SS
     - 273.7 / 67.2 ps
     - 276.6 / 59.7 ps
   * - static drop VDD, VSS
     - 1.33%, 1.46%
     - 1.19%, 1.06%
   * - cells placed, cell area
     - 46,537, 6,466 um2
     - 46,774, 6,504 um2

.. image:: r33_compact_units.png

.. image:: r33_compact_routed.png


Coverage and mutants
--------------------

Every release's bench adds ``seek_packet_long``, ``discard_packet`` and
``discard_packet_long`` to ``framing``. The mended drop's packet state
(``OBS_SEEK_PACKET``) and the discard's (``OBS_DISCARD_PACKET``) are now
entered. Two of the 246 branches are not taken, at lines 220 and 237 of
``sed_control.sv``:

.. code-block:: text

   obs_discard_start with obs_last    (a one-beat observation sweep discarded)
   ref_discard_start with ref_last    (a one-beat reference sweep discarded)

Neither was taken before the mends either. The command's control mutants
gave 19 of 20, with the survivor of run r32.

Not checked
-----------

- This run made no release run. Run r34 is the release run of these
  layouts, and compares its build with this working build.
- DRC in the default draw of windows only, on every release.
