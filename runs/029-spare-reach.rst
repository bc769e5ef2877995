Run 029: every cell within reach of a spare island, after release 1.3
=====================================================================

Release 1.3 (run 027) missed the spare reach on one cell: the repair buffer ``wire21194`` on chain
6's scan-out net was legalized into the far end of the 40 um channel between ``u_wt_ram2`` and
``u_wt_ram3``, 161.9 um from the nearest island. Commit 77caa21 adds to the spares stage a hard
placement blockage over every row segment farther than ``spare_reach`` less ``spare_block_margin``
(150 - 5 = 145 um) from the centre of every island, measured as ``make check-spares`` measures it.
The stage fails where the blockages would cover more than ``spare_block_limit`` (1%) of the rows;
with the limit set to 0.1% in a scratch copy it failed as it must (``spares: FAIL blockages over
0.15% of the rows, over spare_block_limit``).

The base and the ECO revision were built in a working build from that commit, with four threads and
eight for routing, starting from a copy of run 027's build, so that the stages up to global
placement were rerun from their stamps and gave the same bytes (``6_place.odb``).

What the stage blocks
---------------------

``spares: 44 placement blockages over 1055 um of rows out of 145 um of every island, 0.15% of
692680 um of rows``. They cover the far ends of both 40 um channels between the weight macros
(x = 1317.1 to 1345.0 um; y = 11.3 to 79.4 um in the south row and 1455.3 to 1534.7 um in the north
row) and five slivers of under 2 um at the west core edge beside the corner-turn banks.

Judged at detailed placement before the rest of the flow: the buffer moved to (1333.0, 79.4), just
above the blockage, and the farthest cell was 144.0 um from an island. The clock tree stage's log then
differed from run 027's only in the placement's wire length (37 um less).

Base
----

Global routing had no overflow. The clock ECO stage put stages ahead of 40 capture leaves (36 in
run 024) and read +0.096 ns of setup at slow on the routed wires (+0.098 ns in run 024).

::

   SIGNOFF PASS fdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed against the figures of runs 024 and 025, and ``lock`` passed in the checkout.
``make check-spares``: ``spares: PASS``, farthest cell 143.1 um (161.9 um in run 027).
``make check-clocks``: PASS in every mode at slow and fast, ``core_clk`` skew 0.536 ns and insertion
2.293 ns at slow.

.. list-table:: Sign-off figures of the base (ns, mW)
   :header-rows: 1

   * - Figure
     - Run 027 (release 1.3)
     - Run 029
   * - Setup, ``func133`` at slow
     - +0.058
     - +0.085
   * - Setup, ``func`` at slow
     - +0.891
     - +0.918
   * - Setup, ``shift`` at slow
     - +2.706
     - +2.805
   * - Hold at slow, typical, fast (every mode)
     - +0.220, +0.113, +0.026
     - +0.213, +0.108, +0.023
   * - Power, sustained workload, 120 MHz, typical, ``func``
     - 54.03
     - 54.04
   * - Clock-pin slew at typical (ps)
     - 131.6
     - 133.5
   * - IR drop
     - 0.076%
     - 0.070%
   * - Placed cells
     - 59,167
     - 59,173

ECO revision
------------

The ECO stage used the same 35 spares on the new base, with no cell added or moved, and routed 100
nets.

::

   SIGNOFF PASS fdu_eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` passed: 0 cells added, removed, resized or moved, 115 nets rerouted. Setup in
``func133`` at slow +0.085 ns, in ``func`` +0.918 ns; hold at slow, typical and fast +0.213,
+0.108 and +0.021 ns (+0.0006 ns at fast in run 025); power 54.04 mW; clock-pin slew 133.5 ps; IR
drop 0.070%. ``make check-spares``: ``spares: PASS``, farthest cell 143.1 um. ``make check-clocks``:
PASS in every mode. ``make eco-xor``: PASS, the same nine metal and via layers differ
(Metal1 to Metal5, Via1 to Via4), no base layer.

Not run
-------

Afterwards ``make scan-sim`` and ``make xcheck`` ran on the base's final netlist: ``SCAN PASS: 8
chains, 6157 flops`` and ``XCHECK PASS``, without their faults; neither ran on the ECO revision's
netlist.

This is a working build, not a release: ``make release`` from a clean clone, the hand-off views
and their checks, ``power-breakdown`` and the kit's extra DRC rules have not run on these layouts.
