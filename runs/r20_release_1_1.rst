Run 20: release 1.1 from a clean checkout, and its release run
==============================================================

Stage reached: ``make signoff`` of both releases from an empty build
folder, SIGNOFF PASS for each, and the release run of release 1.1.

The checkout was cloned at commit 96327e9 into a new folder with an empty
build folder, and ``make signoff NUM_CORES=8`` started there. While its
release 1.0.1 stages ran, the clone was brought forward twice (to e207bb9
and 82346ee), before the views and every release 1.1 step ran. Those
commits change no input of the release 1.0.1 stages (the stages' hashes of
their inputs matched, and the stages were not repeated), so every stage
ran once, from the content of 82346ee. The clone was then brought to
aa2f0d1, which changes only documents, and the release run ran there.

.. code-block:: text

   git clone REPO rel11_a; cd rel11_a; ln -s ../rel11_a_build build; make signoff NUM_CORES=8
   tests/compare_builds.sh WORKING_BUILD rel11_a/build
   signoff run signoff/phlox_sed_eco1.toml --release -j 8 --out build/signoff/release_eco1

Clean build
-----------

.. code-block:: text

   === signoff: signoff run signoff/phlox_sed.toml -j 8 --out build/signoff/phlox_sed
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   === eco-signoff: signoff run signoff/phlox_sed_eco1.toml -j 8 --out build/signoff/phlox_sed_eco1
   SIGNOFF PASS phlox_sed_eco1: 31 passed; not applicable: antenna, levels, faults
   === eco-checks: PASS
   12 passed, 0 failed

The twelve steps are the build, views, sign-off and five own checks of
release 1.0.1, then the ECO's build, views, sign-off and own checks. The
run took 2 hours 21 minutes, with the CI runs and three DRC draws of run
r19 beside it for most of that time: 56 minutes for release 1.0.1's flow
(routing 29, its ECO stage 17), 18 for release 1.1's (synthesis 2, the
ECO 15, finishing 1), and the rest for the views, the two sign-off runs and
the own checks.

Release 1.0.1's final database has the hash of runs r17 and r18
(f2f0bb3ab6f202635c0c097ccfaf6f96), so the ECO started from the released
database. The ECO's own lines equal run r19's, and the router's passes
went from 686 violations to 26, 20 and none.

Set against the working build of run r19 with ``tests/compare_builds.sh``,
which now compares the ECO's files too:

.. code-block:: text

   equal    6_final.odb  f2f0bb3ab6f202635c0c097ccfaf6f96
   equal    eco/1_synth.odb  1ec3babb962ffecb94479fd8c04564bb
   equal    eco/1_synth.v (source paths out)  53d41d870cad0624f90ded5185598ff2
   equal    eco/5_3_eco.odb  e87d507f6c34e5f6920b224fa5841b0c
   equal    eco/6_final.odb  917ecb053e1b8520d82f4520fc375e18
   equal    eco/6_final.def  ed2127a0d2ab5dcf593555c76c51b750
   equal    eco/6_final.gds (dates out)  8f2aefed00a1e69ef7c941bc686d5eaa
   equal    eco/views/phlox_sed_SS_late.lib  e59109ed8f36abb36bd3bfb0248dd950
   MISSING  flow/reports/6_final.png
   DIFFER   logs/eco-layout.log (run times out)
   DIFFER   logs/eco-synth.log (run times out)
   148 equal, 5 differ or missing

(excerpt). Every database, netlist, DEF, GDS, SPEF and view of both
releases is equal. The five other items are not of the build: the three
pictures that only the working build made (``make picture``), the working
build's ECO log, which a later stamp update overwrote (run r19), and its
synthesis log, which lacks one ``cp`` line that the recipe gained after
that run. The first comparison failed on ``eco/1_synth.v`` as well: the
patched sources lie in the build folder, so the netlist's source
attributes carry the path to it, which differs between checkouts. The
script now compares that netlist without them.

Release run
-----------

.. code-block:: text

   signoff run signoff/phlox_sed_eco1.toml --release -j 8 --out build/signoff/release_eco1
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  drc          3 of 3 items passed, 925 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS phlox_sed_eco1: 31 passed; not applicable: antenna, levels, faults
   release exit 0 after 1130 s

The 31 groups that passed are those of release 1.0.1's release run and
frozen. The figures equal run r19's: setup WNS +41.7 ps at SS, hold +7.4 ps
at FF, 53.3 mW, 230,587 um of wire.

``signoff/pending`` and ``tb/pending`` were empty.

Not checked
-----------

- A second clean build at the same time, as run r18 did for release
  1.0.1. The ECO was compared with the working build of run r19 instead,
  which started from the same database.
- Builds at a thread count other than eight.
- The DRC windows and the other items listed in the run r19 record.
