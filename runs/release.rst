Release 1.0
===========

RL1 is ``make release`` on commit 378ff52, run in the work folder of run F3
after that commit was checked out. The databases of F3 were taken as built,
because no input of any stage had changed since commit 77f69f6 (the commits
between them touch documents, make targets that build nothing, and the tool
notes). The sign-off then ran with ``--release`` on both configurations,
side by side, in about 21 minutes.

::

   --- release.log, commit 378ff52
   PASS  goals        3 of 3 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS hematite_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --- release_eco.log, commit 378ff52
   PASS  frozen       9 of 9 items passed
   PASS  goals        3 of 3 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS hematite_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars add the record check, which holds each run's main figures
within 2% of ``runs/signoff.csv`` (written by F3), and leave nothing open.
Every other check passed as in F3.

Notes of the release run that differ from F3:

* The DRC ran the kit's main rules only. The sign-off leaves the extra rules
  out of a release of over 10,000 cells, so they stand on F3, where they
  passed on both databases.
* The mutant survivors 1, 9, 11 and 26 are listed by the run as in F3, with
  the reasons given in the mutants record.
