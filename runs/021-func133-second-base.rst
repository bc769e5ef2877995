Run 021: second base at 7.5 ns (useful skew, second version)
============================================================

The base was built from synthesis to GDS with commit 171e304, the fixes of review findings R13-1 to
R13-6: capture registers off branch nets, each SRAM on its own copy of its pin buffer fed from an
earlier net, leaf stages that keep the latest arrival, a skew budget of 0.43 ns, and the 6.0 ns
bound on the weight SRAMs' enables and addresses. The clock ECO stage crashed once on its new setup
check (a later timing search freed the hold paths that it still read) and ran again after the fix
of commit 1c50956; no other stage changed. Four threads, eight for routing.

The tree stage moved 6 capture registers from branch nets to leaves, put the 8 read SRAMs on their
own buffers 0.19 to 0.31 ns earlier (placement estimate), and put one stage ahead of 19 capture
leaves. The clock ECO stage moved 1 sink and added delay cells at 73 hold endpoints in two rounds,
with none left alone for want of setup slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - Setup WNS, ``func133`` at slow (ns)
     - +0.047
     - **-0.172, 65 endpoints, -4.31 ns in all**
   * - Setup WNS, ``func`` at slow (ns)
     - +0.880
     - +0.661
   * - Hold WNS at slow / fast (ns)
     - +0.206 / +0.012
     - +0.222 / +0.035
   * - ``core_clk`` skew at slow (ns)
     - 0.733, FAIL
     - 0.502
   * - ``core_clk`` insertion at slow (ns)
     - 2.451
     - 2.315
   * - Cells, cell area
     - 59,216, 0.924 mm2
     - 59,225, 0.926 mm2

Skew now passes: the earliest sinks are a fringe rotator register (1.813 ns) and ``u_wt_ram1``
(1.817 ns), the latest are corner-turn captures (2.315 ns). Setup in ``func133`` fails on two SRAMs
only:

.. list-table:: Read paths under 0.1 ns, ``func133`` at slow
   :header-rows: 1

   * - SRAM
     - Endpoints under 0.1 ns
     - Worst (ns)
   * - ``u_ct_bank1``
     - 32
     - -0.172
   * - ``u_ct_bank0``
     - 32
     - -0.114
   * - ``u_wt_ram2``
     - 6
     - -0.003
   * - ``u_wt_ram3``
     - 13
     - 0.000
   * - ``u_wt_ram0``
     - 40
     - +0.054
   * - ``u_ct_bank3``
     - 10
     - +0.075

``u_ct_bank0`` and ``u_ct_bank1`` moved only to 2.138 and 2.113 ns at the tree stage (2.052 and
2.048 ns routed), as no earlier net of their branch met the estimate's floor, and their captures
stayed at 1.86 to 1.91 ns: the leaf step skipped those leaves, because it delayed a leaf only when
the worst path into it started at an SRAM, and for these leaves the worst path came from a register
(the capture enable). The third version judges a leaf by the worst path into it, whatever starts it.
``u_wt_ram2`` and ``u_wt_ram3`` sit at the floor, with their captures at the latest arrival, so the
skew budget bounds them; routed skew of 0.502 ns leaves room, and the budget rises to 0.47 ns.

The 6.0 ns bound kept at least +1.79 ns of ``func133`` slack on the paths into the weight SRAMs'
enables and addresses (``u_wt_ram1`` write enable), against +1.387 ns in release 1.2.
