Run 022: third base at 7.5 ns, with the routed setup step and the whole-net repair
==================================================================================

Two builds of the base, with the same placement as runs 021 (``7_detail.odb`` has the same bytes).
Four threads, eight for routing.

- **Build d**, commit 48127a8: the skew steps judge the worst path over every path group
  (``find_timing_paths -sort_by_slack``), so the capture leaves of ``u_ct_bank0`` and
  ``u_ct_bank1`` get their stage, and the budget is 0.47 ns. The tree stage moved 6 capture
  registers, put the 8 read SRAMs on their own buffers and one stage ahead of 28 capture leaves;
  setup at the tree stage was +0.05 ns on placement parasitics. Its final stage stopped on the new
  check of the extracted parasitics: the tie net ``spare_i020_tie_net_3`` reached the input ``A`` of
  ``spare_i020_xnor2_0`` through a patch, which extraction drops, so the net was partly unrouted in
  the parasitics. Run 021's database had the same fault, which sign-off's ``parasitics`` check
  failed there (``signoff run --only timing`` on run 021: 1 of 57,842 loaded nets). This is the
  final stage's check seen failing on a real database.
- **Build e**, commit 602d4f4, from build d's routed database: the clock ECO stage then repairs setup
  on the routed wires against 7.5 ns, and routes such nets again. Routing the tie net again gave the
  same wires three times; the final stage then moved the spare input to the nearest tie cell with
  room (``spare_i020_tie_net_4``, 12.78 um away) and routed both nets again, after which every
  loaded net was whole. The clock ECO stage took 1,936 s, 600 s of it in the three futile rounds.

.. list-table:: Build e, the project's routed timing and ``make check-clocks``
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022, build e
   * - Setup WNS, ``func133`` at slow (ns)
     - -0.172, 65 endpoints
     - **-0.012, 5 endpoints, -0.032 ns in all**
   * - Setup WNS, ``func`` at slow (ns)
     - +0.661
     - +0.821
   * - Hold WNS at slow / fast (ns)
     - +0.222 / +0.035
     - +0.224 / +0.036
   * - ``core_clk`` skew at slow (ns)
     - 0.502
     - 0.538
   * - ``core_clk`` insertion at slow (ns)
     - 2.315
     - 2.297
   * - ``out_clk`` skew and insertion at slow (ns)
     - not read
     - 0.048, 0.657
   * - Cells, cell area, utilization
     - 59,225, 0.926 mm2
     - 59,186, 0.925 mm2, 52.3%
   * - Global route overflow
     - 0
     - 0

Only ``u_ct_bank0``'s read paths miss, by up to 0.012 ns; ``u_ct_bank1``'s worst is +0.026 ns and
every other SRAM's is over +0.05 ns. The setup step on the routed wires resized or added 11 cells
and gained 0.001 ns: these paths hold one gate, and their time is the SRAM's access (6.74 ns), the
capture register's setup (0.33 ns) and the clocks. The 20 worst paths are in
``022-worst-paths.txt``. ``u_ct_bank0`` is clocked at 1.935 ns and its captures at about 1.99 ns
(late arrival) on the routed wires, where the latest register is at 2.297 ns: the leaf step stopped
those leaves after one stage because the tree stage's placement estimate put them within 0.13 ns of
the latest arrival, and the estimate reads the clock nets near the corner-turn banks about 0.3 ns
late. Routed skew of 0.538 ns leaves room for one or two more stages there.

The next measure, not taken in this release, is to put the capture-leaf stages on the routed
database, where the arrivals are the routed ones, within the routed skew limit.
