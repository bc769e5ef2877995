Run 011: the ECO as a metal-only change
=======================================

``flow/eco_weight_slot.py`` made the weight slot change on the routed base of run 010, build i, by
rewiring spares only. It was first tried on builds g and h, where it ran the same steps.

The script found 1,881 free spares in 99 islands and used 36 of them for the logic, all within
114 um of the centre of the pins that each one connects::

   eco: group register on spare_i079_sdfrbpq_0, clocked by clknet_leaf_67_core_clk_regs
   eco: u_out_fifo.reply_active is full, so u_out_fifo.reply_waiting$_DFF_PN0_/SCD and the change share spare_i017_buf_0
   eco: 36 spares used, no cell added or moved
   eco: 102 nets to route
   eco: antenna on u_out_fifo.eco_revision_bit17 at macro_hold_17821599/A: spare_i019_antennanp_1 connected

The logic took 29 spares from five islands of the dense block (``i074``, ``i075``, ``i078``,
``i079``, ``i080``) and one grid island beside it (``i036``), and the revision field took 6 from
islands ``i017`` to ``i019`` beside the FIFO. The first route left one antenna violation, on the new
net into the hold cell of bit 17. The script connected the nearest free spare diode to it and routed
it again, after which ``check_antennas`` found none. On build g the same step had taken a diode for
``u_advance.weight_address[2]``. The ECO stage took 802 s, most of it in two detailed routes.

Sign-off's ``frozen`` check, which keeps the ports, clock tree, placement, base layers, pins, pin
order and outline of the base with no exception, passed with::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 112

``make eco-xor`` compared the ECO's GDS with the base's, layer by layer, in 515 s (270 s of XOR on
4 threads)::

   xor: 9 metal/via layers differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
   xor: 0 base layers differ: none
   xor: PASS, no base layer differs

``make eco-xor-selftest`` moved one ``sg13g2_buf_16`` of the base by 0.48 um and the XOR failed on
Activ, GatPoly, Cont and pSD, as it must. On release 1.0's pair, whose ECO added cells, the XOR also
failed, on Activ, GatPoly, Cont, pSD and NWell.

Sign-off of the ECO revision passed every check but ``record``, whose ``excepted_endpoints`` of
3,982 differed from the 3,980 recorded from build g; ``runs/signoff.csv`` now holds this run's
figures::

   SIGNOFF FAIL fdu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table:: ECO figures against the base of run 010, build i
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack, slow (ns)
     - +0.386
     - +0.386
   * - Hold slack, slow and fast (ns)
     - +0.232, +0.046
     - +0.230, +0.046
   * - Wire length (um)
     - 2,908,024
     - 2,914,510
   * - Power on the workload (mW)
     - 63.76
     - 63.77

``runs/011-eco-spares.png`` (``make REVISION=eco eco-picture``) shows the window around the advance
control: its cells in red, the spares that the ECO uses in black, the free spares in blue and other
cells in grey.

What was not checked here: the XOR sees only geometry under the top cell, so it cannot see a change
of cell names or properties. The ECO's hold on its new paths rests on sign-off's timing of the
routed result alone, since no spare delay cell was needed.
