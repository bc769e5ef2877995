Run 024: capture-leaf stages on the routed database
===================================================

The fourth measure for the 133 MHz grade, commit 49f3520: the clock ECO stage reads the routed
parasitics and puts ``sg13g2_buf_4`` stages ahead of the capture leaves whose read paths lack
0.25 ns, within the latest register arrival (2.297 ns routed). The tree stage had stopped those
leaves short because its placement estimate reads the clock nets near the corner-turn banks about
0.3 ns late. The hold rounds of the same stage now read their own extracted parasitics. The base was
built from run 022's routed database (``10_route.odb``, the same bytes as build e's), in the working
build, with four threads and eight for routing; the clock ECO stage took 1,564 s.

The stage put one stage ahead of each of 36 capture leaves (routed arrivals 2.06 to 2.16 ns), added
delay cells at 9 hold endpoints at fast in one round, read +0.098 ns of setup at slow on the routed
wires and so repaired none, and routed ``spare_i020_tie_net_3`` again three times to the same
wires; the final stage then moved that spare input to ``spare_i020_tie_net_4`` and found every
loaded net whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022, build e
     - Run 024
   * - Setup, ``func133`` at slow, sign-off's timing (ns)
     - -0.022
     - **+0.058**
   * - Setup, ``func133`` at typical and fast, sign-off (ns)
     - +1.686, +2.081
     - +1.684, +2.079
   * - Hold, ``func133`` at slow, typical and fast, sign-off (ns)
     - +0.228, +0.119, +0.033
     - +0.220, +0.113, +0.026
   * - Setup, ``func133`` at slow, the project's timer (ns)
     - -0.012
     - +0.098
   * - Setup, ``func`` at slow, the project's timer (ns)
     - +0.821
     - +0.931
   * - ``core_clk`` skew and insertion at slow, ``make check-clocks`` (ns)
     - 0.538, 2.297
     - 0.539, 2.298
   * - Clock-pin slew at typical, sign-off (ps)
     - 131.6
     - 131.6

``signoff run signoff/fdu.toml --only timing`` passed every timing check (parasitics, electrical,
corners, constrained, clocks, exceptions, sdc) and every slack item but one, the pending row for
``func133`` setup, under which nothing failed any more: the row was removed from
``signoff/pending`` (commit 3759e55).

The whole sign-off of this base then ran from the checkout at 3759e55::

   SIGNOFF FAIL fdu (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

Only ``record`` failed, because ``runs/signoff.csv`` still held release 1.2's figures;
``scripts/record_figures.py`` then wrote this run's figures into it. Power on the sustained
workload at 120 MHz is 54.03 mW (clock 13.15, sequential 19.66, combinational 13.52, SRAMs 7.70),
against 53.88 mW in run 022 and the goal of 57.0 mW: the 36 capture-leaf buffers add 0.17 mW to the
clock. IR drop 0.076%, 59,167 placed cells, 0.925 mm2 of cell area.

.. list-table:: Sign-off slack of run 024's base (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``func``
     - +0.891 / +2.517 / +2.912
     - +0.220 / +0.113 / +0.026
   * - ``func133``
     - +0.058 / +1.684 / +2.079
     - +0.220 / +0.113 / +0.026
   * - ``shift``
     - +2.706 / +3.995 / +4.747
     - +0.220 / +0.113 / +0.026

Worst paths
-----------

Afterwards (session of run 027), ``scripts/path_groups.tcl`` ran on this base's final database with
the flow's extracted parasitics, ``func133`` at slow, taking every endpoint up to +0.3 ns. No
endpoint fails. The 331 endpoints under +0.3 ns are all SRAM read paths, in eight groups:

.. list-table:: Endpoints under +0.3 ns, ``func133`` at slow, the project's timer
   :header-rows: 1

   * - Group (SRAM output to register)
     - Endpoints
     - Worst (ns)
   * - ``u_corner_turn.u_ct_bank1``
     - 32
     - +0.098
   * - ``u_weight_store.u_wt_ram3``
     - 64
     - +0.103
   * - ``u_corner_turn.u_ct_bank0``
     - 32
     - +0.140
   * - ``u_weight_store.u_wt_ram0``
     - 64
     - +0.172
   * - ``u_weight_store.u_wt_ram1``
     - 64
     - +0.194
   * - ``u_corner_turn.u_ct_bank2``
     - 13
     - +0.194
   * - ``u_corner_turn.u_ct_bank3``
     - 19
     - +0.210
   * - ``u_weight_store.u_wt_ram2``
     - 43
     - +0.228

The 20 worst paths are in ``024-worst-paths.txt``. Each is an SRAM read taking 6.73 to 6.77 ns
of access time at slow, into its capture register through at most one ``sg13g2_mux2_1``, with
the SRAM clocked at 1.89 to 1.90 ns and the capture register at 1.97 to 1.98 ns. What binds the
grade is the SRAMs' access time; the logic after it is 0.16 ns.

The ECO revision on this base is run 025, and the release from a clean clone is run 027.
