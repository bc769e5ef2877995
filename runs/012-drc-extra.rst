Run 012: the kit's extra DRC rules on release 1.1
=================================================

``make drc-extra DRC_EXTRA_JOBS=3`` and ``make REVISION=eco drc-extra DRC_EXTRA_JOBS=3`` ran
sign-off's ``drc`` check with the kit's extra rules on the GDS of runs 010 (build i) and 011, in the
working build, with the Makefile of commit 7f94f64 and patience 5 in the generated configuration.
The files have sha256 ``344ca1cf...`` (base) and ``40020122...`` (ECO revision), the same as the GDS
files that run 013 built from a clean clone of that commit, so the result holds for release 1.1.
Both ran side by side, on three cores each, from 01:41 UTC; run 013 shared the machine for their
first two and a half hours.

With three cores, sign-off split the extra deck into six parts, as in run 008. The latch-up part
(``LU.c`` and ``LU.c1``) is again the longest, and runs on one core.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Base, minutes
     - ECO, minutes
     - Markers
   * - main rules, back end
     - 540
     - 5
     - 5
     - 0
   * - main rules, front end
     - 41
     - 7
     - 7
     - 0
   * - well rules
     - 9
     - 8
     - 8
     - 0
   * - extra, general (``NW``, ``Act``, ``Gat``, ``pSD``, ``Cnt``, ``Seal`` and others)
     - 179
     - 112
     - 113
     - 0
   * - extra, latch-up ``LU.a``, ``LU.d``, ``LU.d1``
     - 3
     - 16, 14, 13
     - 16, 14, 13
     - 0
   * - extra, latch-up ``LU.c``, ``LU.c1``
     - 2
     - 198
     - 206
     - 0
   * - extra, metal and via rules
     - 88
     - 7
     - 7
     - 0

Verdicts::

   PASS  drc          3 of 3 items passed, 12291 s      (fdu)
   PASS  drc          3 of 3 items passed, 12802 s      (fdu_eco)
           pass deck ran 862 KLayout rules

Both runs ended with no marker on any of the 862 rules, in 3 h 25 min (base) and 3 h 33 min (ECO).
Each run's ``gds/wires`` and ``gds/cells`` items found the GDS the same as the final database. Sign-off left density out, as it does on every run of this block, and did not look
inside the three SRAM macros, which are the kit's. The markers per rule are in
``012-drc-extra-rules.csv``, written by ``scripts/drc_rule_table.py`` from the runs' reports.
