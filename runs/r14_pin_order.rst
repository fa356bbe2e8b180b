Run 14: designed pin order and port hold margin
===============================================

Stage reached: GDS and the whole sign-off, in the working tree, from the
flow inputs of commit d6c63a1 (synthesis reused from run r13, every later
stage run again, eight threads). Verdict: SIGNOFF PASS, 29 checks passed
and five not applicable, and every own check passed (7 passed, 0 failed).
The views were not yet compared in this run.

Pin order
---------

Up to run r13, ``place_pins`` placed the side pins from the cell positions.
The spectrum bits of both ports were interleaved at a 0.192 um pitch, and
the order along each edge followed the placer. ``pins.tcl`` now places
every pin by query in the order that the specification derives (Floorplan,
Pin order): the ref and obs groups on the west edge, controls first and
then the data bits in order, at a 0.288 um pitch on M4, centred on the band
under the macro row; the report group on the east edge, ending 2.16 um
below the peak-list macro; ``rst_n``, ``core_clk`` and ``scan_en`` in the
middle of the south edge. Scan stitching moves each scan pair under its
chain's first and last flop.

We judged the order at placement (``make record`` on ``3_5_scan.odb``,
ideal clocks, placement parasitics) against run r13's database:

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - r13
     - r14
   * - Setup WNS / hold WNS
     - +70.4 / +14.0 ps
     - +63.3 / +8.5 ps
   * - Signal wire length (half perimeter)
     - 181,205 um
     - 182,430 um
   * - Global route wire length, overflow
     - 289,983 um, 0
     - 291,991 um, 0
   * - M2 / M3 usage at global route
     - 28.41% / 19.90%
     - 28.56% / 19.82%
   * - ``obs_tdata`` nets, wire / setup / hold
     - 3,626 um / +376.1 / +42.2 ps
     - 566 um / +420.4 / +18.1 ps
   * - ``ref_tdata`` nets
     - 488 um / +415.0 / +14.0 ps
     - 344 um / +435.0 / +14.0 ps
   * - ``rpt_tdata`` nets
     - 712 um / +246.2 / +101.5 ps
     - 259 um / +251.0 / +95.0 ps
   * - ``rpt_tready``
     - 32 um / +79.2 / +78.8 ps
     - 25 um / +63.3 / +73.3 ps

The spectrum and report nets are much shorter, because the port buffers
now sit at the pins instead of being pulled toward the lanes, and the total
wire length and congestion are within 1%. The worst setup path at
placement is now ``rpt_tready`` into the report output register, 16 ps
less than before with ideal clocks, with no overflow and timing met, so we
went on to routing.

Fixed outline
-------------

The floorplan now takes the die (0 0 206.55 138.24) and core (2.16 2.16
204.39 136.08) of the RTL freeze as settings and reports the utilization
that they give, 54.04%. ``check_floorplan.tcl`` holds those numbers. It was
seen to fail on a copy of the floorplan whose die was widened to 208.71 um
(``FAIL frozen outline``) and on a changed ``DIE_AREA`` setting (``FAIL
outline settings``).

Port hold margin
----------------

Hold repair in the tree, route and ECO stages now aims at 40 ps on port
paths (specification, Port hold margin). It added 694 more hold buffers at
the tree stage (2,332 against 1,638) and 22 more in the ECO stage (99
against 77). Some of them sit on a port net ahead of every load, so they
cost setup as well. ``rpt_tready`` now passes two hold buffers before its
input buffer, and its path into the obs port's stall register has +47.3 ps
of setup at SS, against +138.9 ps in run r13. It is the port path with the
least setup slack. The block's worst path (+41.3 ps) runs from the peak
detector's sweep-end register into the enable of the sorter's list clock
gate.

.. code-block:: text

   [INFO RSZ-0032] Inserted 2332 hold buffers.
   after ECO, extracted, ss setup 41.3 ps (TNS 0.0), hold 28.1 ps (TNS 0.0), ff setup 212.7 ps (TNS 0.0), hold 9.8 ps (TNS 0.0)

Worst functional port-path hold slack in the sign-off timing, in ps, against
the specification's 38 ps at SS and 32 ps at FF:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - ``obs_tdata``, ``ref_tdata``
     - +106.7
     - +46.4
   * - ``obs``/``ref`` ``tvalid``, ``tlast``, ``tuser``
     - +117.9
     - +52.5
   * - ``rpt_tready``
     - +148.2
     - +58.0
   * - ``rst_n``
     - +105.9
     - +52.7
   * - ``scan_in``
     - +101.4
     - +47.5
   * - ``obs_tready``, ``ref_tready``
     - +146.1
     - +75.2
   * - ``rpt_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - +105.7
     - +52.4
   * - ``scan_out``
     - +87.4
     - +40.6

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - r13
     - r14
   * - Setup WNS at SS, func
     - +49.7 ps
     - +41.3 ps
   * - Hold WNS at SS / TT / FF
     - +11.3 / +10.2 / +6.5 ps
     - +28.1 / +16.9 / +9.8 ps
   * - Port-path hold at SS / FF
     - +11.3 / +6.5 ps
     - +87.4 / +40.6 ps
   * - Insertion delay and skew, SS (own report)
     - 257.6 / 60.6 ps
     - 246.3 / 63.4 ps
   * - Insertion delay and skew, FF (own report)
     - 168.6 / 48.4 ps
     - 164.5 / 51.8 ps
   * - Mean clock arrival, SS / TT / FF
     - 220.6 / 166.9 / 138.1 ps
     - 205.7 / 156.2 / 129.6 ps
   * - Worst slew at FF
     - 243.3 ps
     - 249.0 ps
   * - Static drop, worst rail
     - 2.05% (VSS)
     - 2.70% (VSS)
   * - Placed cells, cell area
     - 43,922, 6,223 um2
     - 44,768, 6,283 um2
   * - SLVT share
     - 21.0%
     - 20.6%
   * - Wire length, vias
     - 230,471 um, 467,530
     - 233,017 um, 472,135
   * - Power on the workload run (TT)
     - 53.69 mW
     - 53.90 mW

The worst hold paths inside the block are no longer the port paths but
scan-in pins of internal flops at FF. The static drop rose on VSS from
2.05% to 2.70%, against the 3% limit. Its worst point is a clock leaf
buffer in the channel between the ``u_avg_obs`` macros (35.3, 114.5 um),
where r13's worst point also was (14.3 mV there, 18.9 mV now); the grid is
unchanged, so the rise comes from the placement of the tree's leaves in
that channel. We did not change the grid for it.

.. image:: r14_units.png

Time
----

Placement 101 s, scan and detailed placement 91 s, tree 99 s, routing
29 minutes, ECO 16 minutes, finish 99 s; the sign-off 15 minutes.
