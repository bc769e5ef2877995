Kildare-FDU runs
================

Each run that decided something has a record beside this table. Slacks are in ns at the slow corner
in ``func`` with 5% derate and the specified uncertainty, on ``core_clk`` unless stated. Area is the
standard-cell area without macros. ``signoff.csv`` holds the figures that sign-off's ``record`` check
compares each run with. It is written by ``scripts/record_figures.py`` from the reports of passing
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
   * - 001
     - c58cb28
     - detailed placement, ideal clocks
     - +0.772
     - 0
     - -0.372
     - 0 (estimate)
     - not run
     - 0.817
   * - 002
     - dd008b9
     - GDS, whole sign-off (FAIL: one clock-pin slew)
     - +0.262
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 0.933
   * - 003
     - 508451b
     - clock ECO on run 002, whole sign-off (PASS)
     - +0.262
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 0.933
   * - 004
     - 508451b
     - make signoff from a clean clone (29 pass; record not yet committed in that clone)
     - +0.262
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 0.933
   * - 005
     - 4965f9c
     - make signoff on a new machine, sign-off 1.6d (PASS, 30 checks)
     - +0.262
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 0.933
   * - 006
     - 1a1fff8
     - ECO on run 005's routed database, whole sign-off of the ECO revision (PASS, 30 checks)
     - +0.262
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 0.933
   * - 007
     - 4c46e2c
     - make signoff of both revisions from a clean clone (PASS, PASS)
     - +0.262
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 0.933
   * - 008
     - ab38117
     - the kit's extra DRC rules on the GDS of runs 005 and 006 (PASS, 862 rules, both revisions)
     - -
     - -
     - -
     - -
     - 0 (862 rules)
     - -
   * - 009
     - f3f1dc7
     - make release of both revisions from a clean clone, release 1.0 (PASS, PASS under --release)
     - +0.262
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 0.933
   * - 010
     - 14e1b47 and later
     - base with spare islands, builds a to i, whole sign-off of build i (PASS, 30 checks, on its second run)
     - +0.386
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 0.967
   * - 011
     - 14e1b47 and later
     - metal-only ECO on run 010's build i, whole sign-off of the ECO revision (all 30 but record), layer XOR (PASS)
     - +0.386
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 0.967
   * - 012
     - 7f94f64
     - the kit's extra DRC rules on the GDS of runs 010 and 011, the same files as run 013's (PASS, 862 rules, both revisions)
     - -
     - -
     - -
     - -
     - 0 (862 rules)
     - -
   * - 013
     - 7f94f64
     - make release of both revisions from a clean clone, release 1.1 (PASS, PASS under --release); hand-off views the same as a second build's
     - +0.386
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 0.967
   * - 014
     - 2334897
     - power breakdown of release 1.1's base (63.76 mW) and clock sizing trials at the tree stage
     - -
     - -
     - -
     - -
     - -
     - 0.967
   * - 015
     - aabf45d
     - base with the clock sizing, four builds; build d whole sign-off (all 29 but the record), 53.36 mW
     - +0.368
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 0.923
   * - 016
     - aabf45d
     - metal-only ECO on run 015's base, whole sign-off (all 30 but the record), 53.37 mW, layer XOR (PASS)
     - +0.368
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 0.923
   * - 017
     - aabf45d
     - make release of both revisions from a clean clone, release 1.2 (PASS, PASS under --release); hand-off views the same as a second build's
     - +0.368
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 0.923
   * - 018
     - aabf45d
     - the kit's extra DRC rules on the GDS of runs 015 and 016, the same files as run 017's (PASS, 862 rules, both revisions)
     - -
     - -
     - -
     - -
     - 0 (862 rules)
     - -
   * - 019
     - 6717853, 52a0a97
     - release 1.2's routed base timed in func133 (-0.465 ns in sign-off's timing, 375 endpoints, all SRAM read paths); skew trials on its tree database
     - +0.368
     - 0
     - +0.056 (fast)
     - 0
     - -
     - 0.923
   * - 020
     - 52a0a97
     - base at 7.5 ns, first useful-skew version: func133 +0.047 ns, skew 0.733 ns (FAIL)
     - +0.880
     - 0
     - +0.012 (fast)
     - 0
     - not run
     - 0.924
   * - 021
     - 171e304, 1c50956 (clock ECO stage)
     - base at 7.5 ns, second version: skew 0.502 ns, func133 -0.172 ns on two corner-turn banks (FAIL)
     - +0.661
     - 0
     - +0.035 (fast)
     - 0
     - not run
     - 0.926
   * - 022
     - 48127a8 (build d), 602d4f4 (build e)
     - base at 7.5 ns, third version with the routed setup step and the whole-net repair; build e whole sign-off: all but slack (func133 -0.022 ns) and record
     - +0.811
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 0.925
   * - 023
     - 602d4f4
     - metal-only ECO on run 022's base, whole sign-off: all but slack (func133 -0.022 ns) and record; frozen PASS
     - +0.811
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 0.925
   * - 024
     - 49f3520
     - capture-leaf stages on run 022's routed base: func133 +0.098 ns (own timer); whole sign-off of the base: all 29 but the record (+0.058 ns, 54.03 mW)
     - +0.931
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 0.925
   * - 025
     - 3759e55
     - metal-only ECO on run 024's base, whole sign-off: all 30 but the record; layer XOR (PASS); hold at fast +0.0006 ns
     - +0.891
     - 0
     - +0.0006 (fast)
     - 0
     - 0
     - 0.925
   * - 026
     - 3759e55
     - hand-off views of runs 024 and 025 with their checks, self-tests and trial (PASS, both revisions); working build, not a release
     - -
     - -
     - -
     - -
     - -
     - -
   * - 027
     - 6a35088
     - release 1.3 from a clean clone: ``SIGNOFF PASS`` under ``--release`` for both revisions (29 and 30 passed); every own check but ``check-spares`` (one cell 161.9 um from an island) passed; layouts and 19 views a revision the same as runs 024 to 026
     - +0.891 (``func133`` +0.058)
     - 0
     - +0.026 (fast); ECO +0.0006
     - 0
     - 0
     - 0.925
   * - 028
     - 6a35088
     - the kit's extra DRC rules on the GDS of runs 024, 025 and 027: PASS for both revisions, 862 rules, 0 markers (2 h 46 min and 2 h 49 min on three cores each)
     - -
     - -
     - -
     - -
     - 0
     - -
   * - 029
     - 77caa21
     - placement blockages over the rows out of every spare island's reach, working build, both revisions: ``SIGNOFF PASS`` (30 and 31 passed), ``check-spares`` PASS (farthest cell 143.1 um), ``func133`` +0.085 ns; not a release
     - +0.918 (``func133`` +0.085)
     - 0
     - +0.023 (fast); ECO +0.021
     - 0
     - 0
     - 0.925
   * - 030
     - 9758115
     - the design faults' new base and ECO revision, working build: four flow faults fixed on the way; ECO sign-off under ``--release`` passes every check but ``record`` (figures moved; recorded at c5657af)
     - +0.969 (``func133`` +0.136)
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 0.924
   * - 031
     - 045f9e0
     - release 1.4's base from a clean clone: ``SIGNOFF PASS fdu: 29 passed`` under ``--release`` after the record of its new figures; own checks, hand-off views and their checks pass; ECO part stopped
     - +0.969 (``func133`` +0.136)
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 0.924
   * - 032
     - 6beb056
     - release 1.4 from a clean clone: ``SIGNOFF PASS`` under ``--release`` for both revisions (29 and 30 passed); every own check, hand-off check, self-test and trial passed; layouts and 19 views a revision the same as runs 030 and 031
     - +0.969 (``func133`` +0.136)
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 0.924
   * - 033
     - 6beb056
     - the kit's extra DRC rules on release 1.4's GDS (the same files as run 032's): PASS for both revisions, 862 rules, 0 markers (4 h 45 min and 4 h 48 min on three cores each)
     - -
     - -
     - -
     - -
     - 0
     - -
