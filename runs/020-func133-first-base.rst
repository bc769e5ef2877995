Run 020: first base at 7.5 ns (useful skew, first version)
==========================================================

The base was built from synthesis to GDS with commit 52a0a97: the flow's constraints at 7.5 ns and
the first version of ``flow/clock_skew.tcl``, which took balancing buffers out of the SRAM clock
chains from the top, down to the latest register arrival less 0.47 ns, and put one stage ahead of
18 capture leaves. Four threads, eight for routing; ``make gds`` took 50 minutes, 10 of them in the
clock tree stage. The figures are the project's routed timing (``make routed-timing``) and
``make check-clocks`` on the flow's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 020
   * - Setup WNS, ``func133`` at slow (ns)
     - -0.439
     - +0.047
   * - Setup WNS, ``func`` at slow (ns)
     - +0.394
     - +0.880
   * - Hold WNS at slow / fast (ns)
     - +0.257 / +0.061
     - +0.206 / +0.012
   * - ``core_clk`` skew at slow, registers and SRAM clock pins (ns)
     - 0.482
     - **0.733, FAIL** (limit 0.6)
   * - ``core_clk`` insertion at slow (ns)
     - 2.284
     - 2.451
   * - Cells, cell area
     - 59,094, 0.923 mm2
     - 59,216, 0.924 mm2
   * - Global route overflow
     - 0
     - 0

Setup in ``func133`` passes, with every read path between +0.047 ns (``u_wt_ram2``) and +0.255 ns
(``u_wt_ram1``). Skew fails, for two reasons that the arrivals show:

- The SRAM clock pins arrive 0.19 to 0.31 ns earlier on the routed wires than the tree stage's
  placement estimate said (``u_wt_ram1``: 2.025 ns estimated, 1.718 ns routed), while the latest
  registers arrive only about 0.05 ns earlier. The estimate takes about half as much capacitance
  again on the long SRAM branch nets (``clkbuf_leaf_18_core_clk``: 0.150 pF estimated, 0.100 pF
  routed). The SRAMs therefore went 0.13 ns below the earliest register (1.849 ns, a lane's gated
  register).
- The leaf step added its stage while a leaf stood within 0.1 ns of the latest arrival, so
  ``u_corner_turn.capture[70]`` to ``[78]`` ended at 2.451 ns, the new latest, where the latest
  register without the step is about 2.30 ns.

The skew of 0.733 ns is the read paths' lead itself, from 1.718 ns (``u_wt_ram1``) to 2.451 ns
(``u_ct_bank2``'s captures), where each read path needs about 0.25 ns. The findings R13-2 to R13-4 of
the design review say the same, and the second version moves each SRAM only as far as it needs and
stops a leaf at the latest arrival.
