Run r30: release run of the four releases at commit cf402e6
============================================================

Stage reached: ``make signoff`` of releases 1.0.1, 1.1, 1.2 and 1.3 from a
clean checkout with an empty build folder, every step passing, and
``signoff run signoff/phlox_sed_compact.toml --release`` on that build.
This is release 1.3's release run, and it signs off the other three
releases again at the same commit. The RTL is the one before the sweep
pairing mend.

.. code-block:: text

   git clone REPO rel13_r30        # at cf402e6, checkout not moved during the run
   ln -s EMPTY_CACHE_FOLDER rel13_r30/build
   make signoff NUM_CORES=8
   signoff run signoff/phlox_sed_compact.toml --release -j 6 --out build/signoff/release_compact_r30

``make signoff`` started at 20:02 and ended at 01:44 the next day
(5 hours 42 minutes). The three chains of ``tests/signoff.sh`` ran side by
side at eight threads, with the route, ECO and ECO-layout stages taking
the stage lock one at a time, so that at most one detailed route was in
memory. No process was killed for lack of memory (the largest process peaked at 19.5 GB, and ``/proc/vmstat`` counted no out-of-memory kill). The
release run of release 1.3 started at 00:48, once the derivative's views
were built, beside the rest of the run, and took 25
minutes at six threads.

Results
-------

.. code-block:: text

   === sources: PASS
   === build: PASS             release 1.0.1
   === views: PASS
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   === signoff: PASS
   === clock: PASS
   === port-hold: PASS
   === scan: PASS
   === reset: PASS
   === vt: PASS
   === floorplan: PASS
   === eco-build: PASS         release 1.1
   === eco-views: PASS
   SIGNOFF PASS phlox_sed_eco1: 31 passed; not applicable: antenna, levels, faults
   === eco-signoff: PASS
   === eco-checks: PASS
   === grade-build: PASS       release 1.2
   === grade-views: PASS
   SIGNOFF PASS phlox_sed_1125: 30 passed; not applicable: frozen, antenna, levels, faults
   === grade-signoff: PASS
   === grade-checks: PASS
   === compact-build: PASS     release 1.3
   === compact-views: PASS
   SIGNOFF PASS phlox_sed_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   === compact-signoff: PASS
   === compact-checks: PASS
   22 passed, 0 failed

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  slack        36 of 36 items passed, 277 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  gatesim      22 of 22 items passed, 1404 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS phlox_sed_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's own checks in the same run gave run r28's figures:

.. code-block:: text

   insertion delay 273.7 ps (limit 350), skew 67.2 ps (limit 80)     SS
   insertion delay 184.5 ps (limit 350), skew 55.5 ps (limit 80)     FF
   worst output path    82.6 ps  ... -> scan_out[6]                  SS, margin 40 ps
   worst output path    37.4 ps  ... -> scan_out[6]                  FF, margin 34 ps
   check_pin_order.py: PASS

``signoff/pending`` was empty and ``tb/pending`` absent.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Route (s)
     - ECO stage (s)
   * - release 1.0.1
     - 3,031
     - 1,698
   * - release 1.1 (ECO layout)
     - 1,811
     -
   * - release 1.2
     - 3,265
     - 1,667
   * - release 1.3
     - 3,322
     - 2,156

Each route waited for the lock while another ran. The routes took about
50 minutes against 41 minutes alone (run r28), because the other chains'
placement and tree stages, the sign-off runs and other work of the session
shared the 15 cores.

Against earlier builds
----------------------

The working builds of runs r18 to r28 are gone with the machine that made
them, so the clean build was set against the MD5 sums that the run records
give. Every one is equal:

.. code-block:: text

   6_final.odb          f2f0bb3ab6f202635c0c097ccfaf6f96   release 1.0.1, run r23
   eco/6_final.odb      917ecb053e1b8520d82f4520fc375e18   release 1.1, run r23
   g1125/1_synth.odb    1ec3babb962ffecb94479fd8c04564bb   release 1.2, run r23
   g1125/6_final.odb    18fe5e18801f08b7865ed583b4ac4adc   release 1.2, run r23
   compact/1_synth.odb  1ec3babb962f...   2_4_pdn.odb 601883729b75...   3_5_scan.odb 82532233230b...
   compact/4_2_cts_repaired.odb 9053f36bc7df...   5_2_route.odb 9713945c6500...
   compact/5_3_eco.odb  ec28120717cf...   6_final.odb 1de2c84cb71d...   release 1.3, runs r28 and r29

So the figures of each release are those of the run that first gave them
(runs r18, r19, r22 and r28), and the committed views, which the
``rebuilt`` check compares, are equal to the ones built here.
``5_1_grt.odb``, which run r29 found 8 bytes shorter than run r28's, has no
recorded sum and was not compared.

Not checked
-----------

The release run repeats the limits that the README lists for each release
(DRC windows, LVS without devices, equivalence at ``scan_en`` 0, typical
SRAM views). Only release 1.3 was run with ``--release``; the other three
were run in the normal mode, as their own release runs (r18, r20, r23) had
been.
