Run 17: where two builds of one commit part, and the stages made to repeat
=========================================================================

Stage reached: GDS and views, twice, side by side. Two fresh clones
(``rep_a`` and ``rep_b``) built the block at eight threads each, with
``make views`` from empty build folders at commit acc3b6c, and then again
from the route stage on at commits b0eaa4e and 5caf2cf as the route and ECO
stages changed. Each step below compares the two builds' saved databases
byte for byte, a DEF written from them, the reports and the logs with run
times taken out. ``tests/compare_builds.sh`` does this for a whole build.

Where release 1.0's builds parted
---------------------------------

Run r15's build and run r14's build of the same inputs have equal database
files up to ``4_1_cts.odb``, and their clock-tree logs differ in the
mirroring pass alone:

.. code-block:: text

   r15: [INFO DPL-0020] Mirrored 14027 instances
   r14: [INFO DPL-0020] Mirrored 14025 instances

``optimize_mirroring`` sorts the nets by half-perimeter length, with ties
left in the order of a map keyed by the nets' addresses in memory, and
flips cells greedily in that order, so the result depends on where the
nets lie in memory. Counting cell orientations in r15's databases showed
that its flips did not reach the layout at all: the route stage's
``detailed_placement`` put every cell back in its row's orientation.

.. code-block:: text

   3_4_detail        R0 15562  MX 15580  MY 7084  R180 7099   (after the placement stage's mirroring)
   3_5_scan          R0 21937  MX 21957  MY  725  R180  722
   4_2_cts_repaired  R0 16312  MX 16492  MY 7811  R180 7663   (after the clock-tree stage's mirroring)
   5_1_grt           R0 23478  MX 23525  MY  725  R180  722
   6_final           R0 211179 MX 210919 MY  725  R180  722   (fill cells included)

The 1,447 cells in MY and R180 throughout are fixed cells. The mirroring
changed the route stage's first global route and the repair that follows
it, and nothing else.

Fix: ``mirror_cells`` (``flow/scripts/common.tcl``) takes the tool's
candidates (movable cells with a pin on the edge of a net's box, nets of at
most 100 pins) but visits the nets longest first, with equal lengths in the
database's order, and flips a cell only where its nets get strictly
shorter. It runs once, in the route stage after the last legalisation that
moves every cell, so that its flips stay. The placement and clock-tree
stages no longer mirror. Scan stitching now removes its dead constant nets
in the order found instead of sorting their handles, which are addresses.

The route stage's incremental global route
------------------------------------------

With the mirroring fixed (commit acc3b6c), the two builds were equal up to
``4_2_cts_repaired.odb``. ``5_1_grt.odb`` and ``5_2_route.odb`` differed,
while the DEF written from each, the guide file, the route logs (run times
out) and the figures were equal. The stage was run again twice from one
clock-tree database in scratch sessions, with the database written after
each step:

.. code-block:: text

   after pin_access (run alone, twice)     equal
   after global_route                      equal
   after estimate_parasitics               equal
   after repair_design, repair_timing,
     repair_hold                           equal
   after detailed_placement                equal
   after mirror_cells                      equal
   after global_route -end_incremental     differ

The incremental global route that closed the repair stored its guides in
an order that changed from run to run. The route stage now routes the
block globally from scratch after the repair, legalisation and mirroring
(commit b0eaa4e). In both builds the second global route had no overflow
(11.58% of the resources used, against 11.57% in the first), and
``5_1_grt.odb`` and ``5_2_route.odb`` came out equal byte for byte.

The ECO stage
-------------

The same change in the ECO stage failed. Routed globally from scratch, the
guides of the nets to reroute ignore the wires of the routed block, and
the router still had 158 to 322 violations after 17 iterations when it
crashed with a segmentation fault, in both builds alike. The ECO stage
keeps its incremental global route (commit 5caf2cf). From the new routed
database, three scratch runs of the ECO stage's extraction, repair (91
cells added) and incremental global route, two of them with address
randomisation off (``setarch -R``) and one without, wrote equal database
files. The ECO's earlier differences came from its differing input. A
scratch run also showed that the ECO's repair gives the same cells and
placement with and without the incremental mode (equal DEF), because its
parasitics are the extracted ones.

Result: the two builds are equal
--------------------------------

With both fixes (commit 5caf2cf), ``tests/compare_builds.sh`` on the two
build folders:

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
   equal    views/phlox_sed_SS_late.lib  8cf1883be8bcdd3d34bd08f039aa30dd
   equal    views/port_timing.txt  d47438b8d684c0ca34057ecd5d09dfc3
   114 equal, 0 differ or missing

(excerpt; all 15 database files, the netlists, the guides, every file of
``build/views`` and ``build/flow/views``, the flow's reports and the stage
logs with run times out are in the 114). The GDS and SPEF carry their
writing dates, so the script zeroes the GDS's BGNLIB and BGNSTR dates and
drops the SPEF's ``*DATE`` line before comparing. The first run of the
script, on the synthesis log, failed on Yosys's run-time lines
(``time: 2.48s``, ``Took 59 seconds``), which the filter now also takes
out; nothing else differed.

The script was seen to fail on a bad input: set against run r15's build
and a copy of run r14's build whose placement stages had been rebuilt with
commit acc3b6c's scripts, it reported 46 equal and 56 differing or missing
items, from ``3_4_detail.odb`` on, and exited 1.

``make signoff SIGNOFF_ARGS=--record`` on build ``rep_a``, with its own
views copied into the checkout, ended in SIGNOFF PASS (29 passed, rebuilt
15 of 15, record written) and all eight own checks passed. Those views and
``runs/signoff.csv`` are committed in e892f3f, the commit of run r18.

What the changes cost or gave
-----------------------------

Against release 1.0's layout (run r15), with the mirroring now in the
layout and the route stage's second global route from scratch:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r15
     - r17
   * - Setup WNS at SS, func
     - +37.9 ps
     - +36.2 ps (``rpt_tready`` into ``u_obs_in/stall_q``)
   * - Hold WNS at SS / TT / FF
     - +28.0 / +16.9 / +9.7 ps
     - +24.4 / +14.8 / +8.7 ps
   * - Port-path hold at SS / FF
     - +86.9 / +40.6 ps
     - +88.0 / +40.4 ps
   * - Insertion delay and skew, SS / FF (own report)
     - 245.9 / 62.9, 164.3 / 51.6 ps
     - 240.1 / 59.0, 160.5 / 48.8 ps
   * - Static drop, VDD / VSS
     - 2.42% / 2.70%
     - 2.35% / 2.72%
   * - Wire length, vias
     - 233,047 um, 472,532
     - 230,408 um, 466,207
   * - Placed cells, cell area, power
     - 44,768, 6,283 um2, 53.90 mW
     - 44,753, 6,281 um2, 53.87 mW
   * - ECO stage: hold cells added, nets rerouted
     - 101, 760
     - 91, 641

The mirroring pass flipped 12,096 of 43,416 candidate cells and shortened
the half-perimeter length of nets up to 100 pins by 1.6% (199,252 to
196,042 um). The routed wire length fell by 1.1% and the vias by 1.3%.
Setup at SS lost 1.7 ps and hold at FF 1.0 ps, within what two routings of
one netlist differ by here.

The models, the old way
-----------------------

On build ``rep_b``, the raw output of ``write_timing_model`` at each corner
was put in place of both models (the early copy with its library renamed,
so that OpenSTA reads it as a second library), read back and judged by the
same ``port_timing.py``:

.. code-block:: text

   obs_tdata               SS      setup                  74.4     93.6    -19.2
   obs_tready              SS      clk-to-out early      538.4    312.5   -225.9
   ref_tready              SS      clk-to-out late       585.5    614.2    -28.7
   ref_tready              SS      clk-to-out early      585.5    341.6   -243.8
   ref_tready              FF      clk-to-out early      348.9    207.8   -141.1
   # 2640 figures judged, 2640 optimistic
   port_timing.py: 2640 model figures are optimistic against the block

(exit 1). With the bounded models, the same check gave ``2640 figures
judged, 0 optimistic`` on both builds. A scratch session on run r14's
models also showed why the SoC's clock must be propagated: with an ideal
clock, OpenSTA subtracted the model's clock-tree arc (155 ps at SS) from
the setup constraint and about 194 ps from the clock-to-output.

Not checked
-----------

- Thread counts other than eight.
- That the ECO stage's incremental global route repeats by construction:
  it gave equal files in three scratch runs and in both builds.
- The first builds of this run (commit acc3b6c) ran from empty folders;
  the final comparison is of builds whose stages up to the clock tree date
  from acc3b6c and whose later stages were run again at 5caf2cf. Those
  stages' inputs did not change between the two commits. Run r18 builds
  the release commit from empty folders.
