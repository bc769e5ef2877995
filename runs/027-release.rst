Run 027: release 1.3
====================

A fresh clone of commit 6a35088, with an empty build folder outside the working tree and HOME set to
a new folder, ran ``make release SIGNOFF_JOBS=6`` with the default thread counts (4, and 8 for
routing), from 19:47 UTC. The two runs of run 028 shared the machine throughout, on three cores
each, and so did one run of ``scripts/path_groups.tcl`` on four threads for about 10 minutes.

The longest base stages were the clock ECO on the routed base (1,574 s), detailed routing (920 s),
the clock tree with its skew steps and sizing (484 s), global routing (316 s) and the final stage
(274 s). The ECO revision's own stage took 218 s.

Verdicts
--------

::

   SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fdu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports carry ``"release": true``. Every figure in both reports but the RTL simulation's run
time equals that of runs 024 (base) and 025 (ECO revision):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup, worst over modes and corners (``func133`` at slow)
     - +0.058 ns
     - +0.058 ns
   * - Setup, ``func`` at slow
     - +0.891 ns
     - +0.891 ns
   * - Hold, worst (fast)
     - +0.026 ns
     - +0.0006 ns (``func`` and ``func133``)
   * - Power on the sustained workload, 120 MHz, typical, ``func``
     - 54.03 mW
     - 54.04 mW
   * - Clock-pin slew at typical
     - 131.6 ps
     - 131.6 ps
   * - IR drop
     - 0.076%
     - 0.076%
   * - Placed cells, logic cells synthesized
     - 59,167; 41,776
     - 59,167; 41,663
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 107
   * - Coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - Frame cycles on the sustained workload
     - 4,096
     - 4,096

Sign-off's ``lock`` check found no specification copy beside the clone and was not applicable, as in
releases 1.1 and 1.2.

Same bytes as the working build
-------------------------------

Every base database from scan insertion to detailed routing (``1_scan.odb`` to ``10_route.odb``),
the base's ``fdu_final.odb``, ``fdu_final.def``, ``fdu_final.v`` and GDS, and the ECO revision's
``fdu_final.odb`` and GDS have the same sha256 as the working build's of runs 024 and 025. The
base's ``11_eco.odb``, the clock ECO stage's output, differs from the working build's, while its log
is the same line for line but for run times and the final stage's output is the same; the cause
was not read. The GDS files have sha256 ``8ac124c6...`` (base) and ``268b85ff...`` (ECO revision),
the files that run 028 checked with the kit's extra rules.

Own checks
----------

Each ran in the clone with its self-test or fault, for both revisions:

- ``check-clocks``: PASS in every mode at slow and fast. ``core_clk`` skew 0.539 ns and insertion
  2.298 ns at slow in both revisions; ``out_clk`` 0.048 ns and 0.657 ns (base), 0.049 ns and 0.653 ns
  (ECO). The self-test failed at a 0.01 ns limit, as it must.
- ``scan-chains``: PASS, and its self-test failed on a cut chain, as it must.
- ``scan-sim``: ``SCAN PASS: 8 chains, 6157 flops``, and the cut chain of its fault failed alone.
- ``xcheck``: PASS, and the lost reset of its fault was caught.
- ``power-breakdown``: 54.03 mW in 12 units, adding up to sign-off's figures; its self-test failed on
  a table without one flop, as it must.
- ``eco-xor``: PASS, nine metal and via layers differ (Metal1 to Metal5, Via1 to Via4), no base layer;
  its self-test failed on a moved cell.
- ``check-spares``: **FAIL** in both revisions; its self-test caught 3 of 3 damaged copies::

     spares: base islands 99
     spares: base spare_area_pct 2.91
     spares: base farthest_cell_um 161.9
     spares: FAIL base 1 cells lie over 150 um from the nearest island, farthest wire21194
     (sg13g2_buf_8) at 1336 62, 161.9 um

  The ECO revision gives the same, with 35 spares used (inv 8, mux2 2, nand2 4, nand3 3, nand4 2,
  nor2 1, nor4 4, o21ai 1, sdfrbpq 1, xnor2 5, xor2 4). Every other own check and hand-off step
  still ran after it. ``make release`` then ended at 22:30 UTC, after 2 h 43 min, with
  ``make: *** [Makefile:532: release] Error 2``, for this check alone.

The cell out of reach
---------------------

``wire21194`` is a wire buffer that ``repair_design`` adds in the detailed placement stage (it first
appears in ``7_detail.odb``). Read in the final database, it is one of six buffers on the scan-out
net of chain 6. That chain ends at the spare flop ``spare_i002_sdfrbpq_0`` in the south-east island,
at (2340, 113), and its port ``scan_out[6]`` lies at the west end of the south edge, at (487, 0):
about 1.9 mm of wire. The buffers run along the top of the south macro row (y = 212), and
legalization put this one at (1333, 60), inside the 40 um channel between ``u_wt_ram2`` (to
x = 1311.0) and ``u_wt_ram3`` (from x = 1351.2). The nearest island, number 91 at (1325.5, 224.0),
is 161.9 um away. The plan's Spare cells section already says that these channels hold no island
and that their far ends are up to about 200 um from one; until this release no cell had been placed
that deep in one. The target is every cell within about 150 um of an island, and the project's
check holds 150 um, so this is a miss. It was not seen in the working build because
``check-spares`` was not run there after run 024.

All 16 scan ports lie in the 100 um gap between ``u_ct_bank3`` and ``u_wt_ram2`` on the south edge
(x = 442 to 511), while the stitch stage cuts the ``core_clk`` flops into strips from west to east
and starts and ends each chain at the south edge of its own strip. The scan-in and scan-out nets of
the eastern chains therefore run up to about 1.9 mm along the south macro row, and their repair
buffers can land in the channels between its macros.

No fix was tried in this session. The one that the cause points to is a hard placement blockage
over the far part of each 40 um channel between the weight macros of one row, so that no stage can
put a cell out of an island's reach there. Spreading the scan ports along the south edge would
shorten those nets too, but it moves pins of the hand-off LEF. Either changes the base's placement,
and so needs a new base, ECO revision and release.

Hand-off views
--------------

``make handoff``, ``handoff-check``, its self-tests, the trial top and its fault, and
``handoff-sums`` ran for both revisions: 19 of 19 views present for each, ``handoff: PASS`` and
``accuracy: PASS``, 24 of 24 faults and 5 of 5 altered arcs and constraints caught, and the trial
top passed with the slow models of ``func`` and of ``func133``.

``make compare-views`` in the clone, against the working build's views of run 026, gave
``compare-views: PASS, 19 views the same`` for each revision, and its self-test judged 6 of 6 cases
as they must be. The sha256 of every view are therefore those of ``026-handoff-sums.txt``; they are
in the README. The accuracy summaries (``accuracy/summary.txt``) of both revisions have the same
bytes as run 026's too, and the integration notes now quote them.

The release picture, ``027-release.png``, is drawn by ``make release-picture`` from the clone's
base ``fdu_final.odb``.
