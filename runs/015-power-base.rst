Run 015: base with the clock sizing
===================================

Four builds of the base were routed with versions of ``flow/clock_sizing.tcl``, each from the same
detailed placement as release 1.1 (``7_detail.odb`` has the same bytes). All used four threads, and
eight for routing. Skew and insertion are those of ``scripts/check_clocks.tcl`` at the slow corner
on the flow's extracted parasitics, over registers and macro clock pins.

.. list-table::
   :header-rows: 1

   * - Build
     - Branch sizing
     - Guard (ns)
     - Tree stage skew
     - Routed skew
     - Result
   * - a
     - to ``sg13g2_buf_8``, above macros too, macro pins unchecked
     - 0.02
     - 0.448 (estimate)
     - 0.585 before the clock ECO
     - passed skew; its final database was overwritten by build b
   * - b
     - to ``sg13g2_buf_8``, none above a macro or a clock gate
     - 0.02
     - 0.496 (estimate)
     - 0.612 after the clock ECO
     - FAIL, skew over 0.6 ns
   * - c
     - as b
     - 0.05
     - not read
     - 0.625 after the clock ECO (``func`` and ``shift``)
     - FAIL, skew over 0.6 ns
   * - d
     - to ``sg13g2_buf_8`` and then to ``sg13g2_buf_4``, macro pins checked, gates passed through
     - 0.02
     - 0.389 (estimate)
     - 0.484 before the clock ECO, 0.482 after
     - PASS

Builds b and c held the branches above the clock gates at ``sg13g2_buf_16``, so the lanes' gated
registers, the earliest of the tree, stayed early while smaller leaves unloaded their parents, and
the skew grew past the limit. A larger guard did not help, since it acts on the latest registers.
Build d sizes those branches as well and steps them once more to ``sg13g2_buf_4``, which moved the
earliest registers from 1.636 to 1.801 ns. Build d is the committed flow. Its tree stage logged:

::

    clock sizing: removed 374 dummy loads
    clock sizing: leaf buffers now sg13g2_buf_4 1148 sg13g2_buf_8 30 sg13g2_buf_16 6
    clock sizing: 154 branch buffers at sg13g2_buf_8
    clock sizing: 81 branch buffers at sg13g2_buf_4

Sign-off of build d (``make REVISION=base signoff-revision``) passed every check but ``record``,
whose figures were those of release 1.1: ``SIGNOFF FAIL fdu (not signed off): 29 passed; failed:
record``. The record was then written from this run and the ECO revision's (run 016) by
``scripts/record_figures.py``. Every own check passed: ``make check-clocks`` in both modes at both
corners, ``scan-chains``, ``check-spares``, ``power-breakdown`` and their self-tests, ``scan-sim``,
``xcheck``, the hand-off views and their checks.

.. list-table:: Base, release 1.1 (run 013) against build d
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Build d
   * - Power on the sustained workload (mW)
     - 63.76
     - 53.36
   * - Clock (mW)
     - 22.75
     - 12.47
   * - Sequential (mW)
     - 19.76
     - 19.65
   * - Combinational (mW)
     - 13.55
     - 13.54
   * - Macro (mW)
     - 7.70
     - 7.70
   * - Setup slack, slow (ns)
     - +0.386
     - +0.368
   * - Hold slack, slow and fast (ns)
     - +0.232, +0.046
     - +0.251, +0.056
   * - ``core_clk`` insertion and skew, slow (ns)
     - 2.238, 0.577
     - 2.284, 0.482
   * - Worst clock-pin slew, typical (ps)
     - 61.5
     - 128.3
   * - Placed cells
     - 59,448
     - 59,094
   * - Cell area (mm2)
     - 0.967
     - 0.923
   * - Hold cells added on the routed base
     - 105
     - 116
   * - Static IR drop
     - 0.073%
     - 0.066%

The clock-pin slew at typical roughly doubled, to 128 ps against sign-off's limit of 150 ps, because
the leaves are smaller. ``flow/clock_eco.tcl`` moved nine distant sinks onto leaves after routing,
one of them 150 um away, as in release 1.1, and no check in the flow limits that move by the leaf's
size. Sign-off's clock slew check is what holds it.

The exceptions now cover 3,980 endpoints, two fewer than in release 1.1, of 29,115 timed endpoints.
The breakdown of build d is in ``build/flow/reports/power_breakdown.txt``: clock power fell in every
unit, and the leaf buffers now take 6.15 mW and the buffers above them 5.92 mW.
