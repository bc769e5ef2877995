Run 010: base with spare islands
================================

The base was built from the frozen RTL (commit 508451b) with the new stage ``flow/spares.py``
between global placement and scan stitching. The run went through eight builds, named a to h here,
in ``build/flow`` on the working tree. Each was stopped or judged as soon as a fault showed, and the
fault was fixed in the next. Global placement is the same as release 1.0's in every build, because
the spares come after it.

.. list-table:: Builds and what stopped each
   :header-rows: 1

   * - Build
     - Reached
     - Fault
     - Fix
   * - a
     - GDS, sign-off
     - ``make check-spares``: 11 repair buffers 150 to 197 um from an island (at the east edge
       south of the FIFO). Sign-off: ``antenna`` (a clock leaf net at ratio 213.41, limit 200,
       after the clock sink repair rerouted it) and ``electrical`` (two clock leaf buffers with 9
       loads)
     - Islands placed for reach over points every 10 um along the rows, not over the cells that
       exist at placement. The clock sink repair counts the sinks it plans before moving any, and
       repairs antennas on the nets it reroutes.
   * - b
     - GDS
     - review findings P1 to P4 of the design review: 67 of 98 spare flops on a register's
       tie-high reset, 68 on clock branch nets, islands laid over macros
     - Spare flops take the core reset. Islands move to fit clear of the macros. Two diodes an
       island.
   * - c to f
     - the clock tree
     - ``cts: no core_clk leaf with room within 150 um of spare_i095_sdfrbpq_0``; then a split of a
       full leaf that did not help, and a leaf buffer on a delay net (0.60 ns target latency)
     - A spare flop without a leaf in reach gets a leaf buffer of its own on a net that drives
       leaf buffers.
   * - g
     - GDS, both revisions' sign-off
     - Both failed only ``record``. ``make check-clocks``: ``clocks: FAIL func slow core_clk skew
       1.159 ns over 0.600 ns``. Eight spare flops had been hung on leaves of the macro tree
       (``clknet_leaf_17_core_clk``, arrival 1.071 ns against 1.9 to 2.2 ns for the registers).
     - Spare flops only on leaves of the register tree (``clknet_leaf_*_core_clk_regs``), and
       ``make check-spares`` fails any other leaf.
   * - h
     - GDS, sign-off
     - ``make check-clocks`` passed (0.577 ns of skew at slow). Sign-off failed ``slack``:
       ``hold/func/fast_1p32V_m40C: -0.009298 ns (at least 0), u_parser.weight_data[38]$_DFFE_PP_/Q
       to u_weight_store.u_wt_ram2.u_macro/A_DIN[38]; 2 of 12824 endpoints miss``. Build g had
       passed at +0.015 ns with the same repair, so the margin at the macro inputs was too thin.
     - The routed clock ECO stage extracts the routed wires, times hold at the fast corner and puts
       a delay cell at every endpoint under 0.03 ns, with every other cell locked, then routes
       those nets again.
   * - i
     - GDS, both revisions' sign-off
     - Every base check passed but ``record`` (``excepted_endpoints`` 3,982 against build g's
       3,980). The hold repair put 98 delay cells in its first round and 7 in its second, and the
       fast corner's hold slack rose to +0.046 ns.
     - ``runs/signoff.csv`` takes build i's figures.

Sign-off takes the spare islands without an entry. An ``[[allow]]`` entry for constant outputs
on ``spare_i*`` was tried and failed::

   FAIL  structure    6 of 7 items passed, 19 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_i*

because the spares' outputs have no net, so the structure check finds nothing to allow.

Build i's spare check, clock check and sign-off::

   spares: base islands 99
   spares: base spare_flops 99
   spares: base spare_area_pct 2.79
   spares: base farthest_cell_um 140.3
   spares: PASS
   clocks: func slow core_clk 5928 9 2.238 1.661 0.577 0.084
   clocks: PASS func slow, insertion within 2.7 ns, skew within 0.6 ns
   SIGNOFF FAIL fdu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``make scan-sim`` on build i's netlist shifted all eight chains, 6,157 flops, 99 of them spares.

.. list-table:: Base figures, release 1.0 (run 009) against build i
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010, build i
   * - Setup slack, slow (ns)
     - +0.262
     - +0.386
   * - Hold slack, fast (ns)
     - +0.036
     - +0.046
   * - Placed cells
     - 56,676
     - 59,448
   * - Cell area (um2)
     - 932,765
     - 967,084
   * - Wire length (um)
     - 2,836,729
     - 2,908,024
   * - Power on the workload (mW)
     - 61.34
     - 63.76
   * - Static IR drop (%)
     - 0.067
     - 0.073

The 99 spare flops are clocked on every cycle, so they add about 2.4 mW of clock power.
``runs/signoff.csv`` holds build i's base figures, written by ``scripts/record_figures.py``, which
refuses a report in which any check but ``record`` failed. A second full sign-off of the base with
the new record was started after it.
