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
two revisions' resolved SDC files differ, while their LEF is the same. The difference was not read;
the constraints count the port budgets from the mean clock arrival at the registers, which the ECO's
routing may move. The integration notes' accuracy figures still come from run 009
and were not updated from this run.
