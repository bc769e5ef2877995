Run 019: release 1.2 in func133, before any change
==================================================

Release 1.2's routed base (commit aabf45d, the working build that run 017 matched byte for byte)
was timed in the new mode ``func133``, ``core_clk`` at 7.5 ns, at the slow corner with 5% derate and
250 ps of setup uncertainty. The constraints were those of commit 6717853, whose only change to the
paths of ``func`` is the crossing bound of 7.0 ns in place of 8.0 ns. Two timers were run:

- sign-off's timing group, ``signoff run signoff/fdu.toml --only timing``, which extracts its own
  parasitics;
- the project's ``flow/timing.tcl`` and ``scripts/path_groups.tcl`` on the flow's extracted
  parasitics (``fdu_final.spef``), which group the endpoints by kind.

Sign-off
--------

::

    FAIL  slack        59 of 60 items passed
            fail setup/func133/slow_1p08V_125C: -0.46544 ns (at least 0),
            u_weight_store.u_wt_ram1.u_macro/A_DOUT[16] to u_weight_store.capture[80]$_DFFE_PP_/D;
            375 of 12851 endpoints miss, by 67.45 ns in all
    PASS  parasitics, electrical, corners, constrained, exceptions, clocks, sdc

Setup in ``func`` and ``shift``, hold at both corners in every mode (worst +0.056 ns), the port
skew items of ``clocks`` and the crossing and reset bounds all pass. Only setup in ``func133``
fails.

Own timer
---------

Setup -0.439 ns, 371 failing endpoints, -64.69 ns in all; hold at slow +0.257 ns, at fast
+0.061 ns. Every failing endpoint is an SRAM read path, from an SRAM's data output to its capture
register:

.. list-table:: Failing endpoints by group (``scripts/path_groups.tcl``)
   :header-rows: 1

   * - SRAM
     - Endpoints
     - Worst (ns)
     - Total (ns)
   * - ``u_weight_store.u_wt_ram1``
     - 64
     - -0.439
     - -14.24
   * - ``u_weight_store.u_wt_ram2``
     - 64
     - -0.339
     - -11.31
   * - ``u_corner_turn.u_ct_bank3``
     - 32
     - -0.321
     - -8.45
   * - ``u_weight_store.u_wt_ram3``
     - 64
     - -0.308
     - -17.31
   * - ``u_corner_turn.u_ct_bank2``
     - 32
     - -0.305
     - -7.16
   * - ``u_corner_turn.u_ct_bank1``
     - 32
     - -0.143
     - -1.97
   * - ``u_corner_turn.u_ct_bank0``
     - 32
     - -0.124
     - -2.90
   * - ``u_weight_store.u_wt_ram0``
     - 51
     - -0.054
     - -1.36

The same script, run once more on every endpoint under 2.5 ns, gives the worst of the other kinds:

.. list-table:: Worst slack of each other kind, ``func133`` at slow (ns)
   :header-rows: 1

   * - Kind
     - Worst
     - Where
   * - Register to register, inside a unit
     - +0.080
     - delay rotator; fringe rotator +0.087, parser +0.208, lanes +0.622
   * - Register to SRAM input
     - +1.387
     - ``u_wt_ram1`` enable
   * - Clock-gate enables
     - over +2.5
     - none under 2.5 ns
   * - Advance copies to their loads
     - +0.969
     - to the delay rotator
   * - Port paths
     - +0.851
     - from ``frame_sync``; ``elem_ready`` over +2.5
   * - Paths across an SRAM channel
     - +1.969
     - between ``u_wt_ram3`` and the FIFO SRAM

The 20 worst paths are in ``019-worst-paths.txt``, written by ``scripts/worst_paths.py``. Every one
starts at an SRAM. The read access takes 6.73 to 6.78 ns with derate, the capture register's setup
0.32 to 0.345 ns, the uncertainty 0.25 ns and the logic before the capture register 0.16 to
0.20 ns: 7.49 to 7.53 ns of the 7.5 ns period before any skew. The SRAM's clock arrives after its
capture registers' clock, because the tree builder balanced each SRAM against the registers with
8 to 11 balancing buffers (0.9 to 1.25 ns) on the SRAM's branch; the lag is 0.35 to 0.47 ns on the
worst paths. The deficit is therefore where the SRAMs are clocked, not the logic.

Trial on the tree database
--------------------------

``scripts/clock_skew_trial.tcl`` applied the steps of ``flow/clock_skew.tcl`` to release 1.2's
clock tree database (``8_cts.odb``, after its own setup and hold repair at 8.333 ns), with the
flow's constraints at 7.5 ns and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Register arrivals (ns)
     - SRAM arrivals (ns)
     - Skew over both (ns)
   * - As built
     - -0.473
     - -75.44
     - 2.000 to 2.389
     - 2.121 to 2.387
     - 0.389
   * - SRAM clocks earlier, 13 balancing buffers removed
     - -0.163
     - -0.97
     - 2.000 to 2.389
     - 1.926 to 2.096
     - 0.462

The first trial, with the flow's scan enable and test mode still under the 7.0 ns crossing bound and
the 7.5 ns period, read -0.372 ns on ``scan_en`` to an SRAM enable and to clock-gate test enables.
Both ports are held by case analysis in every sign-off mode, so the flow's constraints now bound
them by 10 ns (``constraints/fdu_flow.sdc``).
