Run 030: new base and ECO revision for the design faults, working build
========================================================================

The base RTL changes at commits f6982a7 and 6e4d71b, and the ECO patch at 933de3b and 10534de,
mend five faults: a reply held back behind beam packets under a slow receiver, FIFO pointers cleared
between clock edges by the other domain's reset (output reset into the framer, core reset into the
read port), the weight macros' pins moving between edges as the core reset arrives, and, in the ECO
revision, a word for the early-read element 0 that missed the next frame after a stall. The base
was laid out again from its RTL and the ECO made again as a metal-only change on it, in a working
build (``/var/cache``, four threads and eight for routing). Four faults of the flow showed on the
way, each fixed by a flow change and the stages after it run again.

Before layout
-------------

On the mended RTL every run of both revisions passes, with the two new ones (``reply_order`` and
``stall_weights``), the base's port trace on the sustained workload is identical to the first
release's (10,413 port changes) and the ECO's to its own reference, ``make xcheck`` passes, and
``make bench-check-fault`` and ``make eco-bench-check-fault`` fail the RTL of commit 60e2755 as they
must. ``make reset-crossings`` passes both revisions (888 paths, each listed with its reason) and its
fault target fails the RTL of 508451b at the three places. Sign-off's function checks
(``make ci-function``): bench, coverage and mutants pass, with four survivors of the draw
(early-read consume, fringe load flag, the delay rotator's index valid, the weight store's pass
register), each of a kind that the plan's Verification section lists.

Synthesis gives 2,083,752 um2 (2,076,611 um2 for release 1.3's RTL): the synchronous resets of the
weight path add a gate ahead of each register that had an asynchronous clear.

Faults of the flow
------------------

1. **A capture register on a branch net.** The first layout read ``func133`` setup -0.022 ns at slow
   on the flow's parasitics, at ``u_weight_store.capture[79]``. The tree had left it on the level-6
   branch ``clknet_6_55_0_core_clk_regs``, clocked at 1.694 ns, before its SRAM at 1.742 ns, and the
   routed capture-leaf step handled only leaves. The step now gives such a register stages of its
   own (commit 09e24b5): two here, and the clock ECO stage then read +0.149 ns.

   ::

      clock skew: routed register u_weight_store.capture\[79\]$_DFFE_PP_ on branch clknet_6_55_0_core_clk_regs at 1.870 ns, read slack -0.023 ns, 2 stages ahead
      clock skew: 55 buffers ahead of 53 capture leaves and 1 registers on branch nets on the routed wires, latest register 2.240 ns
      clock_eco: setup on the routed wires 0.149 ns at slow

2. **The ECO's read of a rewritten early word.** Made first on that base, the ECO missed
   ``func133`` by 1.82 ns at ``A_MEN`` of ``u_wt_ram1``: the script took ``core_reset_n`` from a leaf
   of the reset tree, 4.2 ns after its synchronizer, one spare ``nor2`` drove four ORs 0.5 to 0.9 mm
   away with 1.6 ns of slew, and the ORs stood ahead of the macros' 0.75 ns hold cells. The read
   comes from registers that change only at clock edges and writes nothing, so the ECO RTL now gives
   it outside the core reset gate, and the script buffers it and ORs it behind the hold cells
   (commit 10534de). On the same base the ECO's only setup miss was then the base's own
   ``capture[79]`` path, and sign-off's ``equiv`` passed (6 of 6, with ``scan_en`` at 0).
3. **Spare inputs moved off their island.** Six of the eight loads of ``spare_i021_tie_net_1``,
   in island 21 at the west core edge, were read as partly unrouted after the clock ECO had routed
   the net again twice. The final stage moved them to the nearest tie with room anywhere, up to
   376 um away, and ``make check-spares`` failed the base. The stage now keeps the move within the
   island and adds a tie cell to an island whose ties are full (commits 64f0267 to 862586c). Here
   one input moved to ``spare_i021_tie_net_4`` and five to the new ``spare_i021_tie_5``, and one
   round of routing made every loaded net whole:

   ::

      final: added spare_i021_tie_5 to island spare_i021
      final: round 1, 3 nets routed again: spare_i021_tie_net_1, spare_i021_tie_net_4, spare_i021_tie_net_5
      final: every loaded net is whole in the extracted parasitics

4. **The added tie's net was not routed.** The first release run (run 031) of that base failed
   sign-off's ``parasitics`` and ``routing`` checks on ``spare_i021_tie_net_5`` (``spare_i021_nor2_1/B
   on Metal1 ... does not reach spare_i021_nor2_1/A``): the stage had made the new net before it
   started incremental routing, so the router never saw it, and its own check looked only at partly
   annotated nets. The stage now starts incremental routing ahead of its changes, and its check also
   fails a loaded net with no parasitics at all; on the faulty database it printed ``final: 1 loaded
   nets are missing from the extracted parasitics in whole or in part, driven by
   spare_i021_tie_5/L_LO`` (commit 045f9e0). On the rebuilt base, sign-off's ``routing`` and
   ``parasitics`` checks passed (``signoff run --only routing,parasitics``, 6 of 6 and 3 of 3).

