Phlox-SED design review
=======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: ordinary operation, limits, errors, mode
changes and the budgets. Each finding below was checked against the plan,
and the plan was changed as the table states. A second reading of the plan
added the cases S1 to S3. Release 1.0's hand-off added H1 and H2: a build
of the release from a fresh clone, and its timing models set against the
block. The ECO plan of release 1.1 was reviewed the same way, from the
interface change and the plan alone, which added E1 to E10. Its reset
cases added E11. The plan and limits of the 1.125 GHz grade were reviewed by
reading them against the budgets, which gave G1 to G4. The grade's
specification section and closure plan were then read against the
requirements, the budgets and the first run at 888 ps (run r21) by a reader
who had no part in them, which gave G5 to G21. The plan and limits of the
compact derivative were reviewed by reading them against the budgets, which
gave C1 to C5, and its specification section and floorplan plan were then
read against the requirements and the budgets by a reader who had no part
in them, which gave the rows from C6 on. The test column names the testbench run (the
``+test=`` argument) or the flow run that covers each case. Their results
are in the runs table and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - After a sweep a one-beat dump packet is followed by an idle input.
       The idle input sets the stall, the report stage freezes and the dump
       trailer never comes. Long idle input after beat 2047 likewise holds
       the last beat and delays the first report by about 100 cycles.
     - serious
     - A missing beat is a gap only while a sweep or packet is open. The
       drain, association, report stage and dump are stopped only by the
       report port.
     - ``dump`` (dump followed by idle input), ``latency`` (sweeps followed
       by a long idle input)
   * - R2
     - A stall-gated output register holds a word that the port has already
       taken, sends it again and never empties, so the stall never clears.
       A stall copy, a port register or a valid flop behind a stall-gated
       clock fails the same way.
     - serious
     - Stall copies, port registers, capture registers and stage valid flops
       are enabled by their own handshake or change. Only data banks use
       valid and not stall.
     - ``stalls`` (one-cycle ``rpt_tready`` pulses and input gaps at every
       phase), ``workload``
   * - R3
     - A reset at beat 1000 with a full sorter leaves the sorter and the bin
       counter unchanged, because their gates are enabled by a valid that
       stays low through reset. A beat is also taken on the edge at which
       the unit resets.
     - serious
     - Every control bank has the unit's reset copy in its gate enable. The
       port-level reset register clears the ``tready`` outputs and
       ``rpt_tvalid`` one cycle before the units reset. The minimum reset
       length is derived as three cycles and stated as four.
     - ``resets`` (mid-sweep, mid-drain, mid-dump, at four cycles, with a
       transfer in the first cycle after); gate-level runs from random and
       all-ones starts are part of sign-off
   * - R4
     - One port gives ``tlast`` on beat 2043 and the other on 2047. A shared
       counter realigns on the first and pairs every later sweep eight bins
       apart.
     - serious
     - Each port realigns on its own ``tlast``. An early port is held until
       the other delivers ``tlast``, beats after 2047 are dropped up to
       ``tlast``, and a sweep starts only when both ports are at a packet
       boundary.
     - ``errors`` (early and late ``tlast`` on each port, then a clean
       sweep), ``resets``, ``framing`` (an early ``tlast`` on one port and a
       late one on the other, and packets of one and of three beats among
       the dropped beats)
   * - R5
     - A first sweep after reset ends at beat 1000, so sweep 2 averages
       power-up contents. A partial mask write leaves most of the mask at
       power-up values.
     - serious
     - Direct mode lasts until a sweep without error has written every word
       of both spectra. The mask is cleared to -32768 after reset.
     - ``direct`` (early first sweep, then ``k = 7``), ``config`` (partial
       mask load)
   * - R6
     - Table lookup, a 9 by 5 bit multiply and a 16-bit add in one log stage
       take about 800 ps at SS, leaving no slack.
     - serious
     - Three log stages: normalize, lookup with base and slope registered,
       interpolate. Latency becomes 17 cycles in the plan. As built it is
       18, because the sorter starts its drain one cycle after its last
       insert.
     - Placed timing at SS with the worst path of each stage reported (run
       record in runs/)
   * - R7
     - A drain that walks all ``D`` slots reports the summary of a sweep
       with no peaks 47 cycles after its last beat.
     - moderate
     - The drain stops after the last kept entry and the summary follows at
       once.
     - ``latency`` (sweep with no candidate)
   * - R8
     - Latency and hold were counted one cycle short, and a dump accepted as
       the input reopens can meet the last peak-list write.
     - moderate
     - The latency is counted with the flush cycle (18 as built) and
       ``16 + D`` idle cycles are stated. A packet
       after a sweep waits until the sweep summary has passed the report
       stage.
     - ``workload`` (``cycles_per_pair``, ``latency_cycles``), ``dump``
       (dump right after a full sorter's drain)
   * - R9
     - A mask write inside a sweep would change the mask at a point the
       model cannot predict.
     - moderate
     - A packet that starts inside a sweep is consumed to its ``tlast``,
       discarded and flagged.
     - ``errors`` (register and mask writes inside a sweep)
   * - R10
     - A dump of an empty peak list sends nothing and the host waits for
       ever.
     - moderate
     - Every dump ends with a trailer word that carries the entry count.
     - ``dump`` (after reset and after sweeps without peaks)
   * - R11
     - The size estimate put the sorter at twice its size and left out the
       hold buffers.
     - moderate
     - Estimate corrected. The sorter depth is set after the first
       synthesis, within 16 to 48, to come nearest 50,000 placed cells.
       The block placed about 44,000 at the top depth of 48, which is now
       the planned size.
     - First synthesis count by unit and the placed count (run record in
       runs/)
   * - R12
     - Power straps on M3 to M7 would take signal tracks.
     - minor
     - M9 straps reach the rails and the macro pins by one-cut via stacks,
       with M8 straps over the macros only.
     - Power grid check, static IR per rail and the DRC deck at sign-off
       (runs r16 and r18)
   * - S1
     - A dump is stopped only by the report port. A stall that arrives while
       two peak-list reads are in flight makes the capture register load
       entry B over entry A before the port register has taken A, so A is
       lost and the trailer count no longer matches.
     - serious
     - The peak-list read path has two capture entries, used in order, and
       issues a read only while its data would still find room if nothing
       left in the next cycle.
     - ``dump`` (``rpt_tready`` falling while reads are in flight, every
       entry exactly once)
   * - S2
     - A reset while the observation port waits for a late reference beat
       leaves the FFT engine one sweep ahead on one port. Realigning on
       ``tlast`` then pairs sweeps one apart for good, with only the first
       summary flagged. A port that misses a whole ``tlast`` does the same.
     - serious
     - The FFT engine restarts both streams at beat 0 with ``rst_n`` (an
       integration requirement). A port that drops 2048 beats past its own
       beat 2047 while seeking ``tlast`` makes the other port discard one
       sweep.
     - ``errors`` (long drop), ``resets`` (both streams restarted after
       each reset), ``framing`` (packets of one and of three beats inside
       the discarded sweep)
   * - S3
     - Nothing holds the next packet or sweep while a dump runs. A second
       dump packet is accepted during the first, and a sweep that ends early
       after a dump packet sends reports into the middle of the dump.
     - serious
     - After a dump packet no spectrum beat is joined and no packet is taken
       until the dump trailer has passed the report stage.
     - ``dump`` (two dump packets back to back; a dump followed by a sweep
       that ends at beat 20)
   * - H1
     - Two builds of one commit from empty build folders part in the
       clock-tree stage and give different layouts and views, so a fresh
       ``make signoff`` fails the rebuilt check and the released database
       cannot be rebuilt for an ECO. The stage's mirroring pass
       (``optimize_mirroring``) visits nets in the order of their addresses
       in memory; its flips were then undone by the route stage's
       legalisation, so only the difference reached the layout.
     - serious
     - An own mirroring pass with a fixed order runs once, after the route
       stage's legalisation, where its flips stay. Scan stitching removes
       its dead nets in the order found, not sorted by handle.
       ``tests/compare_builds.sh`` compares two builds stage by stage.
     - Runs r17 (two builds side by side from empty folders) and r18 (the
       release build from a fresh clone, set against them)
   * - H2
     - The timing models leave out the block's derates, so they ask 9 to
       28 ps less setup and 9 to 17 ps less hold than the block, and carry
       only the late clock-to-output, which the SoC's timer also takes for
       hold. The block's early clock-to-output is up to 227 ps shorter on
       ``obs_tready`` and ``ref_tready``. Hold at their receivers passes on
       the models and fails on the block.
     - serious
     - A late and an early model at each corner, read as the max and the
       min library, each bounded by the block's own port figures with its
       derates. ``make views`` reads them back in OpenSTA and fails on any
       optimistic figure. TT gets its SDCs.
     - ``make views`` in runs r17 and r18; the raw models read the same way
       fail it (run r17)
   * - E1
     - A candidate count of exactly ``D`` (48) must leave ``PEAKS_DROPPED``
       clear, and ``D + 1`` must set it. A decode of ``>=`` or one that
       leaves out the flag would pass sweeps far from ``D``.
     - check
     - None needed. The flag is ``sweep_candidates > DEPTH``.
     - ``dropped`` (47, 48 and 49 candidates, word by word against the
       model)
   * - E2
     - Counts that set only upper count bits (64, 1024, 2048) must set the
       flag. The ECO script's check that the cone reads all twelve count
       bits is structural only.
     - risk
     - Tests at those counts.
     - ``dropped`` (63, 64, 128, 256, 512, 1024, 200 and 2048
       candidates)
   * - E3
     - On a sweep that ends early the flag must follow the count of the
       delivered bins, including a last bin that is a candidate only
       because its neighbour was not delivered, and an end at beat 0.
     - risk
     - Tests on each port.
     - ``dropped`` (early ends on either port with 47 to 600 candidates,
       and at beat 0 on the observation port, the reference port and both)
   * - E4
     - A reset between a sweep's last bin and its summary must abandon the
       summary, and the next summary must carry its own count and flag.
     - risk
     - None needed in the logic: the flag is decoded when the next summary
       is built. The plan states the case and the test list gains it.
     - ``dropped_reset`` (143 resets: every offset from 1 to 67 cycles
       after the last beat with ``rpt_tready`` high and low, and 66 to 74
       with only the summary held, each followed by a sweep of 48 or fewer
       candidates)
   * - E5
     - The path into the report word register at SS gains the decode. The
       new cells are placed with every other cell locked and could land
       far from their drivers, and the nets routed again near them could
       detour.
     - risk
     - The ECO plan gives the path and its slack. The path is timed as a
       single cycle, and no exception rests on the cycles between the count
       and the summary.
     - Run r19 (worst new path +569.8 ps at SS with flow extraction, block
       setup and hold signed off)
   * - E6
     - With the report port stalled, the next sweep's count could reload
       ``sweep_candidates`` before the previous summary is taken, so that
       count and flag are both wrong.
     - risk
     - None needed. The registered stall stops every stage together, and
       input is held after a sweep until the sorter has drained, so the
       count stays stable until its summary is loaded. The plan now names
       this interlock.
     - ``dropped`` (sweep N flagged with ``rpt_tready`` low for 400 cycles
       and sweep N + 1 ending at beat 0, and the reverse, stalled for 2,312
       cycles), ``workload`` (random ``rpt_tready`` with a full-word
       compare). With the port stalled the whole block stops, so the
       overlap cannot be forced from the ports, as the fix says.
   * - E7
     - Flag 7 is exact only while ``sweep_flags[7]`` is zero at every
       summary.
     - documentation
     - The plan states that the control's bit 7 is a constant zero and
       that the register is reset with the others.
     - The model compares every summary word in every run, so a set
       ``sweep_flags[7]`` would fail any run with 48 or fewer candidates.
   * - E8
     - No run compares release 1.1 with release 1.0.1 outside bit 7, and the
       ECO removes an inverter in the association stage although only the
       report stage's netlist changed.
     - documentation
     - The inverter is the one cell of the association stage on the old
       cone. The trace copies it into the new cone, since it follows the
       patched netlist back to registers, and the original then drives
       nothing. Every release 1.0.1 run passes on release 1.1 with only
       the flag added to the model.
     - Sign-off of run r19 (equivalence of the layout with the patched
       netlist, frozen table with the eight removed cells), the nine
       release 1.0.1 runs on the patched design
   * - E9
     - Moving the D pin of ``word_data[7]`` could cut a scan chain if the
       scan path ran through a mux on that pin.
     - risk
     - None needed. The register is an SDFH cell with its own SI and SE
       pins, and the ECO touches only D.
     - ``make eco-checks`` (scan shift through all eight chains of the ECO
       layout)
   * - E10
     - A derivative with another sorter depth needs the decode to follow
       ``D``.
     - documentation
     - ``DEPTH`` is a parameter of the report stage, set from the top's
       ``SORT_DEPTH``. The ECO database holds the decode for 48.
     - Not tested at a second depth, since the top fixes ``SORT_DEPTH``
   * - E11
     - After a reset that abandons a sweep, ``rpt_tdata`` shows an unsent
       word of that sweep (a peak report, or the summary) until the next
       word, although the interface said that it keeps the last word sent.
       A word valid with ``rpt_tready`` high on the reset's first edge was
       not said to be transferred. Both releases behave so, and
       ``rpt_tvalid`` is low throughout.
     - documentation
     - The interface now states both behaviours under Backpressure. The
       design is not changed.
     - ``dropped_reset`` prints the word on ``rpt_tdata`` after each of its
       143 resets. The print is not checked against the new rule.
   * - G1
     - The report port's budgets at 888 ps were first scaled whole from
       470 and 500 ps to 444 and 472 ps. About 140 ps in and 120 ps out of
       those budgets is the far bridge's wire, which does not scale, so the
       views would have left the bridge 8 and 7 ps short.
     - moderate
     - Only the FFT engine's share scales: 452 ps on ``rpt_tready`` and
       479 ps on the report outputs (specification, Port budgets at 888 ps).
     - The grade's SDC and sign-off budgets (``signoff/phlox_sed_1125.toml``
       ``sdc`` and ``constrained`` groups, runs r22 and r23); the worst
       ``rpt_tready`` path in the run record of r22
   * - G2
     - Useful skew raises the port hold margins, which the specification
       sets to half the block's skew plus 6 ps. At the 80 ps cap the rule
       gives 46 ps, which release 1.0.1's ``scan_out`` (+40.4 ps at FF) would
       not meet.
     - moderate
     - The grade's specification derives its own margins from its own skew,
       and ``make port-hold`` holds them at SS and FF. It also fails if the
       specification's figure is below half the measured skew plus 6 ps.
     - ``make grade-checks`` (``port-hold``), runs r22 and r23
   * - G3
     - The outline goal bounded the die area only: a die of 212.00 x
       134.68 um is within it but does not fit the slot.
     - moderate
     - Goals on die width (206.55 um) and height (138.24 um), each within
       0.01 um, in the grade's limits.
     - ``goals`` group of the grade's sign-off, runs r22 and r23
   * - G4
     - The SRAM power for the IR analysis stayed at the 941 ps figures,
       about 1 mW short in all, while the VSS drop was expected near 2.9%.
     - minor
     - 2.65 and 1.59 mW, scaled with the clock, in the grade's limits.
     - ``ir`` group of the grade's sign-off, runs r22 and r23
   * - G5
     - The scan pins move under the chain ends after placement, so the
       grade's own placement moved 15 of the 16 scan pins (up to 8.4 um in
       run r21), and its LEF and pin order would differ from release
       1.0.1's, which the grade's sign-off holds it to.
     - serious
     - ``flow/scripts/scan_pins_fixed.tcl`` runs in the grade's
       place-detail stage: it puts every scan pin back at its position in
       ``views/phlox_sed.pins`` and its port buffer beside it.
     - ``rebuilt`` items for the LEF and the pin order in the grade's
       sign-off, runs r22 and r23
   * - G6
     - The grade's port hold figures were unwritten while its checks used
       the 941 ps grade's 38 and 32 ps, and a reading of run r21's tree
       log suggested about 71 ps of skew at SS.
     - serious
     - The clock report on run r21's final database measured 59.9 ps at SS
       and 47.5 ps at FF. The specification gives the grade's figures from
       the grade's own final tree, and ``make port-hold`` fails if a figure
       lies below half the measured skew plus 6 ps.
     - ``make grade-checks`` (``clock-report``, ``port-hold``), runs r22
       and r23
   * - G7
     - The plan gave the stall registers' 51 ps clock offset as skew to be
       won back, but about half of it is the 5% derate. The sign-off's
       limit on the port registers' spread about the mean (44.4 ps at
       888 ps) was not in the plan.
     - serious
     - The plan splits the offset into 24 ps of skew and 27 ps of derate
       and names the port-skew limit.
     - The sign-off's port-skew items in the ``clocks`` group, runs r22
       and r23
   * - G8
     - The plan's power-grid fix narrowed M7 straps that do not exist; M3
       to M7 carry no power, and the M9 straps carry the power pins that
       the grade keeps.
     - serious
     - The plan cuts the cell power in the worst channel first, then adds
       rail stacks there below M9. Neither was needed.
     - ``ir`` group and the LEF's ``rebuilt`` item of the grade's sign-off,
       runs r22 and r23
   * - G9
     - The useful-skew fix was sized on release 1.1's tree and did not say
       what it costs the paths that the stall registers launch.
     - serious
     - The plan sizes it on the grade's own skew and the true skew only.
       The grade closed without useful skew, so it was not used.
     - ``make clock-report`` in ``make grade-checks``, runs r22 and r23
   * - G10
     - The port hold repair puts its buffers on the port net, ahead of the
       input buffer, so they delay every load of the port, the stall cone
       among them (39 ps on ``ref_tvalid``, 65 ps on ``rpt_tready`` in run
       r21).
     - moderate
     - Not changed. The plan names the fix (buffering the branches to the
       port registers only), which the grade did not need.
     - Worst setup path of runs r21 and r22 (``rpt_tready`` through two
       hold buffers); listed in the README's open items
   * - G11
     - The plan said that the ``rpt_tready`` paths end in the report port's
       own registers. They also reach the stall registers through the
       join, which was release 1.0.1's worst path.
     - moderate
     - The plan's class text is corrected.
     - Final timing report of run r22, where ``rpt_tready`` into
       ``u_rpt_out`` is the worst setup path
   * - G12
     - The plan did not say where each fix lives, so a fix put into a
       shared setting or script would have moved the release stages.
     - moderate
     - Every grade setting is in ``flow/grade_1125.mk`` and every new
       method in a script of its own, added to a stage through a setting
       that is empty for the releases.
     - ``make eco-final`` up to date after each grade change; the release
       databases of the clean build of run r23 against runs r18 and r20
   * - G13
     - The margin rule takes half the skew, but the registers' spread about
       the mean is one-sided (11 ps early, 26 ps late at SS in release 1.1),
       so a late tail could exceed half the skew.
     - moderate
     - Not changed. The rule stands for the neighbour's registers, which
       the SoC balances to the mean; the sign-off separately holds the
       port registers within 44.4 ps of the mean.
     - None beyond ``make port-hold`` and the sign-off's port-skew items;
       listed in the README's open items
   * - G14
     - The plan's class table named no database, and its worst figure
       matched none of the stage figures.
     - moderate
     - The plan names the database and explains the difference (one
       corner loaded against two).
     - None needed
   * - G15
     - The plan listed FF hold paths among the worst setup paths at global
       route.
     - minor
     - Setup and hold are listed apart.
     - None needed
   * - G16
     - The plan's synthesis row was labelled release 1.0.1 but held release
       1.1's patched netlist, and the synthesis unit table's total is taken
       from Yosys's rounded hierarchy total (1.45E+04 um2).
     - minor
     - The label is corrected. ``synth_units.py`` is an input of the
       frozen synthesis stage and is not changed; the unit rows are exact.
     - Listed in the README's open items
   * - G17
     - Unsupported figures in the plan: +1 ps for the port paths (+6.7 ps
       from release 1.1), 17 stall registers (16), the 2.9% drop not
       derived.
     - minor
     - Corrected, with the drop scaled with the clock (2.88%).
     - None needed
   * - G18
     - The specification said that whole scaling would promise the bridge
       time, where it would take time from it, and the 941 ps SDC calls the
       reset budget half the period.
     - minor
     - The specification's wording is corrected; ``rst_n`` follows
       ``rpt_tready`` in both grades.
     - None needed
   * - G19
     - The plan took ABC's area script for a faster mapping.
     - minor
     - The claim is dropped. The speed script does not read the delay
       target, so the netlist is the same at 888 and 941 ps.
     - Synthesis of run r21 (equal netlist)
   * - G20
     - The plan's Vt fix is already in the flow's repair, which stops at
       zero slack.
     - minor
     - The plan names a setup margin on the grade's repair instead. It was
       not needed.
     - ``check_vt.tcl`` in ``make grade-checks``
   * - G21
     - Run r21 had no record, and the grade's views named by the sign-off
       configuration were not yet committed.
     - minor
     - Run records r21 to r23, and the grade's views in
       ``grade_1125/views/``.
     - ``rebuilt`` group of the grade's sign-off, runs r22 and r23
   * - C1
     - The derivative's plan took its port hold margins from its own skew
       alone (half the skew plus 6 ps). Release 1.1's skew already gives
       36.0 and 31.0 ps at SS and FF, and a shorter tree with 50 and 40 ps
       of skew would give 31 and 26 ps, 7 and 6 ps under the
       specification's 38 and 32 ps. The margin covers the neighbours'
       registers clocked early, and the FFT engine and the bridge do not
       change with the derivative.
     - serious
     - The margin is the larger of the specification's 38 ps at SS and
       32 ps at FF and the derived one (specification, Compact derivative).
     - ``make port-hold`` at SS and FF on the derivative's final database,
       in ``make compact-checks`` (runs r26 and r28)
   * - C2
     - With 84 um macros in a 119 um core the free height at any x is
       35 um whether a pair stands north or south. With the mask pair on
       the south edge, the traffic from west to east would pass through
       9.6 um between the pairs or over the macros, and the pair would
       cover 52 um of the south pin edge.
     - moderate
     - The arrangement was dropped. The trials compare the row with the
       peak list at the north-east and at the south-east corner.
     - Trial placements A and B (run r24, section Arrangements of the
       floorplan plan)
   * - C3
     - Release 1.0.1's pin order and 0.288 um spacing with the 2.88 um
       group gap put 135 pins over 41.2 um, while the band under a north
       row is 35 um tall. About 22 pins (the top ``obs_tdata`` bits) would
       face the back of ``u_avg_obs.u_sram_even`` 3.24 um from the west
       edge.
     - moderate
     - The row starts 7.02 um east of the core's west edge, and the column
       starts one row above the core's south edge, so that its top faces
       free rows.
     - ``check_floorplan.tcl`` (west margin, pin sides) and
       ``check_pin_order.py`` (order and spacing) in ``make compact-checks``;
       the global route overflow at the west edge (runs r24 and r26)
   * - C4
     - CI took 21 minutes here beside a clean build, the grade's steps
       about 6 of them, and the derivative through global placement and
       ``--early`` adds 4 to 5 minutes to a 20-minute aim.
     - moderate
     - CI runs the grade and the derivative beside the releases' steps,
       each chain with its own log, and the derivative goes through scan
       stitching, its floorplan check, ``--early`` and the spare check.
     - CI's time on the release commit, in the README
   * - C5
     - A die of 185 x 100 um or 150 x 123.3 um passes width at most 185.00,
       height at most 123.30 and area at most 22,811 um2, but not the slot
       that the FFT engine and the bridge abut.
     - minor
     - The limits hold die width to 184.99 to 185.01 um and height to
       123.29 to 123.31 um.
     - ``goals`` group of the derivative's sign-off (runs r26 and r28)
   * - C6
     - The rows of the 7.02 um west margin above the band were said to
       have no VDD strap: at the release pitch the first full VDD strap
       (9.26 to 10.86 um) stands over the first macro, and M8 cannot join
       the rails.
     - serious (as found)
     - Not a fault at the release pitch: pdngen draws a VDD strap piece at
       x 2.32 to 2.72 um over the margin, which its rails reach through 111
       stacks in y 40 to 100 um alone, and ``check_power_grid`` passes with
       every cell placed. The channel grid puts VSS at 4.22 um and VDD at
       7.19 um over the margin rows.
     - ``check_power_grid`` in the place and place-detail stages; the
       drop of the sign-offs of runs r26 and r28
   * - C7
     - The strap offsets were not derived from the channels. Each channel
       has 11.9 um of rows, and at a 10.8 um pitch the west row ends of the
       obs channel were 9.28 um from their VSS strap and the east row ends
       of the mask channel 9.66 um. Every trial's worst drop lay at such a
       row end.
     - serious
     - M9 at 5.94 um, eight half pitches to the 47.52 um channel period,
       puts both nets at the same places in every channel, no rail further
       than 4.2 um from its strap (specification, Compact derivative).
     - Drop estimates of runs r25 and r26 (3.30% to 1.18% VSS at the tree
       stage) and the ``ir`` group of the sign-offs of runs r26 and r28
   * - C8
     - The 70 spare flops on the root net are sinks at the level of the
       clock gates, so they arrive about 30 ps before the gated flops, and
       the trial skew of 55 ps left them out.
     - moderate
     - In run r26 the spare flops moved to the gated clock of the nearest
       clock gate after stitching, so they arrived with gated flops, but
       the equivalence check then left 23 of them undecided. From run r27
       they stay on the root net, where the tree builder gives them a tree
       of their own, and the leaf delay buffers balance that tree's leaves
       with the others. The skew is measured over every flop.
     - ``make clock-report`` at SS and FF on run r27's final database,
       which counts every flop, the spares among them; the ``equiv`` group
       of run r27's sign-off
   * - C9
     - The leaf delay buffers go in after the tree stage's setup and hold
       repair, and no timing was reported after them. A path from an
       undelayed leaf into a twice-delayed one could lose about 20 ps of
       hold at FF.
     - moderate
     - The route stage repairs setup and hold again at global route
       before detailed routing, on the balanced tree, and stops unless
       both are within 20 ps of zero.
     - The route stage's figures and the ``slack`` group of the sign-offs
       of runs r26 and r28, and ``make port-hold``
   * - C10
     - The port hold check was read as failing only below half the skew
       plus 6 ps.
     - moderate (as found)
     - Not a fault: ``port_hold.tcl`` fails when a port path's hold slack
       is below the specification's figure (38 ps at SS, 32 ps at FF), and
       also when half the skew plus 6 ps exceeds that figure, so it holds
       the larger of the two.
     - ``make port-hold`` in ``make compact-checks`` (runs r26 and r28)
   * - C11
     - The drop estimate gives the derivative's tree buffers the power of
       release 1.1's buffers of the same name, and its calibration on
       release 1.1 reuses that release's own powers.
     - moderate
     - The estimate is used only to compare grids and trees. The sign-off
       of run r28 gives the drop of record, and its difference from the
       estimate is recorded.
     - Run records r26 to r28
   * - C12
     - The project's limits do not lock the insertion, skew, port hold or
       spare targets, and ``rst_n`` and the scan ports' budgets are in the
       project's configuration only.
     - moderate
     - The limits are the locked file's. The derivative's configuration
       carries release 1.0.1's budgets for ``rst_n`` and the scan ports in
       both modes, and the own checks (clock report, port hold, spare
       check) fail on the other targets.
     - ``sdc`` and ``constrained`` groups, ``make compact-checks``
       (runs r26 and r28)
   * - C13
     - How an ECO uses a spare flop that is clocked in every cycle was not
       said, while the pipeline holds through stalls behind its gates.
     - moderate
     - The specification states that an ECO flop that must hold with a
       stage moves its clock pin to the gated clock of that stage in metal,
       or takes the stage's enable into D through a hold mux of spare
       gates.
     - None run: no ECO has used the spares yet
   * - C14
     - The specification gave the placed utilization and the clock and
       port margins of the final build as figures still to come, and the
       68% check was not said to apply at the floorplan.
     - moderate
     - The figures of runs r26 and r28 are filled in, and the floorplan check's
       68 +- 1% is stated as the floorplan's.
     - Runs r26 and r28
   * - C15
     - Of the 455 spares, the 35 tie cells are not ECO resources, so 420
       (0.98% of the synthesized cells) can be used.
     - minor
     - Stated in the specification. The plan asked for about 1%.
     - ``check_spares.tcl`` counts by cell
   * - C16
     - ``scan_out[7]``'s scaled position, x 168.35 um, lies under the
       peak-list macro's span (166.07 to 182.79 um), so its port buffer
       cannot stand beside the pin.
     - minor
     - Left as it is. The pin stays on the south edge below the macro's
       2.16 um margin, and its buffer is legalized to the nearest free
       site, a few um away. Scan shift runs at 10 ns.
     - ``make scan-sim`` through every chain and the ``routing`` group of
       runs r26 and r28
   * - C17
     - Trial A ran at eight threads and trials B and C at four, so the
       arrangements' placed timing mixes in the thread count.
     - minor
     - The chosen arrangement was built at eight threads in runs r25 and
       r26 (+91.2 ps placed, against B's +66.1 ps at four).
     - Runs r25 and r26
