Run 016: ECO revision on the sized base
=======================================

``make REVISION=eco signoff-revision`` ran the metal-only ECO on run 015's routed base (build d), in
the working build, with the flow of commit aabf45d. ``flow/eco_weight_slot.py`` is unchanged from
release 1.1 and found its spares as before: 36 spares used, one of them a spare diode, no cell
added or moved, and 102 nets routed again (112 in release 1.1, whose base was routed differently).

::

    spares: eco used antennanp:1 buf:1 inv:8 mux2:2 nand2:4 nand3:3 nand4:2 nor2:1 nor4:4 o21ai:1 sdfrbpq:1 xnor2:5 xor2:4
    SIGNOFF FAIL fdu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record held release 1.1's figures and was written from this run and run 015 afterwards. Every
other check passed, ``frozen`` with no change in ports, clock tree, placement, base layers, pins,
pin order or outline, and ``equiv`` against the ECO RTL. ``make eco-xor`` found the nine metal and
via layers of release 1.1 different and no base layer; its self-test failed on a moved cell. The
ECO's own checks, ``check-clocks``, ``scan-chains``, ``check-spares``, ``power-breakdown``, their
self-tests, ``scan-sim``, ``xcheck`` and the hand-off views with their checks, passed.

.. list-table:: ECO revision, release 1.1 (run 013) against this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Power on the sustained workload (mW)
     - 63.77
     - 53.37
   * - Setup slack, slow (ns)
     - +0.386
     - +0.368
   * - Hold slack, slow and fast (ns)
     - +0.230, +0.046
     - +0.251, +0.056
   * - Worst clock-pin slew, typical (ps)
     - 61.5
     - 128.4
   * - ``core_clk`` skew, slow (ns)
     - 0.577
     - 0.481

The ECO's new paths took no delay cell, and sign-off's hold at fast on them passed with the rest.
