Run 031: release 1.4, base from a clean clone
==============================================

A fresh clone of the layout commits of run 030, with an empty build folder outside the working tree
and HOME set to a new folder, ran ``make release SIGNOFF_JOBS=6`` with the default thread counts (4,
and 8 for routing). The run was restarted three times from its stamps as the faults of run 030 were
fixed, at commits 09e24b5 (clock ECO), 862586c and 045f9e0 (final stage). Each restart reran only
the stages whose inputs had changed. The final base is that of commit 045f9e0, and its
``fdu_final.odb`` has the same bytes as the working build's of run 030.

Base sign-off
-------------

The first sign-off of the base failed one check::

   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 4032, recorded as 4050 (within 0.02)
   SIGNOFF FAIL fdu (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The two pointer-reset synchronizers of the FIFO are gone, and with them 18 endpoints of the reset
pins' exceptions. ``scripts/record_figures.py`` wrote the run's figures to ``runs/signoff.csv``
(commit 168e8e5), and sign-off ran again on the same build under ``--release``, with four cores, in
``build/signoff/fdu-rerun``::

   SIGNOFF PASS fdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Sign-off figures of the base (ns, mW)
   :header-rows: 1

   * - Figure
     - Run 027 (release 1.3)
     - Run 031
   * - Setup, ``func133`` at slow
     - +0.058
     - +0.136
   * - Setup, ``func`` at slow
     - +0.891
     - +0.969
   * - Setup, ``shift`` at slow
     - +2.706
     - +1.619
   * - Hold at slow, typical, fast (every mode)
     - +0.220, +0.113, +0.026
     - +0.207, +0.114, +0.022
   * - Power, sustained workload, typical, ``func``
     - 54.03
     - 54.09
   * - Clock-pin slew at typical (ps)
     - 131.6
     - 110.8
   * - IR drop
     - 0.076%
     - 0.075%
   * - Placed cells; logic cells synthesized
     - 59,167; 41,776
     - 59,118; 41,788
   * - Coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%

The worst ``func133`` path is an SRAM read, ``u_wt_ram2`` into ``u_weight_store.capture[184]``. In
``shift`` the worst setup path now runs from ``core_rst_n``, which the test mode passes straight
through, into the synchronous reset of ``u_advance.weight_stage_valid[0]``.

Own checks on the base
----------------------

- ``check-clocks``: PASS in every mode at slow and fast, on ``build/handoff/base/fdu_slow.spef``
  and ``fdu_fast.spef``. ``core_clk``: insertion 2.323 ns and skew 0.564 ns at slow, 1.088 ns and
  0.310 ns at fast. ``out_clk``: 0.653 ns and 0.034 ns at slow, 0.292 ns and 0.021 ns at fast.
  The self-test failed at the 0.01 ns limit as it must.
- ``check-spares``: PASS, 99 islands, 2.92% of the cell area, farthest cell 142.7 um, no spare
  used. The self-test's damaged copies each failed.
- ``scan-chains`` and ``scan-sim``: ``SCAN PASS: 8 chains, 6153 flops``; the cut chain failed and
  no other.
- ``xcheck``: ``XCHECK PASS`` on the netlist, and its fault was caught.
- ``power-breakdown``: 54.09 mW in 12 units; the self-test failed on a table without one flop.
- Hand-off views: 19 of 19 present, ``handoff: PASS``, ``accuracy: PASS``, the self-test's 24
  damaged copies each failed, and the trial top passed in ``func`` and ``func133`` with its fault
  failing.

The ECO revision's part of the release run was stopped before it started, so that the machine's
cores served the ECO revision of the working build (run 030), which is made from a base with the
same bytes. The kit's extra DRC rules were not run on this layout.
