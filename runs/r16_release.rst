Run 16: release 1.0, make signoff and the release run on r15's build
====================================================================

Stage reached: the whole sign-off, twice. In run r15's checkout, moved to
commit 4872bc5 (r15's views committed, nothing else that the build reads
changed), ``make signoff`` found every flow stage up to date, built the
views again and ran the sign-off command and the own checks. Then
``signoff run signoff/phlox_sed.toml --release`` ran every check against
the release bars, with ``signoff/pending`` and ``tb/pending`` empty. Eight
threads, no other run on the machine.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   8 passed, 0 failed
   make signoff exit 0 after 1867 s

   signoff run signoff/phlox_sed.toml --release -j 8
   PASS  drc          3 of 3 items passed, 731 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   SIGNOFF PASS phlox_sed: 30 passed; not applicable: frozen, antenna, levels, faults
   release exit 0 after 783 s

``make signoff`` took 31 minutes (views 10, sign-off command 16, own
checks 4) and the release run 13 minutes. The figures are those
of run r15's database, listed in its record and in the README's targets
table. The release is tagged ``v1.0`` at commit 4872bc5.

Not checked
-----------

- A clean checkout of commit 4872bc5 built from an empty folder: the flow
  stages were those of run r15, whose inputs are the same. Because the
  clock tree stage's mirroring pass does not repeat exactly (run r15), such
  a build can fail the rebuilt check.
- The notes of the sign-off command are listed in the README, section What
  release 1.0 checked and what it did not.
