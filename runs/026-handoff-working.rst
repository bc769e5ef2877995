Run 026: hand-off views of the working build of runs 024 and 025
=================================================================

``make handoff handoff-check handoff-check-selftest handoff-trial handoff-trial-fault handoff-sums``
for the base, and the same with ``REVISION=eco``, in the working build of runs 024 and 025, from the
checkout at 3759e55. Each revision has 19 views, the ``func133`` SDC and its three models among them.

For each revision: ``handoff: PASS`` and ``accuracy: PASS``; the self-tests caught 24 of 24
deliberate faults and 5 of 5 altered arcs and constraints; the trial top passed with the slow models
of ``func`` and of ``func133``; ``handoff-trial-fault`` failed on the raw model, as it must.

The checksums are in ``026-handoff-sums.txt``. They are the working build's, for a later
``make compare-views`` against a release build; they are not a release's. Unlike release 1.2, the
two revisions' resolved SDC files differ, while their LEF is the same. The difference, read later
(session of run 027) with ``diff`` on the three pairs of files, is one pin: the 74 ``out_clk`` port
delays refer to ``u_out_fifo.hold_data[0][39]$_DFFE_PP_/CLK`` in the base and to
``u_out_fifo.hold_data[0][40]$_DFFE_PP_/CLK`` in the ECO revision. With that pin's name made equal,
the files are the same. The constraints refer each port budget to the register nearest the mean
clock arrival, and the ECO's routing moved ``out_clk``'s mean arrival at slow from 0.6114 to
0.6076 ns (sign-off's figures of runs 024 and 025), so another register of the same FIFO word is
now the nearest. The ``core_clk`` reference pin is the same in both. The integration notes'
accuracy figures were updated from these views' summaries (``accuracy/summary.txt``) once run 027
had rebuilt them.
