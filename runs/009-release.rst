Run 009: release 1.0
====================

A fresh clone of commit f3f1dc7, with an empty build folder, ran ``make release`` with the default
thread counts. That is ``make signoff`` with sign-off's release bars: each revision was built from the
RTL to GDS, judged by ``signoff run --release``, put through the project's own checks, and given its
hand-off views with their checks, self-tests, trial top and checksums. The run took 1 h 47 min (6,415 s) of wall
time. A CI run shared the machine for its first 12 minutes. The longest base stages were detailed
routing (665 s), global routing (384 s) and the clock ECO (248 s).

Verdicts::

   SIGNOFF PASS fdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdu_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports carry ``"release": true``. The ``goals`` check passed the outline of the locked limits,
``die_area_um2`` 3,795,788 um2 against at most 3,795,800, and ``bench_frame_cycles`` 4,096 against
at most 4,096. Sign-off left the kit's extra DRC rules out, as it does at a release of over 10,000
cells. Run 008 ran them on the GDS of runs 005 and 006.

The rebuilt databases have the same sha256 as those of runs 005 and 006 (``51250974...`` base,
``b0334627...`` ECO). The GDS files differ from the ones that run 008 checked only in their time
stamps. A comparison of each pair with KLayout's ``LayoutDiff`` found the same cells and shapes.

.. list-table:: Figures against run 007
   :header-rows: 1

   * - Figure
     - Base, run 007
     - Base, run 009
     - ECO, run 007
     - ECO, run 009
   * - Setup slack, slow (ns)
     - 0.262132
     - 0.262132
     - 0.262118
     - 0.262118
   * - Hold slack, fast (ns)
     - 0.036472
     - 0.036472
     - 0.036462
     - 0.036462
   * - Hold slack, slow (ns)
     - 0.167586
     - 0.167586
     - 0.167557
     - 0.167557
   * - Power on the workload (mW)
     - 61.344
     - 61.344
     - 61.353
     - 61.353
   * - Placed cells
     - 56,676
     - 56,676
     - 56,704
     - 56,704
   * - Wire length (um)
     - 2,836,729
     - 2,836,729
     - 2,841,232
     - 2,841,232
   * - Static IR drop
     - 0.067%
     - 0.067%
     - 0.067%
     - 0.067%
   * - Coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - Mutants caught, all and control
     - 86.7%, 95%
     - 86.7%, 95%
     - 90%, 95%
     - 90%, 95%
   * - ECO cells added, moved; nets rerouted
     -
     -
     - 28, 0; 94
     - 28, 0; 94

Both ``record`` checks compared the figures with ``runs/signoff.csv`` and passed. The project's own
checks passed for each revision, each with its deliberate fault caught: clock insertion and skew,
the scan-chain trace, the scan shift of 6,058 and 6,059 flops, and the four-state check.

The hand-off views were new in this release. For each revision, ``make handoff-check`` passed. It
checks the antenna figures on 50 inputs and 43 outputs against the DEF and the kit's LEF, the
supply pins and limits of every model, and each model against the block within 5 ps. The worst
difference under the model's own conditions was +1.5 ps. ``make handoff-check-selftest`` caught
every damaged copy (20 of 20 damaged views and 3 of 3 altered arcs for each revision). ``make handoff-trial`` passed with the ``func`` slow model.
``make handoff-trial-fault`` failed on the raw model, whose supplies are plain pins, as it must.

.. list-table:: Model minus block at the slow corner, worst over the ports (ps)
   :header-rows: 1

   * - Revision, mode
     - Model conditions
     - Specified drive
     - Drive and 5% derate
   * - base, ``func``
     - +1.4 (``beam_data[10]``)
     - +41.3 (``out_rst_n``)
     - +180.4 (``elem_data[4]``)
   * - base, ``shift``
     - +1.4 (``beam_data[10]``)
     - +41.3 (``out_rst_n``)
     - +201.5 (``core_rst_n``)
   * - eco, ``func``
     - +1.4 (``beam_data[10]``)
     - +41.2 (``out_rst_n``)
     - +180.4 (``elem_data[4]``)
   * - eco, ``shift``
     - +1.4 (``beam_data[10]``)
     - +41.3 (``out_rst_n``)
     - +201.7 (``core_rst_n``)

The worst trial-top hold slack at the inputs is -1.408 (base) and -1.409 (ECO) ns. The trial's clocks are ideal, so the
block's insertion delay is not balanced there, as the integration notes explain. No check other than
these ran on the views, and no chip-level route used the antenna figures.
