Run r34: release run of the four releases at commit 093dcdc
============================================================

Stage reached: ``make signoff`` of releases 1.0.1, 1.1, 1.2 and 1.3 from a
clean checkout of commit 093dcdc with an empty build folder. The RTL is
the one with the sweep pairing and discard mends (commit 46ef2e3), and the
committed views are run r33's.

.. code-block:: text

   git clone REPO rel_r34        # at 093dcdc, checkout not moved during the run
   ln -s EMPTY_CACHE_FOLDER rel_r34/build
   make signoff NUM_CORES=8

``make signoff`` started at 23:41 and ended at 03:45 (4 hours 4 minutes; the release run r30 with one slot took 5 hours 42 minutes). The three chains
of ``tests/signoff.sh`` ran side by side at eight threads. The route, ECO
and ECO-layout stages and the four sign-off runs took one of two slots
(``heavy_slot.sh``, commit dd3201a), each only while 21 GB was available.
The checkout was in the same folder as the lock, so ``lock`` was
compared in every sign-off run.

Results
-------

.. code-block:: text

   === sources: PASS, bench-sources: PASS
   === build, views: PASS                   release 1.0.1
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   === signoff, clock, port-hold, scan, reset, vt, floorplan: PASS
   === eco-build, eco-views: PASS           release 1.1
   SIGNOFF PASS phlox_sed_eco1: 31 passed; not applicable: antenna, levels, faults
   === eco-signoff, eco-checks: PASS
   === grade-build, grade-views: PASS       release 1.2
   SIGNOFF PASS phlox_sed_1125: 30 passed; not applicable: frozen, antenna, levels, faults
   === grade-signoff, grade-checks: PASS
   === compact-build, compact-views: PASS   release 1.3
   SIGNOFF PASS phlox_sed_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   === compact-signoff, compact-checks: PASS
   23 passed, 0 failed

``lock``, ``rebuilt`` (the committed views against the built ones) and
``record`` (``runs/signoff.csv`` against the run's figures) passed in each
of the four.

Own checks, as in run r33:

.. code-block:: text

   release 1.0.1   insertion delay 231.4 / 149.3 ps, skew 53.8 / 40.7 ps (SS / FF)
                   port hold derived margins 32.9 and 26.3 ps (specification 38 and 32)
                   PASS vt mix: 9512 of 44828 cells SLVT, 21.2%
   release 1.1     insertion delay 231.3 / 149.0 ps, skew 53.8 / 40.7 ps
                   port hold derived margins 32.9 and 26.4 ps
                   PASS vt mix: 9527 of 44860 cells SLVT, 21.2%
   release 1.2     insertion delay 255.6 / 168.3 ps, skew 58.7 / 48.4 ps
                   port hold derived margins 35.3 and 30.2 ps (specification 38 and 32)
                   PASS vt mix: 9512 of 45189 cells SLVT, 21.0%
   release 1.3     insertion delay 276.6 / 172.9 ps, skew 59.7 / 38.6 ps
                   port hold derived margins 35.8 and 25.3 ps (specification 40 and 34)
                   PASS vt mix: 9996 of 46774 cells SLVT, 21.4%
                   PASS spare count, placement, outputs (455 of 455)
                   check_pin_order.py: PASS
   every release   scan-sim: PASS, xsim: PASS

``signoff/pending`` was empty and ``tb/pending`` absent. The sign-off
runs were in the normal mode; none was run with ``--release``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Route (s)
     - ECO stage (s)
     - Slot taken
   * - release 1.0.1
     - 2,936
     - 1,641
     - route 23:53, ECO 00:41
   * - release 1.1 (ECO layout)
     - 1,486
     -
     - 02:23
   * - release 1.2
     - 2,918
     - 1,583
     - route 23:53, ECO 00:41
   * - release 1.3
     - 3,613
     - 1,837
     - route 01:08, ECO 02:08

The derivative's route waited 64 minutes for a slot, since the ECO stages
of the two other chains took both slots as the routes ended. The seven heavy stages took 4 hours 27 minutes of slot time, against
4 hours 43 minutes in run r30.

Memory, from a sample every 15 s of ``MemAvailable`` and the largest
processes: the least available was 10.0 GB (00:38, two routes in memory), and the
kernel killed no process during the run.

CI ran beside the first 17 minutes of the run, from another clean clone of
the same commit with an empty HOME: 15 passed, 0 failed, in 1,031 s.

Against the working build
-------------------------

Every database read below is equal, by MD5, to the one of run r33's
working build:

.. code-block:: text

   flow/1_synth.odb           2a4ae657cd133a3be52b00da984ecfac   release 1.0.1
   flow/3_5_scan.odb          f39a9b3efed87e6ec541ebd8dd7a8a10
   flow/4_2_cts_repaired.odb  65da57a8fcfdbc3d9bbaf6b6c15a2f29
   flow/5_2_route.odb         8402c612c06fb7845de038e930b2b91d
   flow/5_3_eco.odb           60b38ce1061e51424dbc42834de98db7
   flow/6_final.odb           d27fa13b2a2d75648db610caa4c087f8
   eco/flow/1_synth.odb       5522fe7db8f26990b9251304bf20906d   release 1.1
   eco/flow/5_3_eco.odb       3ee234d09df99273bfe108fc49287523
   eco/flow/6_final.odb       b5025dd11a82bf4b05ed3267f4b650cb
   g1125/flow/4_2_cts_repaired.odb  f121af400f619e7096de896bc775bcc8   release 1.2
   g1125/flow/5_2_route.odb   34fb61276849a9ce3fddd18487c2e219
   g1125/flow/5_3_eco.odb     be2c2d1457c9fb701ecd31c905e31d12
   g1125/flow/6_final.odb     882a2835c54af3f8222b4750c60b9e65
   compact/flow/3_5_scan.odb  2efc0cee2ea76d64fafdd57f0d2356f4   release 1.3
   compact/flow/4_2_cts_repaired.odb  c7f7fd3870741a267aa77ed12fc6ae76
   compact/flow/5_2_route.odb 1d132e0161790a9431ea3a2042a682fc
   compact/flow/6_final.odb   368b219487d72d76541f07c02bfe028a

``tests/compare_builds.sh`` on the two build folders read 229 items
equal and 6 different or missing, each with a known cause:

.. code-block:: text

   MISSING  flow/reports/6_final.boxes, 6_final.png, 6_final_units.png
            (the pictures, which only the working build made)
   DIFFER   logs/eco-layout.log (run times out)
            (the working build's log was overwritten by the ECO-layout run that was stopped, run r33)
   DIFFER   compact/5_1_grt.odb
   MISSING  compact/5_3_eco.odb
            (deleted in the working build by a stray rerun that was stopped, run r33)

The derivative's global-route database differs, while its routed, ECO
and final databases and its views are equal; run r29 saw the same file
differ between two builds. The derivative's route was run twice in the
working build (run r33), and which run wrote this file was not traced.

Not checked
-----------

The release run repeats the limits that the README lists for each release
(DRC in the default draw of windows, LVS without devices, equivalence at
``scan_en`` 0, typical SRAM views). No sign-off run of this commit was
made with ``--release``.
