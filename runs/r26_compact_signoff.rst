Run r26: the compact derivative to GDS and its sign-off
=======================================================

Run r26 built the compact derivative with the two changes of run r25: the
spare flops on the gated clock of the nearest clock gate, and the M9
straps at 5.94 um from the macro channels. Synthesis, the floorplan and
global placement are those of run r25 apart from the grid, and every stage
ran at eight threads. The route was clean, but the ECO stage's router left
markers, so the derivative got a script that routes the block again on the
ECO's placement. The sign-off then passed every group but one: the
equivalence check left 23 spare flops undecided, which stands in
``signoff/pending`` as a fault of the command, so release 1.3 is not
signed off.

Grid and tree
-------------

With the channel grid the drop estimate at the tree stage fell from 3.30%
to 1.18% on VSS, and VDD read 1.38% (run r25 gives the cause). The tree is
one tree of 74 leaf nets again, and the delay buffers took two rounds:

::

   round 1: 74 leaf nets, earliest sink 203.4 ps, latest flop 281.2 ps, skew 77.7 ps
   round 2: 74 leaf nets, earliest sink 223.6 ps, latest flop 287.1 ps, skew 63.4 ps
   round 3: 74 leaf nets, earliest sink 232.3 ps, latest flop 286.4 ps, skew 54.1 ps
   clock balance: 74 delay buffers

After routing the skew at SS rose to 64.2 ps (release 1.0.1 went from 62.8
to 59.0 ps between the same stages), so the derivative's port hold margin at
SS is 39 ps, above the specification's 38 ps.

ECO route
---------

The route stage left no marker (five passes, 2,626 s). The ECO stage
repaired hold and slew with 70 cells, routed 593 nets again and stopped at
its 20 iterations with nine markers, three end-of-line keep-outs on M2, each
counted three times, around one sorter net:

::

   routed, extracted, ss setup 44.8 ps (TNS 0.0), hold 23.7 ps (TNS 0.0), ff setup 216.4 ps (TNS 0.0), hold 5.6 ps (TNS 0.0)
   repair: 70 cells added, 0 resized
   rerouting 593 nets: 137 changed, 454 near a changed cell, 2 with a non-default rule
   detailed route: 9 DRC violations left by the router
   after ECO, extracted, ss setup 48.3 ps (TNS 0.0), hold 29.5 ps (TNS 0.0), ff setup 216.4 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
   violation type: Lef58EolKeepOut
        srcs: net:u_sorter/_02836_ net:u_sorter/net1988
        bbox = (158.5310, 107.5680) - (158.5570, 107.5860) on Layer M2

The four nets at the markers were not among the rerouted ones. Routed again
alone, and then with the 129 nets of every cell within 1.5 um of a marker,
they came back to three markers that 20 iterations did not clear. Routing
every net again on the ECO's placement, as the route stage does, ended
clean:

::

   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   routed again: 0 DRC violations left by the router

``flow/scripts/eco_drc.tcl`` does that. It runs in the ECO stage only when
eco.tcl fails, and only if that failure was the markers alone. In this run
it was run by hand on the database that eco.tcl had written in the stage's
own run, with the stage's settings, and the stage's stamp was then written
with the key that the stage computes. A clean build runs both scripts in
the stage through make, which was not done here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r26
     - Limit
   * - Setup WNS at SS (finish stage)
     - +32.5 ps
     - 0
   * - Hold WNS at SS / FF (finish stage)
     - +27.4 / +7.1 ps
     - 0
   * - Insertion delay / skew at SS
     - 250.9 / 64.2 ps
     - 350 / 80 ps
   * - Insertion delay / skew at FF
     - 155.9 / 38.9 ps
     - 350 / 80 ps
   * - Mean arrival at the registers, SS / TT / FF
     - 215.3 / 162.6 / 133.9 ps
     -
   * - Worst port path hold at SS / FF
     - 84.0 / 39.3 ps
     - 39 / 32 ps
   * - SLVT share
     - 20.5% (9,343 of 45,510 cells)
     - 35%
   * - Spare cells
     - 455 in 35 groups, largest distance 16.41 um
     - 20 um
   * - Scan chains
     - 732 or 733 flops, every chain shifts clean
     -
   * - Timing models
     - 0 of 2,640 figures optimistic
     -

``signoff run signoff/phlox_sed_compact.toml --record`` (both modes, every
group) then gave:

::

   ERROR equiv        5 of 6 items passed, 121 s
           error registers: 23 of 5829 registers' next states are undecided: spare_g01_sdfh_2, spare_g02_sdfh_2, spare_g03_sdfh_2, spare_g07_sdfh_2, spare_g08_sdfh_2 and 18 more
   PASS  slack        36 of 36 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  gatesim      22 of 22 items passed, 928 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL phlox_sed_compact (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, levels, faults, record

Its figures: setup slack +23.4 ps at SS, hold +27.4 ps at SS and +7.1 ps at
FF, static drop 1.40% on VDD and 1.10% on VSS (the estimate at the tree
stage read 1.38% and 1.18%), power 53.8 mW on the workload, 45,510 placed
cells and 6,371.6 um2, 72.8% of the core with the macros, no router or DRC
marker, 2,112 cycles per pair and 18 cycles of latency, die 185.0 x
123.3 um. ``make compact-checks`` passed every own check: the clock report
at SS and FF, the port hold margins, the scan shift through all eight
chains, the four-state reset simulation, the Vt mix, the floorplan and
scan targets, the spare cells and the pin order.

The undecided registers are spare flops, mostly the second of each group.
On the gated clock they hold their own state when their gate is off, and
they have no counterpart in the synthesized netlist, so the check cannot
show their next state. With ``scan_en`` at 0 their QN reaches only scan
inputs, which ``check_spares.tcl`` checks, so no output depends on them.
The row in ``signoff/pending`` names this as a fault of the command, with
that check standing in. A second run with the row in place, and the
figures compared with ``runs/signoff.csv``, ended:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN phlox_sed_compact (not signed off): 29 passed; open: equiv; not applicable: frozen, antenna, levels, faults

What was not checked
--------------------

- The ECO stage's second script was run by hand in this build, as above.
  A build of the commit from an empty folder, which would run it through
  make and be compared with this one by ``tests/compare_builds.sh``, was not
  made in this run.
- ``signoff run signoff/phlox_sed_compact.toml --release`` was not run,
  since a row stands in ``signoff/pending``.
- The equivalence check passed on the spare flops when they were on the
  root clock net (run r25's tree stage). A build with the channel grid and
  the spare flops on the root net, which would show whether the second
  tree then keeps its drop under 3%, was not made.
