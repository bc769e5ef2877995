Run 025: the metal-only ECO on run 024's base
==============================================

``make REVISION=eco gds``, ``eco-src``, ``eco-cases``, ``synth`` and ``routed-timing`` in the working
build of run 024, then ``signoff run signoff/fdu_eco.toml`` and ``make eco-xor eco-xor-selftest``,
from the checkout at 3759e55. Four threads, eight for routing.

The ECO script used 35 spare cells and added or moved no cell; 100 nets were routed again, and the
final stage found every loaded net whole in the extracted parasitics.

Verdict::

   SIGNOFF FAIL fdu_eco (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults

Only ``record`` failed, because ``runs/signoff.csv`` held release 1.2's figures for the revision;
``scripts/record_figures.py`` then wrote the figures of this run and of run 024's base into it.

- ``func133`` setup at slow +0.058 ns, the base's read paths; ``frozen`` 7 of 7.
- Power at 120 MHz: 54.04 mW. Clock-pin slew 131.6 ps at typical. IR drop 0.076%.
- Hold at fast: **+0.0006 ns**, from ``u_out_fifo.reply_active`` through the spares
  ``spare_i018_nand3_0`` and ``spare_i018_nand2_1`` to the FIFO SRAM's ``A_DIN[17]``; the next is
  +0.015 ns on the same path. It passes, with almost no margin: the ECO script does not time hold
  (the plan's ECO section), and on run 022's base the same change had +0.015 ns (run 023). Release
  1.2's ECO revision had +0.056 ns.
- ``make eco-xor``: ``PASS, no base layer differs``; nine metal and via layers differ, Metal1 to
  Metal5 and Via1 to Via4. Its self-test failed the moved cell on four base layers, as it must.
