Run 018: the kit's extra DRC rules on release 1.2
=================================================

``make drc-extra DRC_EXTRA_JOBS=3`` and ``make REVISION=eco drc-extra DRC_EXTRA_JOBS=3`` run
sign-off's ``drc`` check with the kit's extra rules on the GDS of runs 015 and 016 in the working
build, from 08:16 and 08:43 UTC, on three cores each. The files have sha256 ``9975cd1b...`` (base)
and ``6aae3c4f...`` (ECO revision), the same as those that run 017 built from a clean clone. In
runs 008 and 012 the latch-up part alone took about 200 minutes on one core.

At commit time both runs were still going, so this record gives no verdict yet.
