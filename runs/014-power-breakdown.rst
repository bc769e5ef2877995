Run 014: power breakdown of release 1.1 and clock sizing trials
==============================================================

``make power-breakdown`` read sign-off's power run of release 1.1's base, from the clean-clone build
of run 013 (``build/signoff/fdu``: 63.76 mW, ``power/instances.tsv``, the gate-level activity and the
final database). It writes ``reports/power_breakdown.txt``, and ``runs/014-power-breakdown.txt`` is
an excerpt of it. Its rows add up to sign-off's ``power_mw`` and to each of its class figures, or it
fails. ``make power-breakdown-selftest`` drops one flop's row from the power table and shows it
failing with ``1 instances of the netlist have no power row``.

.. list-table:: Release 1.1 base (run 013's sign-off)
   :header-rows: 1

   * - Class
     - mW
   * - Clock
     - 22.75
   * - Sequential
     - 19.76
   * - Combinational
     - 13.55
   * - Macro
     - 7.70
   * - Total
     - 63.76

Of the clock power, 13.15 mW is in the 1,204 leaf buffers, 8.07 mW in the 350 buffers above them,
1.11 mW in the tree builder's 374 dummy loads and 0.23 mW in the 107 clock gates. Every buffer but
the 37 spare-flop leaves is ``sg13g2_buf_16``. Of the 6,157 flops, 1,844 are clocked while their
output changes in under 1% of their clocked cycles (3.92 mW), 327 of them in the input parser
(1.55 mW). The 99 spare flops take 0.54 mW. The SRAMs' enables are high in these fractions of the
cycles, which match the read and write counts of the architecture on this workload:

.. list-table::
   :header-rows: 1

   * - Macros
     - Memory enable
     - Read enable
     - Write enable
     - mW each
   * - Weight store, 0 to 3
     - 0.420
     - 0.408
     - 0.012
     - 1.50
   * - Corner turn, banks 0 and 1
     - 0.283
     - 0.226
     - 0.057
     - 0.39
   * - Corner turn, banks 2 and 3
     - 0.226
     - 0.181
     - 0.045
     - 0.27
   * - Output FIFO (write port, read port)
     - 0.204
     - 0.245
     - 0.204
     - 0.38

A simulation of the ``workload`` run with counters on each macro (not committed) found every read
captured before the macro's next read, and no read in a stalled cycle. It also found the macros'
address and write-data inputs toggling in idle cycles, because one address and one write-data bus
serve all banks of a memory. The counters gave toggles only, no power.

Clock sizing trials
-------------------

``scripts/clock_sizing_trial.tcl`` applied the steps of ``flow/clock_sizing.tcl`` to release 1.1's
clock-tree database (``8_cts.odb`` of run 013) at the slow corner, and ``scripts/power_estimate.tcl``
estimated each result at the typical corner, with placement parasitics and run 013's sign-off
activity. ``scripts/check_clocks.tcl`` gave skew and insertion at slow from the same parasitics.

.. list-table::
   :header-rows: 1

   * - Steps
     - Estimate (mW)
     - Insertion (ns)
     - Skew (ns)
   * - none (release 1.1)
     - 64.5
     - 2.389
     - 0.511
   * - dummy loads removed
     - 62.8
     - 2.387
     - 0.521
   * - and leaves sized
     - 55.0
     - 2.393
     - 0.529
   * - and branches to ``sg13g2_buf_8``, above macros too, macros unchecked
     - 54.5
     - 2.390
     - 0.448
   * - and branches to ``sg13g2_buf_8``, none above a macro or a clock gate
     - 54.3
     - 2.385
     - 0.496
   * - and branches to ``sg13g2_buf_8``, macros checked, gates passed through
     - 54.3
     - 2.393
     - 0.440
   * - and branches from ``sg13g2_buf_8`` to ``sg13g2_buf_4`` the same way
     - 54.2
     - 2.393
     - 0.389

The last two rows are the method of ``flow/clock_sizing.tcl`` as committed. The first two were
built and routed (run 015) and show how the branches above the clock gates decide the skew.

The estimate reads 0.7 mW above sign-off on release 1.1. A uniform change of every leaf to
``sg13g2_buf_4`` on the routed release 1.1 database, with sign-off's slow parasitics, gave 0.650 ns
of skew, over the 0.6 ns limit, which is why the sizing keeps each clock's latest arrival.

An outside check of the plan repeated the leaf and branch sizing on the routed release 1.1 database
with the dummy loads left in, then timed the result on sign-off's extracted parasitics. It found
the skew at 0.597 ns there, against 0.469 ns from placement parasitics, and the latest register
31 ps later. The placement estimate is therefore not enough to judge skew, and the rebuilt base is
judged on routed parasitics (run 015).
