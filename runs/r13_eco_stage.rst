Run 13: post-route ECO stage, SIGNOFF PASS from a clean checkout
=================================================================

Stage reached: GDS and the whole sign-off. ``make signoff`` ran from a fresh
clone of commit 5c5efb6 with an empty build folder, eight threads and
``SIGNOFF_ARGS=--record``. The flow is that of run r12 with the new ECO
stage between routing and finishing. Verdict: SIGNOFF PASS, 28 checks
passed and six not applicable (the record check, because the run wrote the
record), and every own check passed (7 passed, 0 failed).

ECO stage
---------

Run r12 signed off with 2.6 ps of hold at FF and a worst slew of 316.6 ps
at FF against 320. The ECO stage (``flow/scripts/eco.tcl``) repairs both on
the extracted routed block. Its first attempt (run r10) sent every net
through the router again, because the routed database still holds the
global-route guides of every net and ``detailed_route`` routes every net
that has guides. The stage now works as follows.

- The routed block is extracted in a session of its own, because OpenRCX
  rewrites the wires it extracts, and only the SPEF is read.
- ``repair_design`` (20% slew margin) and ``repair_timing -hold`` (10 ps
  margin at SS and FF) run inside an incremental global route. Only the
  new cells move in legalization.
- The nets routed again are those whose wires the resizer removed, the nets
  with M1 to M3 wires within 0.1 um of a new cell, and the non-default-rule
  clock nets, whose pin stubs the router would otherwise widen into the
  rails. Every other net loses its guides and keeps its wires.
- The stage fails on router violations, on an unrouted net, or when the
  router's count and its DRC report disagree.

.. code-block:: text

   routed, extracted, ss setup 50.3 ps (TNS 0.0), hold 12.3 ps (TNS 0.0), ff setup 237.8 ps (TNS 0.0), hold 5.7 ps (TNS 0.0)
   repair: 79 cells added, 0 resized
   rerouting 636 nets: 157 changed, 475 near a changed cell, 4 with a non-default rule
   detailed route: 0 DRC violations left by the router
   after ECO, extracted, ss setup 49.7 ps (TNS 0.0), hold 12.4 ps (TNS 0.0), ff setup 232.5 ps (TNS 0.0), hold 9.5 ps (TNS 0.0)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - r12
     - r13
   * - Setup WNS at SS, func
     - +50.3 ps
     - +49.7 ps
   * - Hold WNS at SS / TT / FF
     - +11.1 / +6.9 / +2.6 ps
     - +11.3 / +10.2 / +6.5 ps
   * - Worst slew at FF
     - 316.6 ps
     - 243.3 ps
   * - Static drop, VDD / VSS
     - 1.99% / 2.05%
     - 1.99% / 2.05%
   * - Insertion delay and skew, SS (``make clock-report``)
     - 257.5 / 60.7 ps
     - 257.6 / 60.6 ps
   * - Insertion delay and skew, FF (``make clock-report``)
     - 168.5 / 48.4 ps
     - 168.6 / 48.4 ps
   * - Placed cells, cell area
     - 43,843, 6,217 um2
     - 43,922, 6,223 um2
   * - SLVT share
     - 21.0%
     - 21.0%
   * - Wire length, vias
     - 230,443 um, 466,858
     - 230,471 um, 467,530
   * - Power on the workload run (TT)
     - 53.68 mW
     - 53.69 mW

The worst setup path is the one of run r11, in ``u_power_obs0``. The worst
hold paths are still the spectrum data inputs at FF. ``runs/signoff.csv``
now holds this run's figures.

Time and open points
--------------------

``make signoff`` took 74 minutes, with other runs on the machine. The ECO stage took 16 minutes
at eight threads, most of it in two router passes that sweep the whole die
although few nets are routed. Two points were seen on the r09 RTL's
database and not followed up:

- The router rewrote two nets outside the reroute set (a clock-gate output
  and one data net), with extra shapes and the same connections.
- OpenROAD's own DRC check, run on the loaded databases, reported 538
  markers before the ECO and 529 after, 11 of them new (same-net
  end-of-line, width and spacing markers on M2 and M3). The sign-off deck
  found none beyond the stock rules in this run.

The same stage was run first on r12's routed database at four threads
(the routed database copied, not a clean build), and its sign-off also
passed with the figures above.
