Run 017: release 1.2
====================

A fresh clone of commit aabf45d, with an empty build folder outside the working tree and HOME set to
a new folder, ran ``make release SIGNOFF_JOBS=6`` with the default thread counts (4, and 8 for
routing), from 08:43 UTC. The two runs of run 018 shared the machine throughout, on three cores
each, and so did the working build's own checks and hand-off views of run 016 for the first 35
minutes and a run of ``.ci/run`` for 15 minutes.

The longest base stages were the clock and hold ECO on the routed base (1,197 s), detailed routing
(761 s), global routing (294 s) and the clock tree with its sizing (283 s).

Verdicts::

   SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fdu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports carry ``"release": true``, and every figure but the RTL simulation's run time equals
that of runs 015 and 016. The ``goals`` check passed ``power_mw`` at 53.36 (base) and 53.37 (ECO)
against at most 57.0, the outline at 3,795,788 um2 and the frame cycles at 4,096. Sign-off's
``lock`` check found no specification copy beside the clone and was not applicable;
``signoff run --only lock`` in the project's checkout passed for both revisions (3 of 3 items),
which includes the locked testbench.

The clone's databases from the clock tree to the final one, and both GDS files, have the same bytes
as the working build's of runs 015 and 016. The GDS files have sha256 ``9975cd1b...`` (base) and
``6aae3c4f...`` (ECO revision), the files that run 018 checked with the kit's extra rules. The
release picture, ``runs/017-release.png``, has the same bytes as the working build's.

``make compare-views`` of the working build's views against the clone's gave ``PASS, 15 views the
same`` for each revision, and its self-test judged 6 of 6 cases as they must be.

Every own check of both revisions passed in the clone with its self-test or fault: ``check-clocks``,
``scan-chains``, ``check-spares``, ``power-breakdown``, ``scan-sim``, ``xcheck``, and for the ECO
revision ``eco-xor`` (nine metal and via layers differ, no base layer). The hand-off views of both
revisions passed ``handoff-check``, its self-tests and the trial top with its fault. The run ended
at 11:22 UTC, after 2 h 39 min, with exit status 0.
