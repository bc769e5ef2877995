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
``signoff/pending``. The whole sign-off of this base, its ECO revision and the release run have not
been made yet.