Base
----

Detailed routing ended with 0 violations and 0 antenna violations. Stage times: clock tree 462 s,
global routing 604 s, detailed routing 995 s, clock ECO 2,204 s, final 342 s.

.. list-table:: Flow timing of the base on the final nominal parasitics (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func133``, slow
     - +0.149
     - +0.193
   * - ``func``, slow
     - +0.982
     - +0.193
   * - ``func``, fast
     - +2.823
     - +0.028
   * - ``shift``, slow
     - +1.856
     - +0.202

``make check-spares``: ``spares: PASS``, farthest cell 142.7 um from an island.

The sign-off figures of this layout come from the release run (run 031), which builds the same
commits from a clean clone.

ECO revision
------------

The ECO was made on the final base with 49 spares and three spare diodes for antennas, and 137
nets routed again. Its first sign-off under ``--release`` failed ``func133`` setup by 0.387 ns at
``A_MEN`` of ``u_wt_ram1``: the ORs of the rewrite read stood about 200 um from the pin, chosen near
their sources, so the macro's hold cell drove a long wire (1.15 ns) and a spare ``nor2`` another
(0.68 ns). The script now takes the spares nearest the macro pins (commit 9758115). The second
sign-off passed every check but ``record``:

::

   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 4030, recorded as 4050 (within 0.02)
   SIGNOFF FAIL fdu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``frozen`` passed with 0 changes to ports, clock tree, placement, base layers, pins, pin order and
outline, and ``equiv`` proved 6,055 registers and 2,068 macro inputs equal to the ECO RTL, with
``scan_en`` at 0. Setup in ``func133`` at slow is +0.136 ns and hold at fast +0.022 ns, as in the
base, and the power 54.11 mW. ``scripts/record_figures.py`` wrote the figures (commit c5657af), and
sign-off was run again on the same build.

::

   SIGNOFF PASS fdu_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks on the ECO revision in the working build: ``check-clocks`` PASS in every mode at slow and
fast on ``build/handoff/eco/fdu_<corner>.spef`` (``core_clk`` 2.323 ns and 0.564 ns at slow,
``out_clk`` 0.654 ns and 0.035 ns), with its self-test failing at 0.01 ns; ``check-spares`` PASS,
farthest cell 142.7 um, 49 spares and three diodes in use, its self-test catching 3 of 3 damaged
copies; ``scan-sim`` ``SCAN PASS: 8 chains, 6153 flops``; ``xcheck`` PASS with its fault caught;
``power-breakdown`` 54.11 mW in 12 units. ``make eco-xor`` first stopped for want of the base's GDS
in the working build, which ``make gds`` then wrote (the same sha256 as run 031's, ``2f0ac00f...``).
``make eco-xor`` then passed: ``xor: 9 metal/via layers differ`` (Metal1 to Metal5, Via1 to Via4),
``xor: 0 base layers differ``, ``xor: PASS, no base layer differs`` (471 s).
