Run 033: the kit's extra DRC rules on release 1.4
=================================================

``make drc-extra DRC_EXTRA_JOBS=3`` and ``make REVISION=eco drc-extra DRC_EXTRA_JOBS=3`` ran
sign-off's ``drc`` check with the kit's extra rules, from 19:01 UTC, on three cores each, with the
Makefile of commits 9758115 and fd61704 (the same ``drc-extra`` target as release 1.0's, patience 5).
The base ran on the GDS of run 031 and the ECO revision on the GDS of run 030, with sha256
``2f0ac00f...`` (base) and ``3426a28f...`` (ECO revision). Run 032 built the same two files from a
clean clone of release 1.4's commit 6beb056, so the result holds for release 1.4. Run 032 shared the
machine until 22:55, and ``.ci/run`` from 23:03.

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
     - 17,118 s (4 h 45 min)
   * - ECO revision
     - ``PASS drc``, 3 of 3 items
     - 862
     - 0
     - 17,272 s (4 h 48 min)

Sign-off split the deck into nine parts on three cores (``back``, ``front`` and ``wells``, and six
parts of the extra rules), as in run 028. Every part but the latch-up
part (``extra4``, rules ``LU.c`` and ``LU.c1``) had ended by 21:17. The latch-up part ran on one core
from 19:08 to 23:46 (base) and 23:49 (ECO), about 1 h 50 min longer than in run 028; the cause was
not read. Its time-out under patience 5 is 900 minutes. The GDS held every shape of the database and
the same cells (``gds/wires`` and ``gds/cells``). ``runs/033-drc-extra-rules.csv`` gives the
markers of each rule in each revision, written by ``scripts/drc_rule_table.py`` from the two
reports: 1,724 rows, 0 markers. Sign-off does not check density here, and it checks the kit's SRAMs
as black boxes.
