Phlox-SED runs
==============

One row per flow run that decided something. Timing is at SS with the
functional SDC, and hold is the worst corner's once the tree is built.
Hold before the clock tree is with ideal clocks. Each run has its record
beside this table. ``signoff.csv`` holds the main figures of each
release, as ``signoff run --record`` wrote them (every release from run
r33), and later sign-off runs are compared with it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - trial netlist
     - floorplan
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - n/a
   * - r02
     - first complete RTL
     - placement
     - +16.0
     - 0
     - not kept
     - not run
     - not run
     - 38,196 (synthesis)
     - 4,860 (synthesis)
   * - r03
     - exact-cost stall
     - placement
     - -56.6
     - -578.8
     - +13.9
     - not run
     - not run
     - 37,783 (synthesis)
     - 4,912 (synthesis)
   * - r04
     - 437c11c
     - placement
     - +1.2
     - 0
     - +13.8
     - 0
     - not run
     - 37,096 placed
     - 5,448
   * - r05
     - dbfcb62
     - placement
     - +68.2
     - 0
     - +13.9
     - not run
     - not run
     - 41,260 placed
     - 6,016
   * - r06
     - 8da0334
     - placement
     - +76.8
     - 0
     - +14.0
     - not run
     - not run
     - 41,400 placed
     - not kept
   * - r07
     - dbfcb62
     - clock tree
     - +10.9
     - 0
     - +24.2 SS, +9.1 FF
     - not run
     - not run
     - 43,366
     - 6,191
   * - r08
     - dbfcb62
     - global route (detailed route stopped)
     - +2.0
     - 0
     - +23.6 SS, +7.6 FF
     - 0
     - 1,505 after pass 6
     - 43,550
     - not kept
   * - r09
     - 8da0334
     - GDS
     - +59.8
     - 0
     - +11.6 SS, +1.0 FF
     - 0
     - 0 router, 31 deck
     - 43,584
     - 6,213
   * - r10
     - 9e79b06
     - GDS, whole sign-off from a clean checkout
     - +50.0
     - 0
     - +3.0
     - 0
     - 0 router, 0 deck
     - 43,840
     - 6,216
   * - r11
     - 9e79b06
     - GDS, whole sign-off from a clean checkout
     - +50.3
     - 0
     - +2.6
     - 0
     - 0 router, 0 deck
     - 43,843
     - 6,217
   * - r12
     - 9e79b06
     - GDS, SIGNOFF PASS from a clean checkout
     - +50.3
     - 0
     - +2.6
     - 0
     - 0 router, 0 deck
     - 43,843
     - 6,217
   * - r13
     - 9e79b06
     - GDS with the ECO stage, SIGNOFF PASS from a clean checkout
     - +49.7
     - 0
     - +6.5
     - 0
     - 0 router, 0 deck
     - 43,922
     - 6,223
   * - r14
     - 9e79b06
     - GDS with the designed pin order and the port hold margin, SIGNOFF
       PASS in the working tree
     - +41.3
     - 0
     - +9.8
     - 0
     - 0 router, 0 deck
     - 44,768
     - 6,283
   * - r15
     - 9e79b06
     - GDS from a clean checkout, SIGNOFF FAIL on the rebuilt views only
     - +37.9
     - 0
     - +9.7
     - 0
     - 0 router, 0 deck
     - 44,768
     - 6,283
   * - r16
     - 9e79b06
     - release run on r15's build with its views committed, SIGNOFF PASS
       and release
     - +37.9
     - 0
     - +9.7
     - 0
     - 0 router, 0 deck
     - 44,768
     - 6,283
   * - r17
     - 9e79b06
     - two builds side by side; mirroring and route stage made to repeat,
       bounded timing models; equal at every stage, SIGNOFF PASS with
       --record
     - +36.2
     - 0
     - +8.7
     - 0
     - 0 router, 0 deck
     - 44,753
     - 6,281
   * - r18
     - 9e79b06
     - release 1.0.1: two builds of commit e892f3f from empty folders, both
       SIGNOFF PASS, equal; release run and two more DRC draws
     - +36.2
     - 0
     - +8.7
     - 0
     - 0 router, 0 deck
     - 44,753
     - 6,281
   * - r19
     - 9e79b06 with the release 1.1 patch
     - release 1.1: functional ECO on r18's database (40 cells added, 8
       removed, 262 nets rerouted), SIGNOFF PASS of its own configuration
       with --record
     - +41.7
     - 0
     - +7.4
     - 0
     - 0 router, 0 deck
     - 44,785
     - 6,284
   * - r20
     - 9e79b06 with the release 1.1 patch
     - release 1.1: both releases from a clean checkout, SIGNOFF PASS for
       each, equal to r19's build; release run of release 1.1
     - +41.7
     - 0
     - +7.4
     - 0
     - 0 router, 0 deck
     - 44,785
     - 6,284
   * - r21
     - 9e79b06 with the release 1.1 patch
     - release 1.2: the 1.125 GHz grade at 888 ps with the release flow and
       settings, to GDS; sign-off on a copy stopped at its IR failure (VDD
       3.14%), scan pins moved
     - +25.8
     - 0
     - +9.9
     - 0
     - 0 router, not run
     - not kept
     - not kept
   * - r22
     - 9e79b06 with the release 1.1 patch
     - release 1.2: scan pins at release 1.0.1's positions, tree buffers
       moved toward the rail vias; SIGNOFF PASS of the grade's
       configuration with --record, every own check passing
     - +26.4
     - 0
     - +9.5
     - 0
     - 0 router, 0 deck
     - 45,012
     - 6,300
   * - r23
     - 9e79b06 with the release 1.1 patch
     - release 1.2: the three releases from a clean checkout, SIGNOFF PASS
       for each, equal to the working build; release run of release 1.2
     - +26.4
     - 0
     - +9.5
     - 0
     - 0 router, 0 deck
     - 45,012
     - 6,300
   * - r24
     - 9e79b06 with the release 1.1 patch
     - release 1.3: floorplan trials of the compact derivative, A
       (``north_row``), B (``south_east``) and C (B with an 8.64 um strap
       pitch); tree and global route at placement
     - A -2.4, B +9.0
     - A -6.4, B 0
     - A +10.0, B +9.9
     - 0 (A, B, C)
     - not run
     - A 41,632 placed (taps and endcaps 3,928 more), B 41,652
     - A 6,032.4, B 6,032.7
   * - r25
     - 9e79b06 with the release 1.1 patch
     - release 1.3: first full build, spare flops on the root net;
       detailed route, stopped in the ECO stage on the drop estimate
     - +1.2 (global route)
     - 0
     - +8.0 (FF, global route)
     - 0
     - 0 (route stage)
     - not recorded
     - not recorded
   * - r26
     - 9e79b06 with the release 1.1 patch
     - release 1.3: GDS and sign-off (SIGNOFF FAIL on equivalence alone, a
       row in ``signoff/pending``)
     - +23.4
     - 0
     - +7.1
     - 0
     - 0
     - 45,510 placed
     - 6,371.6
   * - r27
     - 9e79b06 with the release 1.1 patch
     - release 1.3: spare flops on the root net, GDS and sign-off
       (equivalence passes; SIGNOFF FAIL on the spare flops' clock slew
       at TT); SLVT swaps after the ECO
     - +37.1
     - 0
     - +7.7
     - 0
     - 0
     - 46,504 placed
     - 6,462.7
   * - r28
     - 9e79b06 with the release 1.1 patch
     - release 1.3: a clock buffer per spare group; GDS and SIGNOFF PASS
       on the working build
     - +41.4
     - 0
     - +9.4
     - 0
     - 0
     - 46,537 placed
     - 6,466.0
   * - r29
     - 9e79b06 with the release 1.1 patch
     - clean checkout of 10214a1, ``make signoff`` of the four releases;
       three routes of releases 1.0.1 and 1.2 killed for lack of memory,
       stopped; the derivative's chain equal to r28 at every stage
     - +41.4
     - 0
     - +9.4
     - 0
     - 0
     - 46,537 placed
     - 6,466.0
   * - r30
     - 9e79b06 and the release 1.1 patch (commit cf402e6)
     - release run: ``make signoff`` of the four releases from a clean
       checkout, every step passing, each final database equal to its
       earlier run's; ``--release`` PASS for release 1.3
     - +41.4
     - 0
     - +9.4
     - 0
     - 0
     - 46,537 placed
     - 6,466.0
   * - r31
     - 643b326 (sweep pairing mend)
     - the clock tree of release 1.0.1, the grade and the derivative, on
       the working build
     - +8.6
     - 0
     - +9.8
     - not run
     - not run
     - 43,196 synthesized
     - not read
   * - r32
     - 643b326 (sweep pairing mend)
     - layouts of the mend on the working build: the grade signed off; the
       derivative's sign-off passed but its own clock check failed (skew
       90.3 ps); release 1.0.1's first route set aside for moved scan pins,
       its second, with the pins held, signed off (+42.2 ps); release 1.1's
       ECO on it 280 nets rerouted against the goal of 263
     - +47.7
     - 0
     - +9.3
     - 0
     - 0
     - 44,934 placed
     - 6,310.3
   * - r33
     - 46ef2e3 (discard mend)
     - layouts of both framing mends on the working build: the grade and
       the derivative signed off with every own check passing; release
       1.0.1's first layout missed the VSS drop (3.27%); its second stopped
       in the ECO stage at a pin without access point, and with that net
       routed again in the ECO it signed off (+40.8 ps); release 1.1's ECO
       on it signed off with 226 nets rerouted (goal 263)
     - +31.6
     - 0
     - +9.4
     - 0
     - 0
     - 46,774 placed
     - 6,504.2
   * - r34
     - 46ef2e3 (both framing mends), at commit 093dcdc
     - release run: ``make signoff`` from a clean checkout, the four
       releases SIGNOFF PASS with the lock compared, 23 of 23 steps;
       databases equal to run r33's working build
     - +40.8
     - 0
     - +8.7
     - 0
     - 0
     - 44,828 placed
     - 6,306.4

Timing of r21 to r23 is at 888 ps with the grade's SDC. Run r30's figures
are release 1.3's. Run r31's timing is after the tree, for release 1.0.1.
Run r32's figures are release 1.2's, at 888 ps. Run r33's are release 1.3's, and run r34's release 1.0.1's. Run r24's timing
is after the tree, and its cells and cell area are from placement; C's
equal B's.

Run r13's router markers and the nets its ECO stage patched are analysed
on that run's databases in the record "Run 13: router DRC markers and the
nets the ECO rewrote".
