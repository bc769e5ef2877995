Run 028: the kit's extra DRC rules on release 1.3
=================================================

``make drc-extra DRC_EXTRA_JOBS=3`` and ``make REVISION=eco drc-extra DRC_EXTRA_JOBS=3`` ran
sign-off's ``drc`` check with the kit's extra rules on the GDS of runs 024 and 025 in the working
build, with the Makefile of commit 6a35088, from 19:48 and 19:49 UTC, on three cores each. The files
have sha256 ``8ac124c6...`` (base) and ``268b85ff...`` (ECO revision), the same as those that run
027 built from a clean clone of that commit, so the result holds for release 1.3. Run 027 shared the
machine throughout.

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
     - 9,986 s (2 h 46 min)
   * - ECO revision
     - ``PASS drc``, 3 of 3 items
     - 862
     - 0
     - 10,124 s (2 h 49 min)

As in runs 012 and 018, sign-off split the deck into six parts on three cores, and the latch-up part
(``extra4``) ran on one core from the start to 22:33 (base) and 22:36 (ECO). The GDS held every
shape of the database and the same cells. ``runs/028-drc-extra-rules.csv`` gives the markers of
each rule in each revision, written by ``scripts/drc_rule_table.py`` from the two reports: 1,724
rows, 0 markers. Sign-off does not check density here, and it checks the kit's SRAMs as black boxes.
