Run 023: the metal-only ECO on run 022's base
==============================================

``make REVISION=eco gds``, then ``eco-src``, ``eco-cases``, ``synth`` and ``routed-timing``, in the
working build of run 022 (build e, commit 602d4f4), and ``signoff run signoff/fdu_eco.toml``. Four
threads, eight for routing.

The ECO script used 35 spare cells and added or moved no cell; 100 nets were routed again, and the
final stage found every loaded net whole in the extracted parasitics.

Verdict::

   SIGNOFF FAIL fdu_eco (not signed off): 29 passed; failed: slack, record;
   not applicable: rebuilt, levels, faults

- ``slack`` fails only on ``func133`` setup at slow: -0.0218 ns on ``u_ct_bank0``'s read paths, 9 of
  12,852 endpoints, 0.0963 ns in all, the same paths as the base's (the ECO does not touch them).
- ``record`` fails because ``runs/signoff.csv`` still holds release 1.2's figures.
- ``frozen`` passed 7 of 7: the ECO is metal-only on the base's database.
- Power on the sustained workload at 120 MHz: 53.89 mW. Hold at fast +0.015 ns. Clock-pin slew at
  typical 131.6 ps. IR drop 0.076%.

Finding R13-1 of the design review asked whether the weight-slot logic still has room on the new
base. The project's routed timing of the ECO revision in ``func133`` at slow gives +0.712 ns on the
worst path through the spare gates (``u_parser.weight_address[7]`` to ``u_wt_ram1``'s write enable),
where the base's worst path into the weight SRAMs' enables and addresses has +2.01 ns. The flow's
6.0 ns bound on those paths kept the room.

Not run on this revision: ``make eco-xor`` and the hand-off views, which ``make release`` runs.
