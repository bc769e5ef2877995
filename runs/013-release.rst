Run 013: release 1.1
====================

A fresh clone of commit 7f94f64, with an empty build folder outside the working tree and HOME set to a
new folder, ran ``make release`` with the default thread counts (4, and 8 for routing). That is
``make signoff`` with sign-off's release bars: each revision was built from the RTL to GDS, judged
by ``signoff run --release``, put through the project's own checks, and given its hand-off views
with their checks, self-tests, trial top and checksums. The run took 2 h 29 min (8,945 s) of wall time, from
01:42 to 04:11 UTC. The two runs of run 012 shared the machine throughout, on three cores each, and so
did a rebuild of the working build's hand-off views for the first 17 minutes.

The longest base stages were the clock and hold ECO on the routed base (1,014 s), detailed routing
(915 s) and global routing (510 s). The ECO revision's metal-only stage took 501 s.

Verdicts::

   SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fdu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports carry ``"release": true``. Sign-off's ``lock`` check compares the project's copy of the
specification's limits with the specification's own copy, which a clone outside the project's
workspace does not have, so it reported ``there is no ../shared/lock, so nothing was compared`` and
was not applicable. ``signoff run signoff/fdu.toml --only lock`` and the same for
``signoff/fdu_eco.toml``, run in the project's checkout on the same commit, both passed (2 of 2
items). The ``goals`` check passed the outline of the locked limits, ``die_area_um2`` 3,795,788 um2
against at most 3,795,800, and ``bench_frame_cycles`` 4,096 against at most 4,096. Sign-off left the
kit's extra DRC rules out, as it does at a release of over 10,000 cells; run 012 ran them on the
same two GDS files.

The project's own checks, each from this run's log:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - ``make check-clocks``, and its self-test
     - PASS, 2.238 ns insertion and 0.577 ns skew on ``core_clk`` (slow); self-test fails on a
       0.01 ns skew limit
     - PASS, the same figures; self-test as the base
   * - ``make scan-chains``, and its self-test
     - PASS, 8 chains; self-test fails on a cut chain
     - PASS; self-test as the base
   * - ``make check-spares``, and its self-test
     - PASS, 99 islands, 2.79% of the cell area, farthest cell 140.3 um; 3 of 3 damaged copies
       caught
     - PASS, 37 spares used; 3 of 3 damaged copies caught
   * - ``make eco-xor``, and its self-test
     -
     - PASS, 9 metal and via layers differ, no base layer; self-test fails on a moved
       ``sg13g2_buf_16`` (Activ, GatPoly, Cont, pSD) and on an unreadable file
   * - ``make release-picture``
     - drawn, the same bytes as run 010's picture (sha256 ``813aa6d3...``)
     -
   * - ``make scan-sim``, and its fault
     - SCAN PASS, 8 chains, 6,157 flops; the cut chain 2 fails and no other
     - SCAN PASS, 8 chains, 6,157 flops; the cut chain 2 fails and no other
   * - ``make xcheck``, and its fault
     - XCHECK PASS; the lost reset is caught
     - XCHECK PASS; the lost reset is caught
   * - ``make handoff-check``, and its self-tests
     - PASS; 20 of 20 deliberate faults and 3 of 3 altered arcs caught
     - PASS; 20 of 20 deliberate faults and 3 of 3 altered arcs caught
   * - ``make handoff-trial``, and its fault
     - PASS; fails on the raw model with plain supply pins
     - PASS; fails on the raw model with plain supply pins

The rebuilt layouts are the same as the working build's of runs 010 (build i) and 011: the
databases of every stage from placement to the ECO, and both GDS files, have the same sha256
(``344ca1cf...`` base, ``400201221...`` ECO). The figures below are therefore those of runs 010 and
011, now on a release run.

.. list-table:: Figures of run 013
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack, slow (ns)
     - +0.386
     - +0.386
   * - Hold slack, fast (ns)
     - +0.046
     - +0.046
   * - Power on the workload (mW)
     - 63.76
     - 63.77
   * - Placed cells
     - 59,448
     - 59,448
   * - Wire length (um)
     - 2,908,024
     - 2,914,508
   * - Static IR drop
     - 0.073%
     - 0.073%
   * - Coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - Mutants caught, all and control
     - 86.7%, 95%
     - 90%, 95%
   * - ECO cells added, moved; nets rerouted
     -
     - 0, 0; 112

Reproducible views
------------------

The working build's hand-off views of both revisions were built again in this session, in
``build/handoff`` of the working tree, from its own databases. ``make compare-views`` compared each
revision's 15 views with this run's by their checksums::

   base: compare-views: PASS, 15 views the same
   eco:  compare-views: PASS, 15 views the same

``make compare-views-selftest`` on the working build's base views judged 6 of 6 cases as they must
be: an unaltered copy passed, and the comparison failed on an altered byte with its new sum listed,
an altered byte under the old sum, a missing view, an unreadable line in the checksum list, and a
missing list. The two
builds ran on one machine with one set of tools; a build on another machine was not run.

In the same session, ``.ci/run`` on a fresh clone of commit 29c4031 (this record's first commit),
with HOME set to a new, empty folder, passed in about 17 minutes.

What was not run here: the kit's extra DRC rules (run 012), a density check, and any check inside
the kit's SRAM macros.
