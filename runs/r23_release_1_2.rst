Run 23: the three releases from a clean checkout, and release 1.2's release run
===============================================================================

Stage reached: ``make signoff`` of releases 1.0.1, 1.1 and 1.2 from an
empty build folder, SIGNOFF PASS for each, and the release run of release
1.2.

The checkout was cloned at commit a81bf5a into a new folder with an empty
build folder, and ``make signoff NUM_CORES=8`` started there at 20:21.
While release 1.0.1's and release 1.1's steps ran, the clone was brought
forward to d93faae, f61c196 and c97e790. Those commits change the views
report naming of ``make views`` (``mode_timing.tcl``), add the grade's
committed views and ``runs/signoff.csv`` rows, and change documents, CI
and the build comparison; none is an input of a stage, and the grade's
steps, which ran last, ran from their content. A first clean build,
started at cbf2e5d, was stopped in release 1.0.1's routing by mistake and
discarded.

.. code-block:: text

   git clone REPO rel12_a; cd rel12_a; ln -s ../rel12_a_build build; make signoff NUM_CORES=8
   tests/compare_builds.sh WORKING_BUILD rel12_a/build
   tests/compare_builds.sh REL11_BUILD rel12_a/build      # r20's clean build of aa2f0d1
   signoff run signoff/phlox_sed_1125.toml --release -j 6 --out build/signoff/release_1125

Clean build
-----------

.. code-block:: text

   === signoff: signoff run signoff/phlox_sed.toml -j 8 --out build/signoff/phlox_sed
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   === eco-signoff: signoff run signoff/phlox_sed_eco1.toml -j 8 --out build/signoff/phlox_sed_eco1
   SIGNOFF PASS phlox_sed_eco1: 31 passed; not applicable: antenna, levels, faults
   === grade-signoff: signoff run signoff/phlox_sed_1125.toml -j 8 --out build/signoff/phlox_sed_1125
   PASS  rebuilt      15 of 15 items passed, 1 s
   SIGNOFF PASS phlox_sed_1125: 30 passed; not applicable: frozen, antenna, levels, faults
   === grade-checks: make grade-checks NUM_CORES=8
   insertion delay 252.0 ps (limit 350), skew 59.9 ps (limit 80)       SS
   insertion delay 164.3 ps (limit 350), skew 47.6 ps (limit 80)       FF
   skew 59.9 ps, derived margin 35.9 ps, specification 38 ps
   skew 47.6 ps, derived margin 29.8 ps, specification 32 ps
   scan-sim: PASS
   xsim: PASS
   PASS vt mix: 9224 of 45012 cells SLVT, 20.5% (at most 35%)
   === grade-checks: PASS
   17 passed, 0 failed

The steps are release 1.0.1's build, views, sign-off and six own checks
(the port hold check among them), release 1.1's build, views, sign-off and
own checks, then the grade's. The whole run took 4 hours 16 minutes. The
grade's flow took 62 minutes at eight
threads (routing 33, its ECO stage 18), with the two DRC draws of run r22
beside it for half an hour.

Against other builds
--------------------

Set against the working build (runs r18, r19 and r22) with
``tests/compare_builds.sh``, every stage database, netlist, SPEF, GDS and
view of all three releases is equal:

.. code-block:: text

   equal    6_final.odb  f2f0bb3ab6f202635c0c097ccfaf6f96
   equal    eco/6_final.odb  917ecb053e1b8520d82f4520fc375e18
   equal    g1125/1_synth.odb  1ec3babb962ffecb94479fd8c04564bb
   equal    g1125/6_final.odb  18fe5e18801f08b7865ed583b4ac4adc
   equal    g1125/6_final.gds (dates out)  49e3cb80a158d689f6448b56c02cb9e7
   equal    g1125/views/phlox_sed.lef  efa2f96b377c8a1ac2f6b6b614a0e4b5
   185 equal, 10 differ or missing

The ten are reports and logs only: the port hold reports, which the
working build's release 1.0.1 folder predates, its pictures, which the
clean build does not make, the make line that the cts stage's log now
starts with, and two release 1.1 logs of the working build (its
``eco-layout`` log was lost in run r19, and its ``eco-synth`` log has one
run time and one make line more).

Set against the clean build of release 1.1's release commit aa2f0d1 (run
r20), releases 1.0.1 and 1.1 are equal in every database, netlist, SPEF,
GDS and view (149 equal); the five differences are the two port hold
reports and logs that the new check writes, and the cts stage's log line.
So the grade's settings file, scripts and folder leave the releases as they
were.

Release run
-----------

The release run ran on the clean build at c97e790, beside the clean build's
own grade sign-off, and took 26 minutes at six threads:

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS phlox_sed_1125: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` was empty and ``tb/pending`` absent.

The grade's final database has the same hash in both builds, so the
figures are run r22's: setup +26.4 ps at SS, hold +27.8, +16.8 and +9.5 ps
at SS, TT and FF, static drop 2.73% VDD and 2.44% VSS, 45,012 cells.
