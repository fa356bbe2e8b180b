Run 13: router DRC markers and the nets the ECO rewrote
========================================================

We looked again at the two open points of run r13, on that run's routed,
ECO and final databases. ``detailed_route`` counted no violation at the end
of routing or of the ECO stage, and its reports are empty. OpenROAD's DRC
check (``drt::check_drc -output_file``, four threads, 3 to 4 minutes and
25 GB each) gives 561 markers on the routed database and 566 on the ECO
and final databases. 550 are common to both, 11 went away and 16 are new.
Each of the 11 and 15 of the 16 name a net the ECO routed again, and the
last is 0.4 um from the new hold buffer ``hold5492``. The counts in r13's
record (538 and 529) were taken on the r09 RTL's databases.

Every marker is on M1 to M5, and 549 touch a via of their own net, 296 of
them where a VIA12 and a VIA23 of the net sit side by side. None is nearer
than 1.7 um to a macro.

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:net109
   	bbox = (2.6510, 31.9320) - (2.6590, 31.9500) on Layer M2
   violation type: Corner Spacing
   	srcs: net:u_power_ref0/_1137_ net:u_power_ref0/_1143_
   	bbox = (31.9140, 22.0010) - (31.9320, 22.0090) on Layer M3

The first is the common case. The two via enclosures of ``net109`` are
8 nm apart on one M2 track, and the wire between the vias covers the gap.
In the GDS the M2 there is one 64 by 18 nm rectangle. In the second,
``_1137_`` ends at y = 22.001 um and ``_1143_`` runs past it on the next
track, 18 nm away with 226 nm of parallel run. The marked corner at 22.009
is the edge of a VIA23 enclosure inside ``_1143_``'s wire.

Marker classes
--------------

For each marker we measured the merged metal of ``6_final.gds`` (KLayout).
Of the one-net markers, all but four lie inside one merged polygon or on
its edge, so the drawn metal has no gap or narrow spot there. Three of the
four lie between two jogs of one net on adjacent M2 tracks (18 nm apart,
1 to 37 nm of run), and one in the notch of a cell's M1 pin, where no M1
space is under 18 nm. Markers naming two nets lie between wires on adjacent
tracks, 18 nm apart on M2 and M3 and 24 nm on M4 and M5 (the LEF spacing),
with at least 1 nm of parallel run.

=========================  =========  ======  =====  ===============  ===========================================
Router rule                Layer      Before  After  Deck rule        Why it passes or does not apply
=========================  =========  ======  =====  ===============  ===========================================
Lef58EolKeepOut, one net   M2/M3/M4   356     362    none             no end-of-line rule; one merged polygon
Lef58SpacingEndOfLine      M2/M3/M4   32      33     (S.4-5)          the tip gap is filled by the wire
Metal Spacing, one net     M1-M4      102     102    S.1 to S.5       gap between via enclosures filled by the wire
Min Width, one net         M2/M3      18      17     W.1              merged width at least 18 nm
Corner Spacing, one net    M2         1       1      M2.S.6           two jogs 18 nm apart, 28 nm of run
Corner Spacing, two nets   M2/M3      33      33     S.6              18 nm with parallel run, so S.1 applies
Corner Spacing, two nets   M4/M5      4       4      M4.S.1, M5.S.1   24 nm; the M5 one breaks stock M5.S.5
Lef58EolKeepOut, two nets  M2/M3      15      14     none             no keep-out rule; 18 nm, 1 nm of run
=========================  =========  ======  =====  ===============  ===========================================

Each two-net keep-out marker has a router patch within 20 nm, which
pulls one line end 1 nm past the other (``RECT ( -9 -26 9 -17 )`` on
``u_avg_ref/_0322_``). Between ``u_avg_ref/net3821`` and ``u_mask/_0411_``
such a patch leaves 1 nm of M5 run where M5.S.5 asks for 44 nm. That rule
is one the sign-off sets aside, because stock blocks break it and the LEF
does not give it to the router. The M4 markers of ``u_power_ref0/_0042_``
sit on stock M4.S.5 markers in the same way.

The deck
--------

The sign-off ran the deck on 59 of the 294 windows. We ran the same
``deck.drc`` on the metal within 0.6 um of all 566 markers. Within 0.1 um
of a marker it reports only stock rules: V1.S.4, M4.S.5, M5.S.5, LIG.S.4-5,
and M8.W.2 and the via rules of the supply grid. Seven rules that are not
stock appeared only at the edges of the cut, and all went away when the
cut was 3 um wide.

We also measured the merged metal of the whole ``6_final.gds`` directly.
No M2 or M3 space or width is under 18 nm, none on M4 or M5 is under 24 nm,
and no M2 or M3 corner is under 20 nm without parallel run.

No class breaks a width, spacing or corner rule of the deck in the drawn
metal. The deck has no end-of-line or keep-out rule, and no other tool
judged the two-net keep-out markers against the LEF's rule. The M5 run
above breaks a stock rule that the router is not given.

Nets rewritten by the ECO
-------------------------

We replayed the ECO stage's repair and net selection on the routed database,
stopping before the router. It gave the same 79 cells in the same places and
the same 636 nets (157 changed, 475 near a new cell, 4 with a non-default
rule). We then compared the routing of every net in DEF written from the
routed and the ECO databases, patches included. 523 existing nets and the
79 new ones changed. 521 of the 523 are in the set, and 34 neighbours and
two clock nets of the set came back identical. Two nets outside the set
changed, each by one patch, with the same connections:

.. code-block:: text

   u_power_ref1/_1872_                      + M2 ( 43929 30087 ) RECT ( -23 -9 -14 9 )
   u_sorter/g_candidate\[4\].bin_q\[7\]     + M3 ( 111861 20604 ) RECT ( -9 17 9 20 )

The router builds each routing window from every net that has wires in it,
not only from nets with guides (the worker set-up of OpenROAD's detailed
router), so a repair there can patch a net that keeps its wires. The
``bin_q[7]`` patch lies beside a VIA12 of ``u_sorter/net1978``, which the ECO
routed again. Around ``_1872_`` nothing changed within 60 nm and no new cell
is within 4.8 um, and we did not find why the router patched it. A
comparison of wire paths alone misses both, because patches are separate
rectangles in the wire.

Not checked
-----------

- The earlier ECO trial and its clock-gate net: no database was kept.
- Why ``detailed_route`` counts none while the check counts 566.
- An ECO stage at four threads.
- M1 inside cells beyond the stock rules.
- A probe on seeded layouts suggested that the deck's M2 and M3 spacing
  rules (S.1 to S.5) do not flag a gap between two separate rectangles. It
  was not followed up, so the spacing markers above rest on the direct
  measurement, not on the deck.
