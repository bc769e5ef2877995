Run 008: the kit's extra DRC rules on both revisions
====================================================

``make drc-extra`` and ``make drc-extra REVISION=eco`` ran sign-off's ``drc`` check with the kit's
extra rules on the GDS of runs 005 and 006 (sha256 ``50ac226f...`` for the base and ``95730138...``
for the ECO revision, the same files that run 007 rebuilt). The Makefile was that of commit ab38117,
with patience 5 in the generated configuration and 8 cores for each run. Both ran side by side,
with about 10 GB of memory in use between them.

An earlier run on one core with sign-off's default time-out stopped after 180 minutes with no
result. With eight cores, sign-off splits the extra deck into six parts and runs four at a time. The
latch-up part (``LU.c`` and ``LU.c1``) is the longest by far, because its ties extend along whole
rows.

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
     - 6
     - 5
     - 0
   * - well rules
     - 9
     - 7
     - 7
     - 0
   * - extra, general (``NW``, ``Act``, ``Gat``, ``pSD``, ``Cnt``, ``Seal`` and others)
     - 179
     - 106
     - 104
     - 0
   * - extra, latch-up ``LU.a``, ``LU.d``, ``LU.d1``
     - 3
     - 14, 13, 12
     - 13, 12, 12
     - 0
   * - extra, latch-up ``LU.c``, ``LU.c1``
     - 2
     - 187
     - 174
     - 0
   * - extra, metal and via rules
     - 88
     - 6
     - 6
     - 0

Verdicts::

   PASS  drc          3 of 3 items passed, 11623 s      (fdu)
   PASS  drc          3 of 3 items passed, 10814 s      (fdu_eco)
           pass deck ran 862 KLayout rules

Both runs ended with no marker on any of the 862 rules. Sign-off left density out, as it does on
every run of this block, and did not look inside the three SRAM macros, which are the kit's. The
markers per rule are in ``008-drc-extra-rules.csv``, written by ``scripts/drc_rule_table.py`` from
the runs' reports.

``make drc-extra-direct`` was also started on the base as a stand-in, in case sign-off could not
finish. In tiled mode it held 21.5 GB after 15 minutes with no rule finished and was stopped to keep
memory for the other runs. In deep mode it ran on about one core for 2 hours with no rule finished and
was stopped once both sign-off runs had passed. Neither stand-in gave a result, and none is needed.
