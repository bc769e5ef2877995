Run 018: the kit's extra DRC rules on release 1.2
=================================================

``make drc-extra DRC_EXTRA_JOBS=3`` and ``make REVISION=eco drc-extra DRC_EXTRA_JOBS=3`` ran
sign-off's ``drc`` check with the kit's extra rules on the GDS of runs 015 and 016 in the working
build, with the Makefile of commit aabf45d, from 08:16 and 08:43 UTC, on three cores each. The files
have sha256 ``9975cd1b...`` (base) and ``6aae3c4f...`` (ECO revision), the same as those that run
017 built from a clean clone of that commit, so the result holds for release 1.2. Run 017 and the
working build's checks of runs 015 and 016 shared the machine for most of the time.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Rules
     - Markers
     - Time
   * - Base
     - ``PASS drc``, 3 of 3 items
     - 862
     - 0
     - 12,806 s (3 h 33 min)
   * - ECO revision
     - ``PASS drc``, 3 of 3 items
     - 862
     - 0
     - 13,246 s (3 h 41 min)

As in runs 008 and 012, sign-off split the deck into six parts on three cores, and the latch-up part
(``extra4``) ran last on one core; it ended at 11:48 (base) and 12:24 (ECO). The GDS held every
shape of the database and the same cells. ``runs/018-drc-extra-rules.csv`` gives the markers of
each rule in each revision, written by ``scripts/drc_rule_table.py`` from the two reports: 1,724
rows, 0 markers. Sign-off does not check density here, and it checks the kit's SRAMs as black boxes.
