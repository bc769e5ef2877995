Run 032: release 1.4
====================

A fresh clone of commit 6beb056, with an empty build folder outside the working tree and HOME set to
a new folder, ran ``make release SIGNOFF_JOBS=6`` with the default thread counts (4, and 8 for
routing), from 19:02 to 22:55 UTC (3 h 53 min), and ended with status 0. The two runs of run 033
shared the machine throughout, on three cores each. Commit 6beb056 changes only the plan and the
interface after 9758115, so every input of both builds is that of runs 030 and 031.

The longest base stages were the clock ECO on the routed base (2,165 s), detailed routing (1,191 s),
global routing (769 s), the clock tree (504 s) and the final stage (364 s). The ECO revision's own
stage took 760 s.

Verdicts
--------

::

   SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fdu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports carry ``"release": true``, and ``record`` passed in both, against the figures recorded
at commits 168e8e5 and c5657af. Sign-off's ``lock`` check found no specification copy beside the
clone and was not applicable, as in every earlier release run.

Every figure in both reports but the RTL simulation's run time equals that of the passing sign-offs
of run 031 (base, ``build/signoff/fdu-rerun``) and run 030 (ECO revision,
``build/signoff/fdu_eco-rerun``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup, worst over modes and corners (``func133`` at slow)
     - +0.136 ns
     - +0.136 ns
   * - Hold, worst (fast)
     - +0.022 ns
     - +0.022 ns
   * - Power on the sustained workload, 120 MHz, typical, ``func``
     - 54.09 mW
     - 54.11 mW
   * - IR drop
     - 0.075%
     - 0.075%
   * - Logic cells synthesized (sign-off's ``synth_cells``)
     - 77,654
     - 77,528
   * - Timed endpoints; excepted endpoints
     - 43,493; 4,032
     - 43,493; 4,030
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 137
   * - ``equiv``
     -
     - 6,055 of 6,055 registers and 2,068 of 2,068 macro inputs proved, with ``scan_en`` at 0
   * - Frame cycles on the sustained workload
     - 4,096
     - 4,096

Same bytes as runs 030 and 031
------------------------------

Every base database from scan insertion to detailed routing (``1_scan.odb`` to ``10_route.odb``),
the base's ``fdu_final.odb`` and GDS, and the ECO revision's ``11_eco.odb``, ``fdu_final.odb``,
``fdu_final.def``, ``fdu_final.v``, synthesized netlist and GDS have the same sha256 as run 031's
(base) and run 030's (ECO revision). As in run 027, the base's ``11_eco.odb`` (the clock ECO stage's
output) differs from run 031's while the final stage's output is the same; the cause was not read.
The GDS files have sha256 ``2f0ac00f...`` (base) and ``3426a28f...`` (ECO revision), the files that
run 033 checked with the kit's extra rules. The release picture that ``make release-picture`` drew
in the clone has the same bytes as ``030-layout.png``.

Own checks
----------

Each ran in the clone with its self-test or fault, for both revisions:

- ``check-clocks``: PASS in every mode at slow and fast, on each corner's own parasitics.
  ``core_clk`` insertion 2.323 ns and skew 0.564 ns at slow in both revisions; ``out_clk`` 0.653 ns
  and 0.034 ns (base), 0.654 ns and 0.035 ns (ECO). The self-test failed at a 0.01 ns limit, as it
  must.
- ``scan-chains``: PASS, and its self-test failed on a cut chain, as it must.
- ``scan-sim``: ``SCAN PASS: 8 chains, 6153 flops``, and the cut chain of its fault failed alone.
- ``xcheck``: PASS, and the lost reset of its fault was caught.
- ``check-spares``: PASS in both revisions, 99 islands, 2.92% of the cell area, farthest cell
  142.7 um. The ECO revision uses 49 spares and three spare diodes (antennanp 3, buf 1, inv 13,
  mux2 2, nand2 5, nand3 4, nand4 2, nor2 7, nor4 4, sdfrbpq 1, xnor2 5, xor2 4). The self-test
  caught its damaged copies.
- ``power-breakdown``: 54.09 mW (base) and 54.11 mW (ECO) in 12 units, adding up to sign-off's
  figures; its self-test failed on a table without one flop, as it must.
- ``eco-xor``: PASS, nine metal and via layers differ (Metal1 to Metal5, Via1 to Via4), no base
  layer; its self-test failed on a moved cell.

Hand-off views
--------------

``make handoff``, ``handoff-check``, its self-test, the trial top and its fault, and
``handoff-sums`` ran for both revisions: 19 of 19 views present for each, ``handoff: PASS`` and
``accuracy: PASS``, 24 of 24 faults and 5 of 5 altered arcs and constraints caught, and the trial
top passed with the slow models of ``func`` and of ``func133``. Each timing model was written in a
session of its own corner: the base's ``core_clk`` insertion in the models is 2.117 ns at slow,
1.406 ns at typical and 1.011 ns at fast.

After the run, ``make compare-views`` in the clone gave ``compare-views: PASS, 19 views the same``
for the base against run 031's views and for the ECO revision against run 030's, and its self-test
judged 6 of 6 cases as they must be in each revision. The accuracy summaries of both revisions have
the same bytes as those builds'. ``032-handoff-sums.txt`` gives the sha256 of every view.

Two views now differ from release 1.3's pattern between the revisions:

- The LEF of the ECO revision differs from the base's in the antenna figures of ``scan_en`` alone
  (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA`` and ``ANTENNAGATEAREA``), because the
  ECO's rewrite read takes ``scan_en`` into a spare NOR. Every pin's place and layer is the same.
- The resolved SDC files of the two revisions are now the same: the ``out_clk`` port delays refer to
  the same register in both.
